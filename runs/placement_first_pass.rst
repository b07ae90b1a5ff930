Placement run P1, first pass of the full netlist
================================================

Command ``make place ci-flow SYNTH_DIR=build/flow/synth`` on the RTL before its first commit, with
``FIR_TAPS`` = 2. Synthesis gave 27,830 cells, 1,856 of them registers, and 338,356 um2 of standard
cells. The run reached a legal first placement with stitched scan chains. No clock tree was built and
nothing was routed.

Outline
-------

The floorplan stage sums the netlist's cell area with each flop counted as its scan twin, adds the
four SRAMs and divides by 0.52. The core is snapped to whole sites (0.48 um) and rows (3.78 um). The
die adds two rows above and below, and side margins that keep it at 1.4:1.

==============================  =================================
Figure                          Value
==============================  =================================
Cells as synthesized            338,476 um2 (27,826 cells)
Scan twins of 1,856 flops       +26,940 um2
Cells after scan                365,417 um2
SRAMs, 4 x 685.49 x 219.77 um   602,601 um2
Core area at 52 %               1,861,571 um2
Core                            1,614.24 x 1,152.90 um (1,861,057 um2)
Die                             1,635.36 x 1,168.02 um (1,910,133 um2)
Utilisation at the floorplan    52.01 %
Utilisation at placement        51.60 % netlist cells, 53.19 % with the 29,557 um2 that placement added
==============================  =================================

The north gap between the SRAMs is 203 um wide inside the halos and takes the 83 APB pins. The channel
is 673 um high inside the halos and takes 33 pins on the west edge and 34 on the east. The south gap
takes the 20 clock, reset and scan pins. Utilisation falls from 52.01 % to 51.60 % at placement because
timing-driven placement removes synthesis buffers and resizes cells. The SRAM tie nets were split into
1,032 tie cells, and 448 buffers were inserted by repair.

Timing at placement
-------------------

Slow corner, ``constraints/func.sdc``, ideal clocks, wire estimates from the placement.

=====================  ==========  ==========================================
Group                  Slack (ns)  Worst endpoint
=====================  ==========  ==========================================
clk                    +0.826      ``u_iir2.even_term[23]``
iir_loop               +1.208      ``u_iir1.state[0]``
pclk                   +10.06      ``u_apb.prdata[26]``
path delay (crossing)  +3.35       ``u_regs.core_rdata[30]``
asynchronous           +4.12       ``u_iir1.state_even[18]/RESET_B``
=====================  ==========  ==========================================

Total negative slack is 0. The reports are in ``build/flow/reports`` (``setup.rpt``, ``iir_loop.rpt``,
``timing_summary.rpt``).

Hold into the SRAMs (R7)
------------------------

Minimum paths into every SRAM input, same conditions. Of the 1,232 input pins, 208 are timed. The rest
are held by ties (BIST, ``A_BM``, ``B_DIN``, ``B_BM``, ``*_DLY``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``B_WEN``).

=======  =====  ==========  ==========  =======
Pins     Count  Worst (ns)  Best (ns)   Failing
=======  =====  ==========  ==========  =======
A_DIN    128    -0.164      +1.716      8
A_ADDR   36     -0.122      +1.558      2
B_ADDR   36     -0.326      +0.585      6
B_REN    4      +0.614      +1.132      0
B_MEN    4      +0.649      +1.167      0
=======  =====  ==========  ==========  =======

The worst path runs from ``u_history.read_address[33]`` (clock to Q 0.38 ns) to ``B_ADDR`` of
``u_sram3``, against a library hold time of 0.66 ns. The ideal clock has no slew, so the library hold
times read 0.66 to 0.73 ns here, against the 0.91 to 1.01 ns that the design review takes at the slew of
a built tree. These figures therefore understate R7, and the report after the clock tree is the one
that sizes the fix.

Decisions
---------

Timing-driven global placement ran without fault with the scan flops in place, and is kept.

Two placement densities were compared on the netlist of the RTL as it stood an hour earlier (28,034
cells). 0.62 is kept, because it gave more slack and shorter wires. Routability was not judged, since
nothing is routed yet.

=========  ==============  =====================  ============
Density    Slack clk (ns)  HPWL after legalising  Utilisation
=========  ==============  =====================  ============
0.45       +0.533          1,260,000 um           53.8 %
0.62       +0.707          1,145,000 um           53.7 %
=========  ==============  =====================  ============

The constraints hold ``scan_en`` constant, and repair leaves constant nets alone. With OpenROAD itself
the enable kept all 1,884 scan pins on one net. The legalising stage now lifts the case analysis before
repair and then checks the tree, which reads:

::

    scan enable: 1884 scan pins behind 425 repeaters, at most 8 loads a net

Stage times
-----------

Four threads, wall time in seconds, from ``build/flow/logs/*.time``.

==================  ====
Stage               s
==================  ====
1_floorplan         1.0
2_scan_swap         0.2
3_power_grid        0.5
4_global_place      6.9
5_scan_stitch       0.4
6_detail_place      1.9
timing              0.6
==================  ====

The whole ``make place ci-flow`` took 36 s including synthesis, the CI checks and the floorplan check.
The same stages under OpenROAD itself, on the earlier netlist, took 256 s, 183 of them in global
placement, and reached +0.185 ns on clk.

Other checks
------------

``signoff run --early`` on ``build/flow/6_detail_place.def`` gave SIGNOFF PARTIAL, with lock,
exceptions, constrained and sdc passing. The equivalence check of ``tools/tools.mk``, given
``NETLIST=build/flow/6_detail_place.v`` and this run's synthesis hints, proved the placed, stitched
netlist equal to the RTL with ``scan_en`` held at 0, in 28 s. The power grid passed ``check_power_grid`` on VDD and VSS.

No clock tree, routing, drop analysis, fast corner or shift mode was run.
