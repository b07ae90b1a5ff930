# Release 1.4: decap cells in the free sites of a routed database
# The stage starts from a handed-off routed layout (DECAP_START), keeps every
# cell and wire of it, and replaces fillers by decap cells wherever a decap's
# Metal1 keeps its spacing to the Metal1 that is already there: the router's
# pin-access vias, the neighbours' pins and obstructions, and supply shapes.
# It routes nothing.

source [file join [file dirname [info script]] common.tcl]
read_db $::env(DECAP_START)
read_libraries
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set layer_m1 [$tech findLayer Metal1]

# Metal1 spacing from the technology LEF
# A shape 0.30 um or wider needs 0.22 um beside a run over 1 um, and any other
# pair 0.18 um. The stage takes the wide value wherever either shape is wide,
# whatever the run length, and measures the gap along both axes at once, so it
# can only refuse a site that the rule would allow.
set space_narrow [expr {round(0.18 * $dbu)}]
set space_wide [expr {round(0.22 * $dbu)}]
set wide_width [expr {round(0.30 * $dbu)}]

# Start state
set start_cells [dict create]
set free_sites [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        if {[string match sg13g2_decap_* $name]} {
            error "decap: the start database already holds decap cells ([$inst getName])"
        }
        lassign [$inst getLocation] x y
        dict lappend free_sites $y [list $x [expr {$x + [$master getWidth]}]]
        continue
    }
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] $name]
}
puts "decap: [dict size $start_cells] cells in the start database"
remove_fillers

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict set rows $y [list [$row getOrient] [$site getWidth] [$site getHeight]]
}
set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 1]
set row_base_x [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 0}]]
set row_height [lindex [dict get $rows [lindex [dict keys $rows] 0]] 2]

# Free runs of sites in each row, where the fillers were
set runs {}
set free_area 0
dict for {y spans} $free_sites {
    if {![dict exists $rows $y]} {
        error "decap: a filler at y $y lies on no row"
    }
    set spans [lsort -integer -index 0 $spans]
    set start [lindex $spans 0 0]
    set end [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
        lassign $span x0 x1
        if {$x0 == $end} {
            set end $x1
        } else {
            lappend runs [list $y $start $end]
            set start $x0
            set end $x1
        }
    }
    lappend runs [list $y $start $end]
}
foreach run $runs {
    lassign $run y x0 x1
    set free_area [expr {$free_area + double($x1 - $x0) * $row_height}]
}
puts "decap: [llength $runs] free runs, [format %.0f [expr {$free_area / $dbu / $dbu}]] um2 of free sites"

# Rail bands: the 0.44 um supply rail on each row edge is shared by every cell
# of the row, so only Metal1 between the rails is compared.
set rail_half [expr {round(0.22 * $dbu)}]

# Obstacles, binned by row and by 10 um in x
set bin_width [expr {10 * $dbu}]
set obstacles [dict create]
set obstacle_count 0

set row_base [tcl::mathfunc::min {*}[dict keys $rows]]

proc add_obstacle {xl yl xh yh kind} {
    global obstacles obstacle_count rows row_height row_base bin_width
    set first [expr {($yl - $::space_wide - $row_base) / $row_height - 1}]
    set last [expr {($yh + $::space_wide - $row_base) / $row_height + 1}]
    for {set k $first} {$k <= $last} {incr k} {
        set y [expr {$row_base + $k * $row_height}]
        if {![dict exists $rows $y]} {
            continue
        }
        set low [expr {$y + $::rail_half}]
        set high [expr {$y + $row_height - $::rail_half}]
        # Reach of the widest spacing beyond the inner band
        if {$yh + $::space_wide <= $low || $yl - $::space_wide >= $high} {
            continue
        }
        for {set bin [expr {($xl - $::space_wide) / $bin_width}]} {$bin <= ($xh + $::space_wide) / $bin_width} {incr bin} {
            dict lappend obstacles "$y,$bin" [list $xl $yl $xh $yh $kind]
        }
    }
    incr obstacle_count
}

