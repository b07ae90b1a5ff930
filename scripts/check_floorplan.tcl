# Floorplan and scan check of the placed dpd

# Usage: openroad -exit scripts/check_floorplan.tcl with CHECK_DEF set to the placed DEF
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set placed_def $::env(CHECK_DEF)
set violations 0

proc fail {text} {
    global violations
    puts "FAIL  $text"
    incr violations
}

proc pass {text} {
    puts "ok    $text"
}

# Targets of the floorplan
set target_utilisation 52.0
# The core is snapped to whole rows and sites (under 0.1 point), and placement
# removes synthesis buffers and resizes netlist cells (0.4 point on the first
# netlist), so 1 point either way is allowed. Inserted cells are not counted.
set utilisation_tolerance 1.0
set target_aspect 1.4
set target_halo 20.0
set target_top_layer Metal5
set chain_clocks {clk 7 pclk 1}
# The braces keep the backslashes of a pattern with brackets, which list parsing would drop.
set synchroniser_first_stages {*stage1* {*stage\[0\]*}}
set port_table {
    west  {in_data in_valid}
    east  {dac_data dac_valid dac_sync}
    north {pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr}
    south {clk rst_n scan_en test_mode scan_in scan_out}
}

# Read the placed design
puts "check_floorplan: reading $placed_def"
foreach lef $lef_files {
    read_lef $lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Check the flow's settings
if {$max_routing_layer eq $target_top_layer} {
    pass "settings: signals route up to $max_routing_layer"
} else {
    fail "settings: top signal layer is $max_routing_layer, not $target_top_layer"
}
if {abs($utilisation * 100 - $target_utilisation) < 1e-6 && abs($aspect_ratio - $target_aspect) < 1e-6} {
    pass "settings: utilisation $utilisation, aspect ratio $aspect_ratio"
} else {
    fail "settings: utilisation $utilisation and aspect ratio $aspect_ratio differ from the targets"
}
if {$sram_halo >= $target_halo} {
    pass "settings: SRAM halo $sram_halo um"
} else {
    fail "settings: SRAM halo $sram_halo um is under $target_halo um"
}

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set row_height 3.78
if {abs($core_width / $core_height - $target_aspect) * $core_height < $row_height} {
    pass [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
} else {
    fail [format "outline: core %.2f x %.2f um is not %.1f:1" $core_width $core_height $target_aspect]
}

# Check utilisation of the netlist's own cells
set netlist_area 0.0
set inserted_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$inst getSourceType] eq "TIMING"} {
        set inserted_area [expr {$inserted_area + $area}]
        lappend cells $inst
    } else {
        set netlist_area [expr {$netlist_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {$core_width * $core_height}]
set design_utilisation [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
set placed_utilisation [expr {100.0 * ($netlist_area + $inserted_area + $macro_area) / $core_area}]
set text [format "utilisation: %.2f %% of the core by netlist cells and SRAMs (target %.1f +- %.1f), %.2f %% with %.0f um2 placement added" \
    $design_utilisation $target_utilisation $utilisation_tolerance $placed_utilisation $inserted_area]
if {abs($design_utilisation - $target_utilisation) <= $utilisation_tolerance} {
    pass $text
} else {
    fail $text
}

# Check SRAM corners and orientations
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury
set corners_taken {}
if {[llength $macros] != $sram_count} {
    fail "macros: [llength $macros] placed, $sram_count expected"
}
foreach inst $macros {
    set box [$inst getBBox]
    set llx [um [$box xMin]]
    set lly [um [$box yMin]]
    set urx [um [$box xMax]]
    set ury [um [$box yMax]]
    set orient [$inst getOrient]
    set vertical ""
    set horizontal ""
    if {abs($ury - $core_ury) < 0.005} {
        set vertical north
    } elseif {abs($lly - $core_lly) < 0.005} {
        set vertical south
    }
    if {abs($llx - $core_llx) < 0.005} {
        set horizontal west
    } elseif {abs($urx - $core_urx) < 0.005} {
        set horizontal east
    }
    set wanted [expr {$vertical eq "north" ? "R0" : "MX"}]
    set name [$inst getName]
    if {$vertical eq "" || $horizontal eq ""} {
        fail "macros: $name at ($llx, $lly) is not flush in a core corner"
    } elseif {"$vertical $horizontal" in $corners_taken} {
        fail "macros: $name shares the $vertical $horizontal corner"
    } elseif {$orient ne $wanted} {
        fail "macros: $name in the $vertical $horizontal corner is $orient, not $wanted"
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macros: $name is [$inst getPlacementStatus], not fixed"
    } else {
        pass "macros: $name $vertical $horizontal corner, $orient"
    }
    lappend corners_taken "$vertical $horizontal"
}

# Check that the halos hold no cells
set halo [expr {round($target_halo * $dbu)}]
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach cell $cells {
    set cell_box [$cell getBBox]
    set cell_llx [$cell_box xMin]
    set cell_lly [$cell_box yMin]
    set cell_urx [$cell_box xMax]
    set cell_ury [$cell_box yMax]
    foreach halo_box $halo_boxes {
        lassign $halo_box macro_name llx lly urx ury
        if {$cell_urx > $llx && $cell_llx < $urx && $cell_ury > $lly && $cell_lly < $ury} {
            if {$intruders < 5} {
                puts "      [$cell getName] lies within the halo of $macro_name"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "keep-outs: no cell within $target_halo um of an SRAM"
} else {
    fail "keep-outs: $intruders cells within $target_halo um of an SRAM"
}

# Check pin edges and layers
set edge_of [dict create]
foreach {edge names} $port_table {
    foreach name $names {
        dict set edge_of $name $edge
    }
}
set wrong_pins 0
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "pins: $name is not placed"
        incr wrong_pins
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set edge ""
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            }
            if {![dict exists $edge_of $base]} {
                fail "pins: $name is not in the port table"
                incr wrong_pins
            } elseif {$edge ne [dict get $edge_of $base]} {
                fail "pins: $name is on the '$edge' edge, not [dict get $edge_of $base]"
                incr wrong_pins
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "pins: $name is on [[$box getTechLayer] getName], above $target_top_layer"
                incr wrong_pins
            }
        }
    }
}
if {$wrong_pins == 0} {
    pass "pins: all $pin_count signal pins on their edges, at or below $target_top_layer"
}

# Check that nothing lies on TopMetal2
set chip_layer [$tech findLayer TopMetal2]
set chip_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
if {$chip_shapes == 0} {
    pass "layers: TopMetal2 is free"
} else {
    fail "layers: $chip_shapes supply shapes on TopMetal2"
}

set flop_masters [concat [dict keys $scan_twins] [dict values $scan_twins]]

# Follow a net through buffers and inverters to its scan inputs and ports
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [[$inst getMaster] getMTerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] getName] ni $::flop_masters}]
}

