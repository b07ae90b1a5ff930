# Global placement of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 3_power_grid
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook global_place

# Put each port register of the named edges in the row of its pin
# A register whose port has little of the cycle is fixed next to its pin, so
# that the long wire across the block lies on a path between registers.
proc place_port_registers {edges inset report} {
    set block [ord::get_db_block]
    set core_urx [[$block getCoreArea] xMax]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set inset_dbu [expr {round($inset * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set next_x [dict create]
    set placed 0
    foreach edge $edges {
        foreach port [get_ports [dict get $::pin_edges $edge]] {
            set bterm [$block findBTerm [get_full_name $port]]
            set pin_y [[$bterm getBBox] yCenter]
            set output [expr {[$bterm getIoType] eq "OUTPUT"}]
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] eq "NULL" || [$iterm isOutputSignal] != $output} {
                    continue
                }
                # Take the row under the pin that reaches the core's edge
                set row ""
                foreach candidate [$block getRows] {
                    set box [$candidate getBBox]
                    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMax] == $core_urx} {
                        set row $candidate
                    }
                }
                if {$row eq ""} {
                    error "place_port_registers: no row reaches the core's edge at [get_full_name $port]"
                }
                set box [$row getBBox]
                set key [$row getName]
                set right [expr {[dict exists $next_x $key] ? [dict get $next_x $key] : [$box xMax] - $inset_dbu}]
                set x [expr {$right - [[$inst getMaster] getWidth]}]
                set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
                dict set next_x $key $x
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                incr placed
                puts $report [format "%-40s at (%.2f, %.2f) for %s" [$inst getName] [microns $x] [microns [$box yMin]] [get_full_name $port]]
            }
        }
    }
    return $placed
}

if {[llength $port_register_edges] > 0} {
    file mkdir $build_dir/reports
    set report [open $build_dir/reports/port_registers.rpt w]
    set placed [place_port_registers $port_register_edges $port_register_inset $report]
    close $report
    puts "port registers: $placed fixed next to their pins on the $port_register_edges edge"
}

# Signal pins of a cell in one direction
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getIoType] eq $direction && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
            lappend found $iterm
        }
    }
    return $found
}

# SRAM input pins on a net, or behind repeaters and up to depth gates
proc sram_pins_ahead {net depth} {
    set pins {}
    foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal]} {
            continue
        } elseif {[[$gate getMaster] isBlock]} {
            lappend pins $load
            continue
        } elseif {[$gate findITerm CLK] ne "NULL"} {
            continue
        }
        set outputs [signal_iterms $gate OUTPUT]
        set next [expr {[llength [signal_iterms $gate INPUT]] == 1 && [llength $outputs] == 1 ? $depth : $depth - 1}]
        if {$next >= 0} {
            foreach output $outputs {
                lappend pins {*}[sram_pins_ahead [$output getNet] $next]
            }
        }
    }
    return $pins
}

# SRAM output pins that reach a register's data input through the registers
# that capture them and the logic in between, or none if that logic is larger
# than the limit
proc sram_pins_behind {inst limit} {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return {}
    }
    set pins {}
    set seen [dict create]
    set queue [list [$data getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq "" || [dict exists $seen [[$source getInst] getName]]} {
            continue
        }
        set gate [$source getInst]
        dict set seen [$gate getName] 1
        if {[dict size $seen] > $limit} {
            return {}
        }
        if {[[$gate getMaster] isBlock]} {
            lappend pins $source
        } elseif {[$gate findITerm CLK] ne "NULL"} {
            set capture [$gate findITerm D]
            if {$capture ne "NULL" && [$capture getNet] ne "NULL"} {
                foreach iterm [[$capture getNet] getITerms] {
                    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                        lappend pins $iterm
                    }
                }
            }
        } else {
            lappend queue {*}[lmap input [signal_iterms $gate INPUT] {$input getNet}]
        }
    }
    return $pins
}

# Put each register that serves one SRAM in the rows beside that SRAM's pins
# A register matching the pattern that drives pins of one SRAM, through
# repeaters and one gate, or that compares the words read from one SRAM, is
# fixed outside the halo under the mean of those pins, in the free site nearest
# to that point. Registers that serve several SRAMs are left to global
# placement, and fixed cells already placed are kept clear of.
proc place_sram_registers {pattern report} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set placed 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [$inst isFixed]} {
            continue
        }

        # Find the SRAM pins that the register drives, or else those that it compares
        set pins {}
        foreach output [signal_iterms $inst OUTPUT] {
            lappend pins {*}[sram_pins_ahead [$output getNet] 1]
        }
        set role drives
        if {[llength $pins] == 0} {
            set pins [sram_pins_behind $inst 400]
            set role compares
        }
        set srams [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
        if {[llength $srams] != 1} {
            continue
        }

        # Aim at the mean of the pins, on the side of the SRAM that they face
        set target_x 0.0
        set target_y 0.0
        foreach pin $pins {
            set box [$pin getBBox]
            set target_x [expr {$target_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
            set target_y [expr {$target_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
        }
        set sram_box [[[lindex $pins 0] getInst] getBBox]
        set below [expr {$target_y < ([$sram_box yMin] + [$sram_box yMax]) / 2.0}]
        set width [[$inst getMaster] getWidth]

        # Take the free site nearest to the aim in the rows on that side
        set best ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$below ? [$box yMax] > $target_y : [$box yMin] < $target_y} {
                continue
            }
            set y_cost [expr {$below ? $target_y - [$box yMax] : [$box yMin] - $target_y}]
            set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
            set starts [list [expr {$target_x - $width / 2.0}]]
            foreach interval $taken {
                lappend starts [expr {[lindex $interval 0] - $width}] [lindex $interval 1]
            }
            foreach start $starts {
                set x [expr {[$box xMin] + round(($start - [$box xMin]) / $site_width) * $site_width}]
                if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                    continue
                }
                set free 1
                foreach interval $taken {
                    if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
                        set free 0
                        break
                    }
                }
                set cost [expr {abs($x + $width / 2.0 - $target_x) + $y_cost}]
                if {$free && ($best eq "" || $cost < [lindex $best 0])} {
                    set best [list $cost $row $x]
                }
            }
        }
        if {$best eq ""} {
            error "place_sram_registers: no free site for [$inst getName]"
        }
        lassign $best cost row x
        set y [[$row getBBox] yMin]
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
        puts $report [format "%-44s at (%.2f, %.2f), %.1f um from the mean of the %d pins of %s that it %s" \
            [$inst getName] [microns $x] [microns $y] [microns $cost] [llength $pins] [lindex $srams 0] $role]
    }
    return $placed
}

if {$sram_register_pattern ne ""} {
    file mkdir $build_dir/reports
    set report [open $build_dir/reports/sram_registers.rpt w]
    set placed [place_sram_registers $sram_register_pattern $report]
    close $report
    puts "SRAM registers: $placed of $sram_register_pattern fixed beside their SRAM's pins"
}

# Spread the cells
set options [list -density $place_density]
if {$place_timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

save_stage 4_global_place
