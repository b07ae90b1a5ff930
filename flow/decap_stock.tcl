# Decap cells placed as a stock fill step would, on a routed database
# Run only to show which rule such a fill breaks (run H1 in the records). Its
# result is not handed off.

source [file join [file dirname [info script]] common.tcl]
read_db $::env(DECAP_START)
read_libraries
set block [ord::get_db_block]

# The platform's fill list, whose widest cells are the decaps
set stock_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
remove_fillers
filler_placement $stock_cells
connect_supplies
check_placement

set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
foreach master $stock_cells {
    puts "decap-stock: [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}] $master"
}

# Router's checker on the whole block
file mkdir $build_dir/reports
drt::check_drc -output_file $build_dir/reports/stock_drc.rpt
set report [open $build_dir/reports/stock_drc.rpt]
puts "decap-stock: [regexp -all -line {violation type} [read $report]] router violations"
close $report

write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "decap-stock: wrote $build_dir/final.odb and .def"
