# Hold into the SRAM inputs of dpd

source [file join [file dirname [info script]] .. flow common.tcl]
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set report_file $::env(REPORT_FILE)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
puts "report_sram_hold: $stage in mode $mode at the $corner corner"

# Load the stage with one corner and one mode
read_db $build_dir/$stage.odb
foreach lib [dict get [list slow $lib_files fast $fast_lib_files] $corner] {
    read_liberty $lib
}
source $rc_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set report [open $report_file w]
report_line $report "Hold into the SRAM inputs, $stage, mode $mode, $corner corner, [expr {$spef eq {} ? {placement estimates} : $spef}]"
report_line $report ""

# Collect the SRAM data inputs, leaving out the clocks
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni $sram_clock_pins} {
        lappend sram_inputs $pin
    }
}

# Sort the hold slacks by pin bus
set buses [dict create]
set timed 0
foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} bus
    dict lappend buses $bus $slack
    incr timed
}
if {$timed == 0} {
    error "report_sram_hold: no SRAM input is timed"
}

# Report each bus
report_line $report [format "  %-10s %6s %9s %9s %8s" pins count worst best failing]
set failing 0
set worst 1e9
dict for {bus slacks} $buses {
    set sorted [lsort -real $slacks]
    set misses [llength [lsearch -all -inline -regexp $sorted {^-}]]
    incr failing $misses
    set worst [expr {min($worst, [lindex $sorted 0])}]
    report_line $report [format "  %-10s %6d %9.3f %9.3f %8d" $bus [llength $slacks] [lindex $sorted 0] [lindex $sorted end] $misses]
}
report_line $report [format "  %d of %d SRAM input pins timed, %d failing, worst %.3f ns" \
    $timed [llength $sram_inputs] $failing $worst]

# Sum up the BIST inputs apart, where the self-test drives them
set bist_slacks {}
dict for {bus slacks} $buses {
    if {[string match *_BIST_* $bus]} {
        lappend bist_slacks {*}$slacks
    }
}
if {[llength $bist_slacks] > 0} {
    set bist_pins [llength [lsearch -all [lmap pin $sram_inputs {get_property $pin lib_pin_name}] *_BIST_*]]
    report_line $report [format "  %d of %d BIST input pins timed, %d failing, worst %.3f ns" [llength $bist_slacks] \
        $bist_pins [llength [lsearch -all -inline -regexp $bist_slacks {^-}]] [tcl::mathfunc::min {*}$bist_slacks]]
}
report_line $report ""

# Append the worst paths in full
close $report
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -fields {slew capacitance fanout} >> $report_file
report_checks -path_delay min -to $sram_inputs -format end -group_path_count 300 >> $report_file
puts "report_sram_hold: wrote $report_file"
