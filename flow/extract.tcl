# Parasitics of the routed dpd with a given rules file

source [file join [file dirname [info script]] common.tcl]
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)
read_db $build_dir/final.odb
puts "extract: rules [file tail $rules]"

# Extract the routed wires with each via's resistance from the technology LEF
source [file join [file dirname [info script]] cut_resistance.tcl]
use_lef_cut_resistance [lindex $lef_files 0] extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "extract: wrote $spef"