# Metal1 of one master in one orientation, relative to the placed origin
set master_shapes [dict create]
proc master_metal1 {master orient} {
    global master_shapes layer_m1
    set key "[$master getName] $orient"
    if {[dict exists $master_shapes $key]} {
        return [dict get $master_shapes $key]
    }
    set w [$master getWidth]
    set h [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer_m1} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$mterm getName]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer_m1} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] OBS]
        }
    }
    set placed {}
    foreach box $boxes {
        lassign $box xl yl xh yh pin
        switch $orient {
            R0 { set r [list $xl $yl $xh $yh] }
            MX { set r [list $xl [expr {$h - $yh}] $xh [expr {$h - $yl}]] }
            MY { set r [list [expr {$w - $xh}] $yl [expr {$w - $xl}] $yh] }
            R180 { set r [list [expr {$w - $xh}] [expr {$h - $yh}] [expr {$w - $xl}] [expr {$h - $yl}]] }
            default { error "decap: orientation $orient of [$master getName] is not handled" }
        }
        lappend placed [concat $r $pin]
    }
    dict set master_shapes $key $placed
    return $placed
}

# Neighbouring cells, macros included
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box [master_metal1 [$inst getMaster] [$inst getOrient]] {
        lassign $box xl yl xh yh
        add_obstacle [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}] cell
    }
}
set cell_obstacles $obstacle_count
puts "decap: $cell_obstacles Metal1 shapes of placed cells"

# Signal wires: Metal1 segments and patches, and the Metal1 of every via
proc via_metal1 {boxes ox oy} {
    set found {}
    foreach box $boxes {
        if {[$box getTechLayer] eq $::layer_m1} {
            lappend found [list [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
                [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
        }
    }
    return $found
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    set it [odb::dbWireShapeItr]
    $it begin $wire
    while {[$it next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$shape getVia]
            }
            set bbox [$via getBBox]
            set ox [expr {[$shape xMin] - [$bbox xMin]}]
            set oy [expr {[$shape yMin] - [$bbox yMin]}]
            foreach r [via_metal1 [$via getBoxes] $ox $oy] {
                add_obstacle {*}$r wire
            }
        } elseif {[$shape getTechLayer] eq $layer_m1} {
            add_obstacle [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire
        }
    }
}
set wire_obstacles [expr {$obstacle_count - $cell_obstacles}]
puts "decap: $wire_obstacles Metal1 shapes of signal wires"

# Supply wires on Metal1, and supply vias whose lowest layer is Metal1 (whole box)
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$sbox getBlockVia]
                }
                if {[$via getBottomLayer] eq $layer_m1} {
                    add_obstacle [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply
                }
            } elseif {[$sbox getTechLayer] eq $layer_m1} {
                add_obstacle [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply
            }
        }
    }
}
puts "decap: [expr {$obstacle_count - $cell_obstacles - $wire_obstacles}] Metal1 shapes of supply wires"

# The spacing that a pair of boxes needs
proc needed_space {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set aw [expr {min($axh - $axl, $ayh - $ayl)}]
    set bw [expr {min($bxh - $bxl, $byh - $byl)}]
    if {$aw >= $::wide_width || $bw >= $::wide_width} {
        return $::space_wide
    }
    return $::space_narrow
}

# First obstacle that a decap at x in the row at y would come too close to
proc conflict {master x y orient} {
    global obstacles rows row_height bin_width
    set low [expr {$y + $::rail_half}]
    set high [expr {$y + $row_height - $::rail_half}]
    foreach box [master_metal1 $master $orient] {
        lassign $box xl yl xh yh
        set xl [expr {$x + $xl}]
        set xh [expr {$x + $xh}]
        # Only the part between the rails
        set yl [expr {max($y + $yl, $low)}]
        set yh [expr {min($y + $yh, $high)}]
        if {$yh <= $yl} {
            continue
        }
        set finger [list $xl $yl $xh $yh]
        for {set bin [expr {$xl / $bin_width}]} {$bin <= $xh / $bin_width} {incr bin} {
            if {![dict exists $obstacles "$y,$bin"]} {
                continue
            }
            foreach obstacle [dict get $obstacles "$y,$bin"] {
                lassign $obstacle oxl oyl oxh oyh kind
                # The obstacle's part between the rails of this row
                set oyl [expr {max($oyl, $low)}]
                set oyh [expr {min($oyh, $high)}]
                if {$oyh <= $oyl} {
                    continue
                }
                set s [needed_space $finger [list $oxl $oyl $oxh $oyh]]
                if {$oxl - $s < $xh && $oxh + $s > $xl && $oyl - $s < $yh && $oyh + $s > $yl} {
                    return $kind
                }
            }
        }
    }
    return ""
}

