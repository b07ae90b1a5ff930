# Filler cells of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 10_detail_route
run_hook fill

# Fill the gaps in the rows
# Release 1.0 was filled with fillers alone. Decap cells placed after routing
# break no rule of the router or of the kit's deck on this layout (run H1), and
# release 1.4 adds them to the handed-off layouts in a stage of its own.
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
