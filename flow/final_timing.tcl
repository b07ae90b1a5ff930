# Timing of the routed dpd, one mode at one corner

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_db $build_dir/final.odb
foreach lib [dict get [list slow $lib_files fast $fast_lib_files] $corner] {
    read_liberty $lib
}
source $rc_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set rc [dict get $corner_rc $corner]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "$build_dir/final_$rc.spef"}]
read_spef $spef
puts "final timing: mode $mode at the $corner corner, $rc RC ([file tail $spef])"
set reports [expr {[info exists ::env(TIMING_REPORTS)] ? $::env(TIMING_REPORTS) : "$build_dir/reports"}]
file mkdir $reports
set name final_${mode}_$corner

# Keep the constraints as read for the hand-off
if {$corner eq "slow" && ![info exists ::env(TIMING_SPEF)]} {
    write_sdc $build_dir/final_$mode.sdc
}

# Sum up slack and limits
set setup_paths [find_timing_paths -path_delay max]
set hold_paths [find_timing_paths -path_delay min]
set setup [tcl::mathfunc::min {*}[lmap path $setup_paths {get_property $path slack}]]
set hold [tcl::mathfunc::min {*}[lmap path $hold_paths {get_property $path slack}]]
set setup_tns 0.0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set setup_tns [expr {$setup_tns + [get_property $path slack]}]
}
set hold_tns 0.0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set hold_tns [expr {$hold_tns + [get_property $path slack]}]
}
set summary [open $reports/$name.rpt w]
report_line $summary [format "%-6s %-4s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns  hold tns %8.3f ns  slew %d  load %d  fanout %d" \
    $mode $corner $setup $setup_tns $hold $hold_tns [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
foreach side {setup hold} paths [list $setup_paths $hold_paths] {
    foreach path $paths {
        set clock [get_property $path endpoint_clock]
        report_line $summary [format "  %-5s %-5s %7.3f ns  %s" $side [expr {$clock eq "" ? "none" : [get_name $clock]}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $summary

# Write the paths in full
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $reports/${name}_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/${name}_limits.rpt

# Report the loop's own path group, with the derates of the constraints
if {[llength [find_timing_paths -path_group iir_loop -path_delay max]]} {
    set loop_slack [get_property [lindex [find_timing_paths -path_group iir_loop -path_delay max] 0] slack]
    set loop [open $reports/${name}_iir_loop.rpt w]
    report_line $loop [format "iir_loop %-6s %-4s setup slack %7.3f ns" $mode $corner $loop_slack]
    close $loop
    report_checks -path_group iir_loop -path_delay max -format full_clock_expanded \
        -fields {slew capacitance fanout} >> $reports/${name}_iir_loop.rpt
}
# Report the worst slack at each data interface
set ports [open $reports/${name}_ports.rpt w]
foreach {interface direction patterns} {
    samples in {in_data* in_valid}
    dac_sync in {dac_sync}
    dac_data out {dac_data* dac_valid}
} {
    set line [format "%-6s %-4s %-9s" $mode $corner $interface]
    foreach delay {max min} {
        set option [expr {$direction eq "in" ? "-from" : "-to"}]
        set paths [find_timing_paths $option [get_ports $patterns] -path_delay $delay]
        set slack [expr {[llength $paths] ? [format "%7.3f ns" [get_property [lindex $paths 0] slack]] : "   none"}]
        append line [format "  %s %s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
    report_line $ports $line
}
close $ports

puts "final timing: wrote $reports/$name.rpt"
