# Repair and legalisation of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook detail_place

# Buffer the stitched and high-fanout nets
# The constraints hold scan_en constant, and repair leaves constant nets alone,
# so the case analysis is lifted here to give the enable its fanout tree.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design

# Check that scan_en reaches every scan pin through a repeater tree
proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    return $pins
}
set block [ord::get_db_block]
set queue [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
set repeaters 0
set scan_pins 0
set widest 0
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set outputs [signal_pins $inst OUTPUT]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            if {$inverted} {
                error "detail place: [$inst getName] gets an inverted scan enable"
            }
            incr scan_pins
        } elseif {[llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1} {
            incr repeaters
            set inverting [string match *inv* [[$inst getMaster] getName]]
            lappend queue [list [[lindex $outputs 0] getNet] [expr {$inverted ^ $inverting}]]
        } else {
            error "detail place: scan enable drives [$inst getName], which is no repeater"
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan enable: $scan_pins scan pins behind $repeaters repeaters, at most $widest loads a net"

# Legalise and check
detailed_placement
connect_supplies
check_placement
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage 6_detail_place
write_verilog $build_dir/6_detail_place.v
