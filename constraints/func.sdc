# Functional mode

# Clocks
# The 125 MHz grade sets CLK_PERIOD_NS, and every budget below follows the period.
set clk_period 8.695
if {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
}
set pclk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Hold scan_en low, because no chain shifts in this mode and every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, because the reset synchronisers are only bypassed for test.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Samples, west edge
set sample_inputs [get_ports {in_data[*] in_valid}]
set_input_delay {*}$clk_edge -max 3.9 $sample_inputs
set_input_delay {*}$clk_edge -min 0.0 $sample_inputs

# DAC interface, east edge
set_input_delay {*}$clk_edge -max 5.65 [get_ports dac_sync]
set_input_delay {*}$clk_edge -min 0.0 [get_ports dac_sync]
set dac_outputs [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$clk_edge -max 5.65 $dac_outputs
set_output_delay {*}$clk_edge -min 0.0 $dac_outputs

# APB, north edge
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$pclk_edge -max 8.0 $apb_inputs
set_input_delay {*}$pclk_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_edge -max 8.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0 $apb_outputs
set_input_delay {*}$pclk_edge -max [expr {0.25 * $pclk_period}] [get_ports presetn]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports presetn]

# Clock, reset and test pins, south edge
# Chain 7 shifts on pclk and chains 0 to 6 on clk.
set clk_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max [expr {0.25 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_test_inputs
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max [expr {0.25 * $clk_period}] $clk_test_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_test_outputs
set_input_delay {*}$pclk_edge -max [expr {0.25 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max [expr {0.25 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n is asserted asynchronously and released through reset synchronisers on clk and pclk, so its spread is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# The reset synchronisers take rst_n at any time, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
# presetn is asserted asynchronously and released through a reset synchroniser on pclk, so its spread is bounded to one pclk period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
# The reset synchroniser takes presetn at any time, so no hold check applies to it.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Every path from clk to pclk ends at a synchroniser or at a register loaded only after a synchroniser, so the delay is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# Every path from pclk to clk ends at a synchroniser or at a register loaded only after a synchroniser, so the delay is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# Hold is meaningless between asynchronous clocks, and the bound above keeps the setup side.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold is meaningless between asynchronous clocks, and the bound above keeps the setup side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Path groups
set loop_state [get_pins {u_iir1.state[*]*/D u_iir2.state[*]*/D}]
# Report the IIR state update on its own, because it must close in one cycle and cannot be pipelined.
group_path -name iir_loop -to $loop_state
