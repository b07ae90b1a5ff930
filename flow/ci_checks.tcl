# Constraint, placement and supply checks of the placed dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place
source $rc_file

# Read the constraints, failing on any warning
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match *WARNING* $messages] || [string match *ERROR* $messages]} {
    error "ci checks: $sdc_file does not read cleanly"
}
puts "ci checks: $sdc_file read without warnings"

# Fail on unconstrained endpoints and unclocked registers
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]} {
    error "ci checks: constraints leave gaps"
}
puts "ci checks: every endpoint constrained, every register clocked"

# Fail on illegal cells or macros
check_placement -verbose
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax] || ![$inst isFixed]} {
        error "ci checks: macro [$inst getName] lies outside the core or is not fixed"
    }
}
puts "ci checks: placement legal, macros fixed inside the core"

# Fail on an unconnected supply
# The grid check follows the wires of each net, not the pins of the cells,
# so every supply pin is also checked to lie on its net.
set supply_nets [dict create POWER $power_net GROUND $ground_net]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {[dict exists $supply_nets $kind]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $kind]} {
                puts "ci checks: [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $kind]"
                incr open_pins
            }
        }
    }
}
if {$open_pins > 0} {
    error "ci checks: $open_pins supply pins off their nets"
}
foreach net [list $power_net $ground_net] {
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
        error "ci checks: $net has no block pin"
    }
    check_power_grid -net $net
}
puts "ci checks: passed"