# Trace a clock pin back to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    set next [$clock_pin getNet]
                } elseif {[is_repeater $inst]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            set next [$input getNet]
                        }
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Check the scan chains
set chain_count [tcl::mathop::+ {*}[dict values $chain_clocks]]
set in_chain [dict create]
set instance_count [llength [$block getInsts]]
set clocks_seen [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
        fail "scan: no port scan_in\[$index\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clock ""
    set last ""
    set ended 0
    while {$length <= $instance_count} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "scan: chain $index splits or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object eq "scan_out\[$index\]"} {
                set ended 1
            } else {
                fail "scan: chain $index ends at $object"
            }
            break
        }
        if {[dict exists $in_chain [$object getName]]} {
            fail "scan: [$object getName] is in two chains or a loop"
            break
        }
        dict set in_chain [$object getName] $index
        set flop_clock [clock_port [[$object findITerm CLK] getNet]]
        if {$clock eq ""} {
            set clock $flop_clock
        } elseif {$flop_clock ne $clock} {
            fail "scan: chain $index mixes $clock and $flop_clock at [$object getName]"
        }
        set last $object
        incr length
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "scan: [$object getName] drives no scan path"
            break
        }
    }
    if {!$ended} {
        continue
    }
    set last_name [string map {\\ {}} [$last getName]]
    set forbidden 0
    foreach pattern $synchroniser_first_stages {
        if {[string match $pattern $last_name]} {
            set forbidden 1
        }
    }
    if {$forbidden} {
        fail "scan: chain $index ends on the synchroniser stage $last_name"
    } else {
        pass "scan: chain $index on $clock, $length flops, scan_in\[$index\] to scan_out\[$index\], last $last_name"
    }
    dict incr clocks_seen $clock
}
if {[lsort -stride 2 $clocks_seen] eq [lsort -stride 2 $chain_clocks]} {
    pass "scan: chains by clock $clocks_seen"
} else {
    fail "scan: chains by clock $clocks_seen, expected $chain_clocks"
}

# Check that every flop is scanned and chained
set plain 0
set unchained 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getName] ni $flop_masters} {
        continue
    }
    if {[$master getName] ni [dict values $scan_twins]} {
        incr plain
    } elseif {![dict exists $in_chain [$inst getName]]} {
        incr unchained
    }
}
if {$plain == 0 && $unchained == 0} {
    pass "scan: all [dict size $in_chain] flops scanned and chained"
} else {
    fail "scan: $plain flops without scan, $unchained scan flops outside the chains"
}

if {$violations > 0} {
    puts "check_floorplan: $violations violations"
    exit 1
}
puts "check_floorplan: passed"
