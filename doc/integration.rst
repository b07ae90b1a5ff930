Goldeneye-DPD integration notes
===============================

``dpd`` is one channel's flux-line predistortion filter, hardened as one flat
block on IHP SG13G2. The chip places eight copies, one for each flux line.
These notes give what you need to place, power, clock and time a copy. The
function is in *Goldeneye-DPD specification* and the ports and registers in
*Goldeneye-DPD interface*.

Hand-off views
--------------

``make views`` builds every view from the repository into ``build/flow/views``.

=======================  ======================================================
view                     contents
=======================  ======================================================
``dpd.gds``              layout, with the kit's cells and the four SRAMs merged
``dpd.lef``              abstract: outline, pins, obstructions on Metal1 to
                         Metal5 and TopMetal1
``dpd.v``                final netlist, with scan chains and clock trees
``dpd.spef``             parasitics of the flow's nominal extraction
``dpd_slow.lib``,        timing models at the slow (1.08 V, 125 C) and fast
``dpd_fast.lib``         (1.32 V, -40 C) corners, each written on its own
``dpd_func.sdc``,        the block's constraints by mode
``dpd_shift.sdc``
=======================  ======================================================

Outline, pins and layers
------------------------

The outline is a rectangle 1.4 wide by 1 high, fixed at RTL freeze. Signal
pins are on Metal2 (north and south edges) and Metal3 (west and east edges),
grouped by edge as the interface's port table gives. Signals are routed on
Metal1 to Metal5. TopMetal1 carries the block's supply straps, which are its
supply pins, and TopMetal2 is left free for the chip.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. Its
TopMetal1 straps run north to south over the whole block, 4 um wide, with
``VDD`` and ``VSS`` alternating every 37.8 um (each net every 75.6 um).

The chip's TopMetal2 grid must cross the block east to west with straps of
each net at most every 150 um, and join them to every TopMetal1 strap of the
same net that they cross. The block's static IR drop is signed off with its
supply fed exactly at those crossings: ``VDD`` straps at 37.5 um plus a
multiple of 150 um from the block's south edge and ``VSS`` straps 75 um
above each. ``scripts/power_sources.py`` writes these feed points from the
final layout. The block's share of the drop is 3% on each rail; the chip's
grid adds its own drop on top.

Clocks and resets
-----------------

===========  =================================================================
port         what the chip must provide
===========  =================================================================
``clk``      115 MHz, divided from the DAC clock; the block's data ports are
             timed against it
``pclk``     50 MHz APB clock, asynchronous to ``clk``
``rst_n``    asynchronous, active low; released through a synchroniser inside
``presetn``  asynchronous, active low; released through a synchroniser inside
===========  =================================================================

The latency from ``in_data`` to ``dac_data`` is exactly 10 ``clk`` cycles for
every coefficient setting. The chip aligns flux pulses to drive pulses by
this number.

``dac_valid`` rises with the first valid word after ``rst_n`` and then stays
high until the next ``rst_n``, so the DAC path must take every word while it
is high. The words that follow a pulse are not idle: they carry the pulse's
exponential tails and echo corrections, up to 500 words after it. A DAC
front end that holds or zeroes its output while the sequencer's own valid is
low would lose them.

Port timing
-----------

The block's timing models carry the port budgets below, counted from the
mean clock arrival at the block's registers. Every input is taken as driven
by ``sg13g2_buf_4`` and every output as loaded by 20 fF.

============================  ============================================
ports                         budget in ``func``
============================  ============================================
``in_data``, ``in_valid``     3.9 ns input delay (4.8 ns left inside)
``dac_data``, ``dac_valid``   5.65 ns output delay (3.05 ns inside)
``dac_sync``                  5.65 ns input delay
APB                           8 ns input and output delay on ``pclk``
scan ports                    25% of the period, in both modes
============================  ============================================

Test
----

Every flip-flop is a scan flip-flop. ``scan_en`` high shifts, ``test_mode``
high bypasses the reset synchronisers. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``pclk``; each runs from ``scan_in[i]`` to ``scan_out[i]``.
Shift runs at 25 MHz on both clocks.
