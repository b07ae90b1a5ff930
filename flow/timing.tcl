# Timing of the placed design, ideal clocks

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook timing
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/timing_summary.rpt w]

# Report setup by group
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay max -format end -group_path_count 20 > $reports/setup_end.rpt
report_checks -path_delay max -path_group iir_loop -group_path_count 3 -fields {slew capacitance fanout} > $reports/iir_loop.rpt
report_line $summary [format "setup worst slack   %8.3f ns" [sta::worst_slack -max]]
report_line $summary [format "setup total negative %7.3f ns" [sta::total_negative_slack -max]]
set loop_slack ""
foreach path_end [find_timing_paths -path_delay max -path_group iir_loop -group_path_count 1] {
    set loop_slack [get_property $path_end slack]
}
if {$loop_slack eq ""} {
    error "timing: no path in group iir_loop"
}
report_line $summary [format "iir_loop worst slack %7.3f ns" $loop_slack]

# Report hold into every SRAM input
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell" *]] {
    if {[get_property $pin direction] eq "input" && ![string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sram_inputs $pin
    }
}
set groups [dict create]
foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} bus
    dict lappend groups $bus $slack
}
report_checks -path_delay min -to $sram_inputs -group_path_count 10 -fields {slew capacitance} > $reports/sram_hold.rpt
report_checks -path_delay min -to $sram_inputs -format end -group_path_count 2000 > $reports/sram_hold_end.rpt
report_line $summary "hold into SRAM inputs, ideal clocks"
report_line $summary [format "  %-12s %5s %9s %9s %7s" pins count worst best failing]
dict for {bus slacks} $groups {
    set sorted [lsort -real $slacks]
    set failing [llength [lsearch -all -inline -regexp $sorted {^-}]]
    report_line $summary [format "  %-12s %5d %9.3f %9.3f %7d" $bus [llength $slacks] [lindex $sorted 0] [lindex $sorted end] $failing]
}
report_line $summary [format "  %d SRAM input pins, %d timed" [llength $sram_inputs] [llength [concat {*}[dict values $groups]]]]
close $summary
