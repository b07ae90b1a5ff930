# Detailed route of dpd

source [file join [file dirname [info script]] common.tcl]
set_thread_count $route_threads
read_db $build_dir/9_global_route.odb

# Load the slow and fast corners, so that the router weighs slack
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
run_hook detail_route
file mkdir $build_dir/reports

# Route in detail, curing antennas on the way
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Repair the antennas that routing left, a few rounds at most
set violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    puts "detail route: $violations antenna violations, repair round $round"
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    connect_supplies
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build_dir/reports/route_drc.rpt -verbose 1
    set violations [check_antennas -report_file $build_dir/reports/antenna.rpt]
}
puts "detail route: $violations antenna violations left"

# Count what the router's checker finds
drt::check_drc -output_file $build_dir/reports/route_drc.rpt
set report [open $build_dir/reports/route_drc.rpt]
set markers [regexp -all -line {violation type} [read $report]]
close $report
puts "detail route: $markers router violations"
connect_supplies
check_placement

save_stage 10_detail_route
