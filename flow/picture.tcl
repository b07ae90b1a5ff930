# Picture of the placed dpd

source [file join [file dirname [info script]] settings.tcl]
foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, SRAMs, pins and the block straps
set options {}
foreach {control value} {
    Layers/* false
    Layers/TopMetal1 true
    Nets/Signal false
    Nets/Clock false
} {
    lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
