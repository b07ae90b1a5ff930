Layout run L2, the layout checks on bad inputs
==============================================

Each check that the clock-tree, report and GDS scripts make was run once on a bad input, and each
stopped with exit code 1. The bad inputs were made by throwaway scripts in ``build/flow/bad`` and
``/tmp``, and none of them is kept in the repository.

========================================  ===================================  ====
Bad input                                 Check                                Exit
========================================  ===================================  ====
Placed design without a clock tree        ``scripts/report_clocks.tcl``        1
SRAM clock pins taken off their net       ``scripts/report_sram_hold.tcl``     1
GDS merge without the SRAM layout         ``flow/gds_merge.py``                1
Clock tree with no register delay buffer  ``flow/clock_tree.tcl``              1
========================================  ===================================  ====

Clock tree fanout
-----------------

``scripts/report_clocks.tcl`` follows each clock from its port through buffers, inverters and clock
gates and fails on a net with more than 8 loads. Run on ``6_detail_place``, which has no tree, it
printed:

::

    Widest clock net: 1495 loads (clk)
    Error: report_clocks.tcl, 144 report_clocks: clk drives 1495 clock loads, over 8

Unclocked SRAMs
---------------

A copy of ``7_clock_tree.odb`` had ``A_CLK`` and ``B_CLK`` of every SRAM disconnected. No SRAM input
was timed then, and the hold report refused to print an empty table:

::

    Error: report_sram_hold.tcl, 51 report_sram_hold: no SRAM input is timed

Missing cell layout
-------------------

``flow/gds_merge.py`` was given the final DEF and the standard-cell GDS without the SRAM's:

::

    gds_merge: no layout for 1 cells: RM_IHPSG13_2P_512x32_c2_bm_bist

SRAM clock lead
---------------

A copy of the flow with ``register_delay_limit`` set to 0 ran the clock-tree stage on
``6_detail_place.odb``. With no buffer ahead of the register tree the SRAM branch led by 0.56 ns, and
the stage stopped before it saved anything:

::

    clock tree: 0 delay buffers ahead of the register tree, SRAM lead 0.561 ns against 0.800 ns planned
    Error: clock_tree.tcl, 100 clock tree: the SRAM branch leads by only 0.561 ns
