# Final database, netlist and parasitics of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage $final_stage
source $rc_file
run_hook final

# Write the database and DEF first, because extraction drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "final: wrote $build_dir/final.odb and .def"

# Netlists
# The timing netlist leaves out fillers and decap cells, which have no signal
# pin. The LVS netlist keeps the decap cells, which hold devices, and gives
# every cell its supply pins.
write_verilog -remove_cells [concat $fill_cells $decap_cells] $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_lvs.v
puts "final: wrote $build_dir/final.v and final_lvs.v"

# Extract the routed wires with each via's resistance from the technology LEF
# (flow/cut_resistance.tcl, run V1 in the records)
source [file join [file dirname [info script]] cut_resistance.tcl]
use_lef_cut_resistance [lindex $lef_files 0] final
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
puts "final: wrote $build_dir/final.spef"
