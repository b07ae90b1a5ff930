# Timing ECO on the routed dpd

source [file join [file dirname [info script]] common.tcl]
read_db $build_dir/11_fill.odb

# Load the slow and fast corners
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}
source $rc_file
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
run_hook eco
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Count the misses on extracted wires
proc extracted_misses {label} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/12_eco.spef
    read_spef $::build_dir/12_eco.spef
    set misses 0
    foreach corner {slow fast} {
        foreach side {max min} margin [list $::eco_setup_margin $::eco_hold_margin] {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin]
            set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner] \
                {get_property $path slack}]]
            puts [format "eco: %-6s %-4s %s %4d ends under %.3f ns, worst %.3f ns" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold "}] [llength $paths] $margin $worst]
            incr misses [llength $paths]
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "eco: $label $limits slew, load and fanout misses"
    return [expr {$misses + $limits}]
}

# Note where each net's pins stand, to find the nets that an edit touches
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Time the routed design
set misses [extracted_misses routed]

# Repair the last misses in place
# The cells are sized and buffered against the extracted wires, and only the
# nets whose pins changed or moved lose their wires and are routed again.
if {$misses > 0} {
    set before [net_pins]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    set after [net_pins]
    set touched 0
    dict for {name places} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $places} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: $touched nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
    puts "eco: [check_antennas] antenna violations"
    filler_placement $fill_cells
    connect_supplies
    check_placement
    set misses [extracted_misses repaired]
}
puts "eco: $misses misses left"

save_stage 12_eco
