Timing of run S19_decap125 at commit 10a5edb
============================================

Sign-off gave PASS. The worst setup slack is 0.821 ns and the worst hold slack is 0.069 ns. The tables below come from the sign-off timing reports at the slow corner (slow_1p08V_125C) for setup and at the fast corner (fast_1p32V_m40C) for hold.

Worst path of each path group
-----------------------------

=====  ===========  ============  ===================================  =========================================  ==========
Mode   Check        Group         Start point                          End point                                  Slack (ns)
=====  ===========  ============  ===================================  =========================================  ==========
func   setup, slow  clk           ``u_history.tap_commit$_DFF_PP0_``   ``u_reflect.echo_odd[74]$_DFF_PP0_``       0.821
func   setup, slow  pclk          ``psel``                             ``u_apb.waiting$_DFF_PP0_``                10.015
func   setup, slow  iir_loop      ``u_iir2.decay2[4]$_DFF_PP0_``       ``u_iir2.state[20]$_DFF_PP0_``             0.943
func   setup, slow  asynchronous  ``u_rst_clk.stage[1]$_DFF_PN0_``     ``u_history.capture[123]$_DFF_PP0_``       2.340
func   setup, slow  path delay    ``u_apb.apb_addr[10]$_DFF_P_``       ``u_regs.core_rdata[9]$_DFFE_PP_``         1.929
func   hold, fast   clk           ``scan_in[3]``                       ``u_history.previous_high[47]$_DFF_PP0_``  0.069
func   hold, fast   pclk          ``paddr[11]``                        ``u_apb.apb_addr[11]$_DFF_P_``             0.099
func   hold, fast   iir_loop      ``u_iir1.input_term[24]$_DFF_PP0_``  ``u_iir1.state[23]$_DFF_PP0_``             0.299
func   hold, fast   asynchronous  ``u_rst_clk.stage[1]$_DFF_PN0_``     ``u_history.tap_even[0]$_DFF_PP0_``        0.366
shift  setup, slow  clk           ``in_valid``                         ``input_valid$_DFF_PP0_``                  28.196
shift  setup, slow  pclk          ``psel``                             ``u_apb.waiting$_DFF_PP0_``                28.015
shift  setup, slow  path delay    ``rst_n``                            ``u_history.capture[127]$_DFF_PP0_``       21.940
shift  hold, fast   clk           ``scan_in[3]``                       ``u_history.previous_high[47]$_DFF_PP0_``  0.069
shift  hold, fast   pclk          ``paddr[11]``                        ``u_apb.apb_addr[11]$_DFF_P_``             0.099
=====  ===========  ============  ===================================  =========================================  ==========

Port margins in func
--------------------

===================  ===========  ==========  ================  ========================================  =================
Ports                Check        Slack (ns)  Port              Other end                                 Figure
===================  ===========  ==========  ================  ========================================  =================
in_data, in_valid    setup, slow  2.296       ``in_valid``      ``input_valid$_DFF_PP0_/D``               exact, cone
dac_sync             setup, slow  1.216       ``dac_sync``      ``u_sync_ctrl.sync_capture$_DFF_PP0_/D``  exact, cone
dac_data, dac_valid  setup, slow  1.397       ``dac_data[13]``  ``u_output.dac_data[13]$_DFF_PP0_/Q``     exact, endpoint
APB inputs           setup, slow  10.015      ``psel``          ``u_apb.waiting$_DFF_PP0_/D``             exact, group pclk
APB outputs          setup, slow  10.348      ``pslverr``       ``u_apb.error_flag$_DFF_PP0_/Q``          exact, endpoint
in_data, in_valid    hold, fast   0.072       ``in_data[1]``    ``input_word[1]$_DFF_PP0_/D``             exact, cone
dac_sync             hold, fast   0.129       ``dac_sync``      ``u_sync_ctrl.sync_capture$_DFF_PP0_/D``  exact, cone
dac_data, dac_valid  hold, fast   0.137       ``dac_data[14]``  ``u_output.dac_data[14]$_DFF_PP0_/Q``     exact, endpoint
APB inputs           hold, fast   0.099       ``paddr[11]``     ``u_apb.apb_addr[11]$_DFF_P_/D``          exact, cone
APB outputs          hold, fast   0.192       ``pready``        ``u_apb.pready$_DFF_PP0_/Q``              exact, endpoint
===================  ===========  ==========  ================  ========================================  =================

Output figures are exact (method endpoint), because each output port is an endpoint and sta.tsv gives the worst path into it. For an input group, the fan-out of its ports was traced through the final netlist and the cells' timing arcs to every endpoint it can reach. Of the sta.tsv slack lines at those endpoints, the worst one that starts at a port of the group is an upper bound and the worst of all is a lower bound, because sta.tsv gives the worst path into each endpoint in each path group. The figure is exact (method cone) when the two meet. For APB inputs at setup the cone holds a lower line (6.001 ns into ``u_apb.read_data[18]$_DFF_PP0_/D`` from ``u_regs.core_tag$_DFFE_PP_/Q``), which belongs to another path group. That figure is still exact (method group), because the sign-off audit puts every path from those ports into the single group pclk, no group_path can take them, and the worst pclk path in setup.rpt starts at ``psel``. Every figure in the table is therefore exact. The figures leave out ``pwdata[31:12]`` (20 ports), which reach no timed endpoint.
