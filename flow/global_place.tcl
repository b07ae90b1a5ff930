# Global placement of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 3_power_grid
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook global_place

# Spread the cells
set options [list -density $place_density]
if {$place_timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

save_stage 4_global_place
