# Timing repair of dpd behind the clock trees

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/7_clock_tree.odb

# Load the slow and fast corners
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}
source $rc_file

# Read the constraints again, with port budgets from the built trees
set ::clock_tree_built 1
read_sdc $sdc_file
# Free scan_en, which the functional constraints hold low, so that the shift
# paths into SCD and the enable paths get their hold repair in this pass.
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
run_hook repair_timing

# Report slack at both corners
proc worst {side corner} {
    set slacks [lmap path [find_timing_paths -path_delay $side -scenes $corner] {get_property $path slack}]
    return [tcl::mathfunc::min {*}$slacks]
}
proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "repair timing: %-6s %-4s setup %7.3f ns, hold %7.3f ns" $label $corner \
            [worst max $corner] [worst min $corner]]
    }
    report_tns
}
estimate_parasitics -placement
report_slack before

# Repair slew and load behind the trees, then setup, then hold
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# Legalise and check
detailed_placement
connect_supplies
check_placement
estimate_parasitics -placement
report_slack after

save_stage 8_repair_timing
