# Chip-level supply feed of one dpd copy

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(VIEW_LEF)
set orient $::env(TRIAL_ORIENT)
set offset $::env(TRIAL_Y)
set feeds_per_row $::env(TRIAL_FEEDS_PER_ROW)

# Place one copy in a bare top
read_verilog tests/feed/top.v
link_design top
initialize_floorplan -die_area {0 0 1900 1800} -core_area {10 10 1890 1790} -site CoreSite
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set inst [$block findInst u_dpd]
$inst setOrient $orient
$inst setLocation [expr {100 * $dbu}] [expr {int(round($offset * $dbu))}]
$inst setPlacementStatus FIRM
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "feed: u_dpd at y $offset um, $orient"

# Cross it with the chip's TopMetal2 straps and join them to the block's pins
# A stripe's offset counts from the core's lower edge (11.34 um), so VDD strap
# centres lie at 48.84 um plus a multiple of 150 um in the top.
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 150.0 -offset 35.5 -spacing 71.0 -starts_with POWER
define_pdn_grid -name block -macro -instances u_dpd -starts_with POWER
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Count the vias by row, in the block's own frame from its south edge
set box [$inst getBBox]
set failed 0
foreach net {VDD VSS} first {37.5 112.5} {
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            if {$orient in {MX R180}} {
                set local [expr {[$box yMax] / double($dbu) - $y}]
            } else {
                set local [expr {$y - [$box yMin] / double($dbu)}]
            }
            dict incr rows [format %.2f $local]
        }
    }
    set expected [lmap row {0 1 2 3 4 5 6 7} {format %.2f [expr {$first + 150.0 * $row}]}]
    set found [lsort -real [dict keys $rows]]
    set counts [lsort -unique [dict values $rows]]
    puts "feed: $net vias at $found um from the block's south edge, $counts a row"
    if {$found ne $expected || $counts ne [list $feeds_per_row]} {
        puts "feed: FAIL $net expected rows $expected with $feeds_per_row vias each"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "feed: $orient joined at the signed-off feed rows"
