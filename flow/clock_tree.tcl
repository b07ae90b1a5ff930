# Clock trees of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
run_hook clock_tree
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Buffer the ports that switch
# Clock inputs and the test controls under case analysis are left out.
buffer_ports
detailed_placement

# Take the SRAM clock pins off the clock net
# The SRAM inputs hold for about 1 ns at the slow corner, so the SRAM clock
# must lead the registers that drive them. The tree builder would balance the
# two, so the SRAMs get a branch of their own after the register trees.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    foreach name $sram_clock_pins {
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] ne $clock_net} {
            error "clock tree: [$inst getName]/$name is not on [$clock_net getName]"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins taken off [$clock_net getName]"

# Build the register trees of clk and pclk
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size
set ::clock_tree_built 1
read_sdc $sdc_file

# Find a place beside the clk port for the root cells
set port_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[microns [$core yMin]] + 1.0}]

# Hang the SRAMs on their own branch from the clk port
# The branch root sits at the port. Each leaf of its tree drives the two clock
# pins of one SRAM, which keeps the edge sharp, because the SRAM hold time
# grows with the clock slew.
set sram_names {}
foreach iterm $sram_pins {
    $iterm connect $clock_net
    lappend sram_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set sram_root [insert_buffer -buffer_cell $sram_clock_buffer -net [$clock_net getName] -load_pins $sram_names \
    -location [list $root_x $root_y] -buffer_name sram_clock_root -net_name sram_clock]
set sram_net [[[$block findInst [get_full_name $sram_root]] findITerm X] getNet]
clock_tree_synthesis -clk_nets [$sram_net getName] -sink_clustering_size $sram_cluster_size

# Measure how far the SRAM branch leads the registers at this corner
proc sram_lead {} {
    estimate_parasitics -placement
    set total 0.0
    foreach name $::sram_names {
        set pin [get_pins $name]
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set sram_mean [expr {$total / [llength $::sram_names]}]
    set register_mean [mean_clock_arrival clk]
    puts [format "clock tree: registers at %.3f ns, SRAMs at %.3f ns, lead %.3f ns" $register_mean $sram_mean \
        [expr {$register_mean - $sram_mean}]]
    return [expr {$register_mean - $sram_mean}]
}

# Delay the register tree of clk until the SRAMs lead by the planned margin
# Each buffer goes between the port and the register tree's root, so the SRAM
# branch keeps its early tap. A lead within 30 ps of the plan is taken, since
# one more buffer adds about 120 ps.
set lead [sram_lead]
set added 0
while {$lead < $sram_clock_lead - 0.03 && $added < $register_delay_limit} {
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [get_full_name $sram_root]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    insert_buffer -buffer_cell $register_delay_buffer -net [$clock_net getName] -load_pins $loads \
        -location [list $root_x $root_y] -buffer_name register_clock_delay -net_name register_clock
    incr added
    set lead [sram_lead]
}
puts [format "clock tree: %d delay buffers ahead of the register tree, SRAM lead %.3f ns against %.3f ns planned" \
    $added $lead $sram_clock_lead]
if {$lead < $sram_clock_lead - 0.1} {
    error "clock tree: the SRAM branch leads by only [format %.3f $lead] ns"
}

# Legalise the new cells
detailed_placement
connect_supplies
check_placement

save_stage 7_clock_tree
