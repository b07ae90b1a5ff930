# Scan shift mode

# Clocks
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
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
# Hold scan_en high, because every scan flop takes its chain input and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, because the tester drives the flop resets straight from rst_n and presetn in test.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
set port_budget [expr {0.25 * $shift_period}]

# Ports on clk
# Chain 7 shifts on pclk and chains 0 to 6 on clk.
set clk_inputs [get_ports {in_data[*] in_valid dac_sync rst_n scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_edge -max $port_budget $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set clk_outputs [get_ports {dac_data[*] dac_valid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_edge -max $port_budget $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# Ports on pclk
set pclk_inputs [get_ports {presetn paddr[*] psel penable pwrite pwdata[*] scan_in[7]}]
set_input_delay {*}$pclk_edge -max $port_budget $pclk_inputs
set_input_delay {*}$pclk_edge -min 0.0 $pclk_inputs
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_output_delay {*}$pclk_edge -max $port_budget $pclk_outputs
set_output_delay {*}$pclk_edge -min 0.0 $pclk_outputs

# Asynchronous resets
# rst_n reaches the flop clears directly in test and is held released while the chains shift, so its paths are only bounded to one period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
# rst_n does not change near a shift edge, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
# presetn reaches the flop clears directly in test and is held released while the chains shift, so its paths are only bounded to one period.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $shift_period
# presetn does not change near a shift edge, so no hold check applies to it.
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# No chain mixes the two clocks, so a path from clk to pclk is a functional crossing through a synchroniser, bounded to one period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $shift_period
# No chain mixes the two clocks, so a path from pclk to clk is a functional crossing through a synchroniser, bounded to one period.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $shift_period
# No scan data crosses from clk to pclk, so the crossing keeps its bound and needs no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# No scan data crosses from pclk to clk, so the crossing keeps its bound and needs no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
