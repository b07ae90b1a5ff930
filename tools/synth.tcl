# Synthesis of dpd

# Read the words: output folder, FIR_TAPS, SDC, then sources
# A folder among the sources is an include folder.
lassign $argv out_dir fir_taps sdc_file
set sources {}
set includes {}
foreach source [lrange $argv 3 end] {
    if {[file isdirectory $source]} {
        lappend includes -include $source
    } else {
        lappend sources $source
    }
}
file mkdir $out_dir
puts "synth: dpd with FIR_TAPS=$fir_taps into $out_dir"

# Use four threads
set_thread_count 4

# Read the slow-corner views, SRAM last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Bar cells that have no place in the logic
# Scan flops are swapped in after the floorplan, so synthesis must not take their scan mux as a data mux.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Free the scan clock gate, which the kit's Liberty bars and the RTL places on purpose
unset_dont_use sg13g2_slgcp_1

# Read the RTL
read_rtl -top dpd -parameter FIR_TAPS=$fir_taps {*}$includes {*}$sources

# Keep registers as written
# Registers keep their names, polarity and count, so that the sign-off comparison with the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate further enables with the scan clock gate
set_clock_gating -cells sg13g2_slgcp_1

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build, keeping the stages and hints that guide the equivalence check
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/dpd.synth.v
puts "synth: wrote $out_dir/dpd.synth.v"

# Write the reports
report_results > $out_dir/dpd.results.txt
report_estimate -path_count 4 > $out_dir/dpd.estimate.txt
report_cell_usage > $out_dir/dpd.cell_usage.txt
report_checks -path_count 20 -format end > $out_dir/dpd.endpoints.txt
report_checks -path_count 3 > $out_dir/dpd.paths.txt

# Report the IIR loops and the SRAM paths
report_checks -to [get_pins {u_iir1.state[*]*/D u_iir2.state[*]*/D}] -path_count 2 > $out_dir/dpd.iir_loop.txt
set srams [get_cells -filter {is_macro == true}]
report_checks -from $srams -path_count 2 > $out_dir/dpd.sram_read.txt
report_checks -to [get_pins -of_objects $srams -filter {direction == input}] -path_count 2 > $out_dir/dpd.sram_inputs.txt

# Count cells
set total 0
set buffers 0
set ties 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr total
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        incr ties
    }
}
set logic_cells [expr {$total - $buffers - $ties}]
set registers [expr {[llength [all_registers -cells]] - $macros}]

# Write the counts
# The slack here uses ideal clocks and wires by fanout, so the FLOW-040 note in the log is the estimate to judge.
set counts [open $out_dir/dpd.cells.txt w]
puts $counts "fir_taps $fir_taps"
puts $counts "cells $total"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "logic_cells $logic_cells"
puts $counts "registers $registers"
puts $counts "macros $macros"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "standard_cell_area_um2 [format %.1f [expr {$area - $macro_area}]]"
puts $counts "ideal_clock_slack_ns [format %.3f [worst_slack -max]]"
close $counts
puts "synth: $total cells, $logic_cells without buffers and ties, [format %.0f [expr {$area - $macro_area}]] um2 of standard cells"
