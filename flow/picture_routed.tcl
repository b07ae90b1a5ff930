# Picture of the routed dpd

source [file join [file dirname [info script]] settings.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the signal layers and the straps, without fill and cell detail
set options {}
foreach {control value} {
    Layers/* false
    Layers/Metal2 true
    Layers/Metal3 true
    Layers/Metal4 true
    Layers/Metal5 true
    Layers/TopMetal1 true
    {Instances/Physical/Fill cell} false
    Nets/Power false
    Nets/Ground false
} {
    lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
