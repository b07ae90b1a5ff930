# Hand-off views of dpd, one corner a session

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
puts "views: $corner corner"

# Load the final layout with one corner and its RC corner
# With both corners loaded, the fast model would take the slow clock-to-output.
read_db $build_dir/final.odb
foreach lib [dict get [list slow $lib_files fast $fast_lib_files] $corner] {
    read_liberty $lib
}
source $rc_file

# Read the constraints without the port drivers
# The timing model would count the driver's delay into every arc of the block.
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set undriven $build_dir/func_undriven_$corner.sdc
set sink [open $undriven w]
puts $sink "# Written by flow/views.tcl from $sdc_file, without set_driving_cell"
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sink $line
    }
}
close $sink
set ::clock_tree_built 1
read_sdc $undriven
read_spef $build_dir/final_[dict get $corner_rc $corner].spef

# Write the timing model
write_timing_model -library_name ${view_library}_$corner -cell_name $design $view_dir/dpd_$corner.lib
puts "views: wrote $view_dir/dpd_$corner.lib"

# Write the router's abstract once
# Its obstructions cover the pins too. The make rule of the view opens them
# with scripts/abstract_pins.py.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/final_abstract.lef
    puts "views: wrote $build_dir/final_abstract.lef"
}
