# Final database, netlist and parasitics of dpd

source [file join [file dirname [info script]] common.tcl]
load_stage 12_eco
source $rc_file
run_hook final

# Write the database and DEF first, because extraction drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "final: wrote $build_dir/final.odb and .def"

# Write the netlist without the filler cells
write_verilog -remove_cells $fill_cells $build_dir/final.v
puts "final: wrote $build_dir/final.v"

# Extract the routed wires with each via's resistance from the technology LEF
# The platform's RC settings, sourced above for the stages' estimates, leave
# every via at 0.002 ohms, where the LEF gives 20 ohms a cut on Via1 to Via4
# and sign-off's extraction takes the LEF's values. Extracted so, the clock
# tree reached the registers 46 ps early at the fast corner, and the fast
# timing model asked too little hold at the inputs (run V1 in the records).
proc cut_resistances {lef} {
    set found {}
    set layer ""
    set cut 0
    set source [open $lef]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
            set cut 0
        }
    }
    close $source
    return $found
}
set cuts [cut_resistances [lindex $lef_files 0]]
if {[dict size $cuts] == 0} {
    error "final: no cut layer resistance in [lindex $lef_files 0]"
}
dict for {layer ohms} $cuts {
    set cut_layer [[ord::get_db_tech] findLayer $layer]
    puts "final: $layer [$cut_layer getResistance] -> $ohms ohms a cut"
    $cut_layer setResistance $ohms
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
puts "final: wrote $build_dir/final.spef"
