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
detailed_route -check_only -output_drc $build_dir/reports/fill_drc.rpt

save_stage 11_fill
