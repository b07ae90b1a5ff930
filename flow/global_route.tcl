# Global route of dpd

source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
read_db $build_dir/8_repair_timing.odb

# Load the slow and fast corners
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}
source $rc_file
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $dont_use_cells

# Keep signals on Metal2 to Metal5
# Metal2 and Metal3 carry the pin access, so global routing leaves most of
# their tracks free and spreads onto Metal4 and Metal5, which keeps detailed
# routing short.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook global_route
file mkdir $build_dir/reports

# Report slack at both corners
proc worst {side corner} {
    set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner] {get_property $path slack}]
    return [tcl::mathfunc::min {*}$slacks]
}
proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "global route: %-7s %-4s setup %7.3f ns, hold %7.3f ns" $label $corner \
            [worst max $corner] [worst min $corner]]
    }
    report_tns
}

# Route on the gcell grid
# The router stops with an error if any overflow is left. It writes no
# congestion report when nothing is congested, so an earlier run's is removed.
file delete -force $build_dir/reports/congestion.rpt
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack routed

# Repair what the routes show, and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack repaired

# Protect the gates on long nets with diodes
global_route -start_incremental
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
detailed_placement
global_route -end_incremental
puts "global route: [llength $diodes] antenna diodes"
check_antennas

# Check
connect_supplies
check_placement
estimate_parasitics -global_routing
report_slack final

save_stage 9_global_route
