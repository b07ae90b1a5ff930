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

# Spread the cells
set options [list -density $place_density]
if {$place_timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

save_stage 4_global_place
