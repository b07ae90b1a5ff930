# Floorplan of dpd

source [file join [file dirname [info script]] common.tcl]
file mkdir $build_dir/reports

# Copy every signal pin's shape and layer from a routed DEF
# Another grade of the block must take the same slot, so its pins are taken
# from the released layout instead of being placed again.
proc copy_pins {def_file report} {
    set lines [split [read [set channel [open $def_file]]] "\n"]
    close $channel
    set units 1000.0
    set inside 0
    set name ""
    set count 0
    foreach line $lines {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
            set units [expr {double($value)}]
        } elseif {[regexp {^PINS } $line]} {
            set inside 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
            set name [expr {[string match "*+ SPECIAL*" $line] ? "" : $pin}]
        } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
        } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
            if {$orient ne "N"} {
                error "copy_pins: pin $name in $def_file has orientation $orient"
            }
            lassign $shape layer x1 y1 x2 y2
            set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]]
            set size [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
            place_pin -pin_name $name -layer $layer -location $centre -pin_size $size -placed_status
            incr count
            set name ""
        }
    }
    set ports [llength [get_ports *]]
    report_line $report "copied $count signal pins of $ports ports from $def_file"
    if {$count != $ports} {
        error "copy_pins: $def_file gives $count signal pins for $ports ports"
    }
}
set report [open $build_dir/reports/floorplan.rpt w]

# Read views and netlist
foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
run_hook floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Sum cell area with every flop as its scan twin
set cell_count 0
set cell_area 0.0
set flop_count 0
set scan_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        incr flop_count
    }
}
if {[llength $srams] != $sram_count} {
    error "floorplan: expected $sram_count SRAMs, found [llength $srams]"
}
foreach inst $srams {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        error "floorplan: [$inst getName] is a [[$inst getMaster] getName], not a $sram_cell"
    }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_area [expr {$sram_count * $sram_width * $sram_height}]

# Derive the core from the utilisation target
set logic_area [expr {$cell_area + $scan_area}]
set core_target [expr {($logic_area + $sram_area) / $utilisation}]
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        break
    }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set core_width [expr {round(sqrt($core_target * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($core_target / $aspect_ratio) / $row_height) * $row_height}]
# Keep the outline fixed since RTL freeze
if {[info exists frozen_core]} {
    report_line $report [format "core from the formula %.2f x %.2f um, held at the frozen %.2f x %.2f um" \
        $core_width $core_height {*}$frozen_core]
    lassign $frozen_core core_width core_height
}
set die_height [expr {$core_height + 2 * $die_margin_y}]
set die_margin_x [expr {round(($aspect_ratio * $die_height - $core_width) / 2 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
report_line $report [format "standard cells          %8d cells  %12.1f um2 as synthesized" $cell_count $cell_area]
report_line $report [format "scan twins              %8d flops  %+12.1f um2" $flop_count $scan_area]
report_line $report [format "cells after scan                        %12.1f um2" $logic_area]
report_line $report [format "SRAMs                   %d x %.2f x %.2f  %12.1f um2" $sram_count $sram_width $sram_height $sram_area]
report_line $report [format "core area = (%.1f + %.1f) / %.2f = %.1f um2" $logic_area $sram_area $utilisation $core_target]
report_line $report [format "core at %.1f:1 = %.2f x %.2f um, snapped to %.2f x %.2f um (%.1f um2)" \
    $aspect_ratio [expr {sqrt($core_target * $aspect_ratio)}] [expr {sqrt($core_target / $aspect_ratio)}] \
    $core_width $core_height [expr {$core_width * $core_height}]]
report_line $report [format "die = %.2f x %.2f um (%.1f um2), margins %.2f um east and west, %.2f um north and south" \
    $die_width $die_height [expr {$die_width * $die_height}] $die_margin_x $die_margin_y]
report_line $report [format "utilisation at the snapped core: %.2f %%" \
    [expr {100.0 * ($logic_area + $sram_area) / ($core_width * $core_height)}]]

# Make die, core and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
foreach {layer grid} $tracks {
    lassign $grid x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# Place the SRAMs flush in the core corners, pin edges to the channel
set corners {north west north east south west south east}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {side edge} $corners {
    set x [expr {$edge eq "west" ? $core_llx : $core_urx - $sram_width}]
    set y [expr {$side eq "north" ? $core_ury - $sram_height : $core_lly}]
    set orient [expr {$side eq "north" ? $sram_orient_north : $sram_orient_south}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    report_line $report [format "%-32s %s %s corner at (%.2f, %.2f) %s" [$inst getName] $side $edge $x $y $orient]
}

# Keep the halos free of rows
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Constrain pins to their edges, between the SRAMs
set channel_bottom [expr {$core_lly + $sram_height + $sram_halo}]
set channel_top [expr {$core_ury - $sram_height - $sram_halo}]
set gap_left [expr {$core_llx + $sram_width + $sram_halo}]
set gap_right [expr {$core_urx - $sram_width - $sram_halo}]
set channel [format "%.2f-%.2f" $channel_bottom $channel_top]
set gap [format "%.2f-%.2f" $gap_left $gap_right]
set regions [dict create west left:$channel east right:$channel north top:$gap south bottom:$gap]
set port_edge [dict create]
foreach {edge patterns} $pin_edges {
    set names {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[dict exists $port_edge $name]} {
            error "floorplan: port $name matches both [dict get $port_edge $name] and $edge"
        }
        dict set port_edge $name $edge
        lappend names $name
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
    report_line $report [format "%-5s edge %3d pins  %s" $edge [llength $names] [dict get $regions $edge]]
}
foreach port [get_ports *] {
    if {![dict exists $port_edge [get_full_name $port]]} {
        error "floorplan: port [get_full_name $port] has no edge"
    }
}
if {$pin_source_def eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    copy_pins $pin_source_def $report
}

close $report
save_stage 1_floorplan
