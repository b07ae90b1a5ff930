# Layout settings for dpd

# Design and inputs
set design dpd
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/dpd.synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set hook_dir [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : ""}]
set thread_count 4

# Kit views, slow corner
# The platform's technology and cell views are used, because sign-off reads them.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_cell.lef]
set lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set rc_file $platform_dir/setRC.tcl
set site CoreSite

# Floorplan
set utilisation 0.52
set aspect_ratio 1.4
# The core as frozen at RTL freeze, in um; the formula above is still reported
set frozen_core {1650.72 1179.36}
set sram_count 4
# The die margin is two rows at top and bottom, and the side margins follow so
# that the die keeps the core's aspect ratio to within one site.
set die_margin_y 7.56
set sram_halo 20.0
set sram_orient_north R0
set sram_orient_south MX

# Pins by edge, as port name patterns
set pin_edges {
    west  {in_data* in_valid}
    east  {dac_data* dac_valid dac_sync}
    north {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# A layout whose signal pins are copied rather than placed anew, if any
set pin_source_def ""

# Tracks on the cell grid, in um
set tracks {
    Metal1    {0.0 0.48 0.0 0.42}
    Metal2    {0.0 0.48 0.0 0.42}
    Metal3    {0.0 0.48 0.0 0.42}
    Metal4    {0.0 0.48 0.0 0.42}
    Metal5    {0.0 0.48 0.0 0.42}
    TopMetal1 {1.46 2.28 1.46 2.28}
    TopMetal2 {2.0 4.0 2.0 4.0}
}

# Scan
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_chains_by_clock {clk 7 pclk 1}
set scan_in_bus scan_in
set scan_out_bus scan_out
# Flops that may not end a chain: the first stages of the signal and reset
# synchronisers, and flops that reset leaves unknown (SRAM read capture and
# the two registers of the APB handshake), which would make scan_out unknown after reset.
# The braces keep the backslashes of a pattern with brackets, which list parsing would drop.
set scan_last_forbidden {*stage1* {*stage\[0\]*} *u_history.capture* *u_history.previous_high*
    *u_history.tap_even* *u_history.tap_odd* *u_apb.apb_addr* *u_apb.apb_wdata* *u_apb.apb_write*
    *u_apb.apb_tag* *u_regs.core_rdata* *u_regs.core_err* *u_regs.core_tag*}
set scan_band_height 37.8

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# Placement
set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density 0.62
set place_timing_driven 1
# Edges whose port registers are fixed next to their pins, and their distance
# from the core's edge in um
set port_register_edges {}
set port_register_inset 20.0
# Registers that are fixed beside the one SRAM that they serve, by name pattern
set sram_register_pattern ""

# Library name of the timing models, which tells the grades apart
set view_library dpd

# Views at the fast corner
set fast_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]
set rcx_rules $platform_dir/rcx_patterns.rules

# RC corner of each timing corner
set corner_rc [dict create slow max fast min]

# Cells kept out of the tree and the repairs
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Clock tree
set cts_cluster_size 8
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_buffer sg13g2_buf_8
set sram_cluster_size 2
# The SRAM branch leads the register trees by this much at the slow corner, so
# that the SRAM input hold is met with few delay cells.
set sram_clock_lead 0.8
set register_delay_buffer sg13g2_buf_4
set register_delay_limit 8

# Timing repair
# Hold is repaired to 0.1 ns at both corners, because sign-off's extraction
# reads hold some 20 ps worse than the flow's and the SRAM hold tables are steep.
set setup_margin 0.05
set hold_margin 0.1

# Global route
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Routing threads
set route_threads 8

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# ECO on extracted wires
set eco_setup_margin 0.02
set eco_hold_margin 0.05

# Decap stage and final files
# The database that the decap stage writes, and the one that the final files come from
set decap_stage 12_eco
set final_stage 12_eco

# Settings of a grade, which replace those above
if {[info exists ::env(FLOW_GRADE)]} {
    source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
}

# Settings of the memory self-test layout, which replace those above
if {[info exists ::env(FLOW_MBIST)]} {
    source [file join [file dirname [info script]] mbist.tcl]
}