# The query must refuse a decap that is known to be too close
# Each probe puts a decap_8 one site into the cell left of a free run, or
# over a signal via in a row, where the query must report a clash.
set probe_master [$db findMaster [lindex $decap_cells 0]]
set probes [dict create cell 0 wire 0]
set missed [dict create cell 0 wire 0]
set index 0
foreach run $runs {
    if {[incr index] % 80 != 0} {
        continue
    }
    lassign $run y x0 x1
    set orient [lindex [dict get $rows $y] 0]
    set x [expr {$x0 - $site_width}]
    # Only a left neighbour that is a cell, not the row's end
    set row_start 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        if {$ry == $y && $rx == $x0} {
            set row_start 1
        }
    }
    if {$row_start} {
        continue
    }
    dict incr probes cell
    if {[conflict $probe_master $x $y $orient] eq ""} {
        dict incr missed cell
    }
}
set via_probes 0
dict for {key boxes} $obstacles {
    lassign [split $key ,] y bin
    foreach box $boxes {
        lassign $box oxl oyl oxh oyh kind
        if {$kind ne "wire" || $oyl < $y + $rail_half || $oyh > $y + $row_height - $rail_half} {
            continue
        }
        # A decap whose wide finger spans the via
        set x [expr {$row_base_x + (($oxl - $row_base_x) / $site_width - 3) * $site_width}]
        dict incr probes wire
        if {[conflict $probe_master $x $y [lindex [dict get $rows $y] 0]] eq ""} {
            dict incr missed wire
        }
        if {[incr via_probes] >= 200} {
            break
        }
    }
    if {$via_probes >= 200} {
        break
    }
}
puts "decap: query probes beside a cell [dict get $probes cell] (missed [dict get $missed cell]), over a signal via [dict get $probes wire] (missed [dict get $missed wire])"
if {[dict get $probes cell] == 0 || [dict get $probes wire] == 0 || [dict get $missed cell] + [dict get $missed wire] > 0} {
    error "decap: the site query fails its probes"
}

# The spacing at the rule's edge
# An obstacle 0.16 um wide beside one finger of a decap_8, clear of its other
# fingers, must be refused 0.01 um inside the kit's rule and passed 0.01 um
# outside it, beside a narrow finger (M1.b, 0.18 um) and a wide one (M1.e,
# 0.22 um). The rule values are written here apart from the query's own.
set rule_narrow [expr {round(0.18 * $dbu)}]
set rule_wide [expr {round(0.22 * $dbu)}]
proc clipped_fingers {master x y orient} {
    global row_height rail_half
    set fingers {}
    foreach box [master_metal1 $master $orient] {
        lassign $box xl yl xh yh
        set yl [expr {max($y + $yl, $y + $rail_half)}]
        set yh [expr {min($y + $yh, $y + $row_height - $rail_half)}]
        if {$yh > $yl} {
            lappend fingers [list [expr {$x + $xl}] $yl [expr {$x + $xh}] $yh]
        }
    }
    return $fingers
}

proc box_gap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {max($bxl - $axh, $axl - $bxh, $byl - $ayh, $ayl - $byh)}]
}

proc edge_probe {master x y orient wide} {
    global obstacles obstacle_count dbu
    set fingers [clipped_fingers $master $x $y $orient]
    set width [expr {round(0.16 * $dbu)}]
    set step [expr {round(0.01 * $dbu)}]
    foreach finger $fingers {
        lassign $finger fxl fyl fxh fyh
        set finger_wide [expr {min($fxh - $fxl, $fyh - $fyl) >= $::wide_width}]
        if {$finger_wide != $wide} {
            continue
        }
        set space [expr {$wide ? $::rule_wide : $::rule_narrow}]
        foreach side {right left} {
            set results {}
            foreach gap [list [expr {$space - $step}] [expr {$space + $step}]] {
                if {$side eq "right"} {
                    set obstacle [list [expr {$fxh + $gap}] $fyl [expr {$fxh + $gap + $width}] $fyh]
                } else {
                    set obstacle [list [expr {$fxl - $gap - $width}] $fyl [expr {$fxl - $gap}] $fyh]
                }
                # Clear of every other finger by more than the wide spacing
                set clear 1
                foreach other $fingers {
                    if {$other ne $finger && [box_gap $obstacle $other] <= $::space_wide + $step} {
                        set clear 0
                    }
                }
                if {!$clear} {
                    break
                }
                set saved $obstacles
                set saved_count $obstacle_count
                set obstacles [dict create]
                add_obstacle {*}$obstacle probe
                lappend results [conflict $master $x $y $orient]
                set obstacles $saved
                set obstacle_count $saved_count
            }
            if {[llength $results] == 2} {
                return [list $space {*}$results]
            }
        }
    }
    return {}
}

