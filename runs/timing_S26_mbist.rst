Timing of run S26_mbist at commit ca38065
=========================================

Sign-off gave PASS. The worst setup slack is 0.908 ns and the worst hold slack is 0.102 ns. The tables below come from the sign-off timing reports at the slow corner (slow_1p08V_125C) for setup and at the fast corner (fast_1p32V_m40C) for hold.

Worst path of each path group
-----------------------------

=====  ===========  ============  ===================================  ===========================================  ==========
Mode   Check        Group         Start point                          End point                                    Slack (ns)
=====  ===========  ============  ===================================  ===========================================  ==========
func   setup, slow  clk           ``u_iir2.state[21]$_DFF_PP0_``       ``u_iir2.out_word[21]$_DFF_PP0_``            0.908
func   setup, slow  pclk          ``psel``                             ``u_apb.waiting$_DFF_PP0_``                  9.869
func   setup, slow  iir_loop      ``u_iir1.decay2[2]$_DFF_PP0_``       ``u_iir1.state[18]$_DFF_PP0_``               1.099
func   setup, slow  asynchronous  ``u_rst_clk.stage[1]$_DFF_PN0_``     ``u_regs.echo_shadow[0].gain[9]$_DFF_PP0_``  3.672
func   setup, slow  path delay    ``u_apb.apb_addr[3]$_DFF_P_``        ``u_regs.core_rdata[2]$_DFFE_PP_``           2.084
func   hold, fast   clk           ``u_mbist.hold$_DFF_PP0_``           ``u_history.commit6$_DFF_PP0_``              0.111
func   hold, fast   pclk          ``pwdata[11]``                       ``u_apb.apb_wdata[11]$_DFF_P_``              0.102
func   hold, fast   iir_loop      ``u_iir2.input_term[24]$_DFF_PP0_``  ``u_iir2.state[23]$_DFF_PP0_``               0.318
func   hold, fast   asynchronous  ``u_rst_pclk.stage[1]$_DFF_PN0_``    ``u_apb.read_data[7]$_DFF_PP0_``             0.287
shift  setup, slow  clk           ``in_valid``                         ``input_word[3]$_DFF_PP0_``                  27.688
shift  setup, slow  pclk          ``psel``                             ``u_apb.waiting$_DFF_PP0_``                  27.869
shift  setup, slow  path delay    ``rst_n``                            ``u_reflect.gain[0]$_DFF_PP0_``              23.547
shift  hold, fast   clk           ``u_mbist.hold$_DFF_PP0_``           ``u_history.commit6$_DFF_PP0_``              0.111
shift  hold, fast   pclk          ``pwdata[11]``                       ``u_apb.apb_wdata[11]$_DFF_P_``              0.102
=====  ===========  ============  ===================================  ===========================================  ==========

Port margins in func
--------------------

===================  ===========  ==========  ================  ========================================  =================
Ports                Check        Slack (ns)  Port              Other end                                 Figure
===================  ===========  ==========  ================  ========================================  =================
in_data, in_valid    setup, slow  2.483       ``in_valid``      ``input_word[3]$_DFF_PP0_/D``             exact, cone
dac_sync             setup, slow  1.895       ``dac_sync``      ``u_sync_ctrl.sync_capture$_DFF_PP0_/D``  exact, cone
dac_data, dac_valid  setup, slow  2.060       ``dac_data[18]``  ``u_output.dac_data[18]$_DFF_PP0_/Q``     exact, endpoint
APB inputs           setup, slow  9.869       ``psel``          ``u_apb.waiting$_DFF_PP0_/D``             exact, group pclk
APB outputs          setup, slow  10.181      ``prdata[24]``    ``u_apb.error_flag$_DFF_PP0_/Q``          exact, endpoint
in_data, in_valid    hold, fast   0.119       ``in_data[19]``   ``input_word[19]$_DFF_PP0_/D``            exact, cone
dac_sync             hold, fast   0.130       ``dac_sync``      ``u_sync_ctrl.sync_capture$_DFF_PP0_/D``  exact, cone
dac_data, dac_valid  hold, fast   0.154       ``dac_data[13]``  ``u_output.dac_data[13]$_DFF_PP0_/Q``     exact, endpoint
APB inputs           hold, fast   0.102       ``pwdata[11]``    ``u_apb.apb_wdata[11]$_DFF_P_/D``         exact, cone
APB outputs          hold, fast   0.199       ``prdata[22]``    ``u_apb.read_data[22]$_DFF_PP0_/Q``       exact, endpoint
===================  ===========  ==========  ================  ========================================  =================

Output figures are exact (method endpoint), because each output port is an endpoint and sta.tsv gives the worst path into it. For an input group, the fan-out of its ports was traced through the final netlist and the cells' timing arcs to every endpoint it can reach. Of the sta.tsv slack lines at those endpoints, the worst one that starts at a port of the group is an upper bound and the worst of all is a lower bound, because sta.tsv gives the worst path into each endpoint in each path group. The figure is exact (method cone) when the two meet. For APB inputs at setup the cone holds a lower line (6.676 ns into ``u_apb.read_data[15]$_DFF_PP0_/D`` from ``u_regs.core_tag$_DFFE_PP_/Q``), which belongs to another path group. That figure is still exact (method group), because the sign-off audit puts every path from those ports into the single group pclk, no group_path can take them, and the worst pclk path in setup.rpt starts at ``psel``. Every figure in the table is therefore exact. The figures leave out ``pwdata[31:12]`` (20 ports), which reach no timed endpoint.
