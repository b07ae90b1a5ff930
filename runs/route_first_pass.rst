Layout run L1, clock trees to GDS
=================================

Command ``make final gds views picture-routed clock-reports SYNTH_DIR=build/flow/synth`` on the
netlist with ``FIR_TAPS`` = 4 (31,528 cells, 2,024 registers), with the scan chains kept from ending
on flops that reset leaves unknown. The run went from the legal placement through the clock trees,
timing repair, global and detailed routing, fill, the ECO stage and the final files to a GDS. The
command ``make views final clock-reports`` in a fresh copy of the repository, with its own synthesis
into ``build/synth``, gave a bit-identical ``final.def`` in 1 min 21 s.

Clock trees
-----------

The SRAM clock pins are taken off ``clk`` before the tree is built, so that the tree builder balances
registers only. After the register trees of ``clk`` and ``pclk``, a buffer at the ``clk`` port drives
the eight SRAM clock pins through a tree of their own, whose leaves each drive the two pins of one
SRAM. The stage then measures how far the SRAM branch leads the mean register arrival at the slow
corner and puts buffers between the port and the register tree until the SRAM clock lead reaches 0.8 ns, less
30 ps:

::

    clock tree: registers at 1.171 ns, SRAMs at 0.611 ns, lead 0.560 ns
    clock tree: registers at 1.293 ns, SRAMs at 0.593 ns, lead 0.701 ns
    clock tree: registers at 1.414 ns, SRAMs at 0.593 ns, lead 0.822 ns
    clock tree: 2 delay buffers ahead of the register tree, SRAM lead 0.822 ns against 0.800 ns planned

Insertion delay at the end, from ``scripts/report_clocks.tcl`` on the extracted final layout, in ns:

======================  =====  ====================  ====================
Sinks                   Count  Slow: min, mean, max  Fast: min, mean, max
======================  =====  ====================  ====================
``clk`` registers       1,954  1.221, 1.277, 1.334   0.526, 0.550, 0.569
``clk`` clock gates     29     0.821, 0.947, 0.982   0.352, 0.406, 0.421
``clk`` SRAM pins       8      0.486, 0.487, 0.489   0.227, 0.228, 0.229
SRAM lead               8      0.790                 0.323
``pclk`` registers      70     0.481, 0.487, 0.499   0.202, 0.206, 0.215
======================  =====  ====================  ====================

The registers of ``clk`` spread over 113 ps at the slow corner. No net of a clock tree drives more than
8 pins. The worst clock-pin slew at the slow corner is 88 ps at the registers and 38 ps at the SRAMs.

SRAM input hold (R7)
--------------------

Worst hold slack over the 208 timed SRAM inputs, from ``scripts/report_sram_hold.tcl``. The shift
mode gave the same figures as the functional mode at both stages. The ideal-clock row is the
placement's own report, in which the SRAMs and their registers share one clock edge.

=======================================  ==========  ==========  =======
Stage                                    Slow (ns)   Fast (ns)   Failing
=======================================  ==========  ==========  =======
Placement, ideal clocks                  -0.173      not run     12
After the tree, before hold repair       +0.601      +0.209      0
Routed and extracted                     +0.439      +0.169      0
=======================================  ==========  ==========  =======

The SRAM clock lead alone closes R7, so no delay cell went into an SRAM input path. Hold repair with a margin of
0.1 ns at both corners, with ``scan_en`` freed so that shift paths are repaired too, added 34
buffers, all on input port paths (``in_data`` into ``input_word``, ``paddr`` and ``pwdata`` into the
APB hold register), whose minimum input delay is 0 at the mean clock arrival. The SRAM read path gains
the SRAM clock lead:

::

    u_history.u_sram*.u_macro/B_DOUT -> u_history.capture[23]   setup slack 1.82 ns (slow)

Routing
-------

Global routing on Metal2 to Metal5, with capacity cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, started with 1,138 tracks of overflow. After six rounds one Metal2 edge at (965, 641) um kept
one track over its cut capacity, with free tracks left (GRT-9010), and no edge was over its real
capacity. A cut of 0.6 on Metal2 and 100 rounds were each tried on a copy and left the same edge.
Usage is 17% and the fullest gcell is at 92%. Detailed routing with eight threads started with 271
violations and reached none in three iterations. The router cured 39 antenna violations with 42
jumpers, and ``check_antennas`` then found none. One antenna diode came from the repair on the global
routes. The router's checker found no violation after fill.

No signal wire is on TopMetal1 or TopMetal2. The wire is 1,364,213 um long (Metal2 341,257, Metal3
447,428, Metal4 343,586, Metal5 231,941) with 252,359 vias.

Timing after routing
--------------------

The flow's own figures come from ``flow/final_timing.tcl`` on the extracted wires (one set of
nominal extraction rules for both corners). Sign-off's come from
``signoff run signoff/dpd.toml --only slack,electrical,clocks --out build/signoff_be2``, which
extracts each corner itself. Times in ns. TNS was 0 in every row.

=====  ======  ==========  ===========  ==========  ===========
Mode   Corner  Flow setup  Flow hold    Sign-off    Sign-off
                                        setup       hold
=====  ======  ==========  ===========  ==========  ===========
func   slow    +0.732      +0.277       +0.733      +0.279
func   typ     not run     not run      +2.129      +0.142
func   fast    +2.363      +0.079       +2.383      +0.064
shift  slow    +24.076     +0.277       +23.888     +0.279
shift  fast    +27.540     +0.079       +27.567     +0.064
=====  ======  ==========  ===========  ==========  ===========

The group ``iir_loop`` has +1.073 ns at the slow corner in the flow and +1.046 ns in sign-off. The
flow's worst setup path ends at ``u_iir2.input_term[24]``, and its worst hold path at
``u_history.tap_even[43]/SCD`` at the fast corner. Sign-off's run printed:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.695 setup_slack_ns=0.73303 hold_slack_ns=0.064097

It gave a mean ``clk`` arrival of 1.349 ns at the slow corner, 103 ps of clock skew, 42 ps between
the port registers and the mean, and 57 ps of clock slew at the typical corner. A second run,
``--only placement,macros,grid,routing,antenna --out build/signoff_be_layout``, passed all five
checks, with 438,630 um2 of cells and 1,364,200 um of wire. A third,
``--only drc,lvs --out build/signoff_be_decks``, passed both on ``build/flow/final.gds`` (the kit's
DRC deck with its extra rules in 30 min, LVS in 15 min), with the SRAMs as the kit's black boxes and
density not checked.

Area and stage times
--------------------

Cell area without fill grew from 432,607 um2 at placement to 438,635 um2 (22.5% of the core, 53.5%
with the SRAMs). Of the 35,276 cells, 390 belong to the clock trees and 145 buffer the ports. 74,165
filler cells of ``sg13g2_fill_1`` to ``_8`` close the rows.

Wall time in seconds on a shared machine, four threads, and eight in both routing stages:

===================  =====
Stage                s
===================  =====
7_clock_tree         4.1
8_repair_timing      7.3
9_global_route       4.8
10_detail_route      5.4
11_fill              2.1
12_eco               4.4
final                3.0
===================  =====

What was not run
----------------

The ECO stage found no miss against its margins (20 ps setup, 50 ps hold) and changed nothing. Its
repair branch was tried once on a copy of an earlier build with a hold margin of 0.15 ns, where it
added 300 hold buffers for 76 ends, routed 652 nets again with no router violation and met the
margin. The hand-off Liberty and SPEF rest on the flow's nominal extraction, and the Liberty models
the functional mode only. No whole sign-off was run, so power, drop, equivalence and the function
checks have not seen this layout.