set edge_failures 0
set edge_run [lindex $runs 0]
foreach wide {0 1} {
    set result [edge_probe $probe_master [lindex $edge_run 1] [lindex $edge_run 0] \
        [lindex [dict get $rows [lindex $edge_run 0]] 0] $wide]
    if {$result eq ""} {
        puts "decap: FAIL no place for a probe beside a [expr {$wide ? "wide" : "narrow"}] finger"
        incr edge_failures
        continue
    }
    lassign $result space inside outside
    puts "decap: probe beside a [expr {$wide ? "wide" : "narrow"}] finger: at [microns [expr {$space - round(0.01 * $dbu)}]] um\
        [expr {$inside eq "" ? "passed" : "refused"}], at [microns [expr {$space + round(0.01 * $dbu)}]] um\
        [expr {$outside eq "" ? "passed" : "refused"}]"
    if {$inside eq "" || $outside ne ""} {
        incr edge_failures
    }
}
if {$edge_failures > 0} {
    error "decap: the site query fails $edge_failures probes at the rule's edge"
}

# Decaps, the wider first, from the left of each run
set decap_masters {}
foreach name $decap_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "decap: no master $name"
    }
    lappend decap_masters $master
}
set placed [dict create]
set refused [dict create cell 0 wire 0 supply 0]
set count 0
foreach run [lsort -integer -index 0 [lsort -integer -index 1 $runs]] {
    lassign $run y x0 x1
    set orient [lindex [dict get $rows $y] 0]
    set x $x0
    while {$x < $x1} {
        set done 0
        foreach master $decap_masters {
            if {$x + [$master getWidth] > $x1} {
                continue
            }
            set kind [conflict $master $x $y $orient]
            if {$kind eq ""} {
                set inst [odb::dbInst_create $block $master "DECAP_[incr count]"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                dict incr placed [$master getName]
                set x [expr {$x + [$master getWidth]}]
                set done 1
                break
            }
            dict incr refused $kind
        }
        if {!$done} {
            set x [expr {$x + $site_width}]
        }
    }
}
set decap_area 0
foreach master $decap_masters {
    set n [expr {[dict exists $placed [$master getName]] ? [dict get $placed [$master getName]] : 0}]
    set decap_area [expr {$decap_area + double($n) * [$master getWidth] * [$master getHeight]}]
    puts "decap: placed $n [$master getName]"
}
puts "decap: [format %.0f [expr {$decap_area / $dbu / $dbu}]] um2 of decap, [format %.1f [expr {100.0 * $decap_area / $free_area}]]% of the free sites"
puts "decap: trials refused by a neighbouring cell [dict get $refused cell], a signal wire [dict get $refused wire], a supply wire [dict get $refused supply]"

# Fillers in the rest
filler_placement $fill_cells
connect_supplies
check_placement

# The start cells are where they were
set moved 0
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "decap: FAIL start cell $name is gone"
        incr moved
    } elseif {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
        puts "decap: FAIL start cell $name moved or changed"
        incr moved
    }
}
if {$moved > 0} {
    error "decap: $moved start cells moved, changed or gone"
}

# Router's checker on the whole block
file mkdir $build_dir/reports
drt::check_drc -output_file $build_dir/reports/decap_drc.rpt
set report [open $build_dir/reports/decap_drc.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
puts "decap: $violations router violations"
if {$violations > 0} {
    error "decap: the router's checker finds $violations violations"
}

save_stage $decap_stage
