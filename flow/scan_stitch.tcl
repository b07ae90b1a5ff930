# Scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place
run_hook scan_stitch
set block [ord::get_db_block]
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.rpt w]

# Trace a clock net back to its port through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands, alternating direction, up or down
proc snake {flops upward} {
    set band [expr {round($::scan_band_height * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc forbidden_last {flop} {
    set name [string map {\\ {}} [$flop getName]]
    foreach pattern $::scan_last_forbidden {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Remove a net left without loads, with the tie cell or buffer behind it
proc remove_constant {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        if {[llength $inputs] > 1} {
            error "scan stitch: [$driver getName] drives a scan output with logic"
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_constant $input
        }
    }
    odb::dbNet_destroy $net
}

# Group scan flops by clock
set scan_masters [dict values $scan_twins]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains_by_clock $port]} {
        error "scan stitch: [$inst getName] is clocked from '$port', which has no chains"
    }
    dict lappend domains $port $inst
}

# Cut each domain into slices from west to east, each run as a U
set chains {}
dict for {clock chain_count} $scan_chains_by_clock {
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} [dict get $domains $clock]]
    set total [llength $flops]
    for {set slice 0} {$slice < $chain_count} {incr slice} {
        set first [expr {$slice * $total / $chain_count}]
        set last [expr {($slice + 1) * $total / $chain_count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]
        set end [expr {[llength $order] - 1}]
        if {[forbidden_last [lindex $order end]]} {
            for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
                if {![forbidden_last [lindex $order $index]]} {
                    break
                }
            }
            set moved [lindex $order end]
            lset order end [lindex $order $index]
            lset order $index $moved
        }
        lappend chains [list $clock $order]
    }
}

# Stitch scan_in through the flops to scan_out
set index 0
foreach chain $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "$scan_in_bus\[$index\]"]
    set scan_out [$block findBTerm "$scan_out_bus\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no scan ports for chain $index"
    }
    set previous [$scan_in getNet]
    set length 0
    set last_place ""
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
        }
        set previous [$q getNet]
        set place [centre $flop]
        if {$last_place ne ""} {
            set length [expr {$length + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        }
        set last_place $place
    }

    # Move scan_out from its constant to the last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_constant $tied

    report_line $report [format "chain %d  %-5s %5d flops  %8.0f um  %s -> %s" $index $clock [llength $order] \
        [microns $length] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report

save_stage 5_scan_stitch
