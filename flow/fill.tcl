# Filler cells of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 10_detail_route
run_hook fill

# Fill the gaps in the rows
# Decap cells are left out, because the kit's rule M1.b fails beside them.
filler_placement $fill_cells
connect_supplies
check_placement

# Check the router's rules with the fill in place
file mkdir $build_dir/reports
drt::check_drc -output_file $build_dir/reports/fill_drc.rpt
set report [open $build_dir/reports/fill_drc.rpt]
puts "fill: [regexp -all -line {violation type} [read $report]] router violations"
close $report

save_stage 11_fill
