Scan run S1, shift through every chain
======================================

Commands ``make scan-shift NETLIST=build/flow/6_detail_place.v`` and ``make scan-shift`` (the final
routed netlist ``build/flow/final.v``, with its clock trees), both from the layout run of the netlist
with ``FIR_TAPS`` = 4. The simulator ran ``tests/scan/scan_shift_tb.sv`` in four states from an
unknown start, with the kit's cell and SRAM models and without specify blocks. The testbench holds
``scan_en`` and ``test_mode`` high and both resets released, and runs ``clk`` and ``pclk`` at the
shift period of 40 ns.

The testbench finds each length by shifting. Zeros are shifted in until every ``scan_out`` becomes
known, then a single one is sent down each chain in turn and must come out of its own ``scan_out``,
once, after the same number of cycles. Each chain is then shifted with one clock stopped, which shows
the clock that moves it. Last, a walking pattern and a random one (seed 1), each 312 bits long (the
longest chain plus 32), go through all chains at once, and every output bit is compared with the bit
shifted in exactly one chain length earlier. ``scripts/scan_chains.py`` traces the same chains in the
netlist from ``scan_in`` to ``scan_out``, and the testbench requires its lengths, its clocks and its
count of scan flops to match what was shifted.

Results
-------

Both netlists gave the same chains, which also match the stitching report
(``build/flow/reports/scan_chains.rpt``).

=====  =====  ======  ======  =======  ======
Chain  Clock  Placed  Routed  Walking  Random
=====  =====  ======  ======  =======  ======
0      clk    279     279     pass     pass
1      clk    279     279     pass     pass
2      clk    279     279     pass     pass
3      clk    279     279     pass     pass
4      clk    279     279     pass     pass
5      clk    279     279     pass     pass
6      clk    280     280     pass     pass
7      pclk   70      70      pass     pass
=====  =====  ======  ======  =======  ======

::

    scan chains: 2024 of 2024 scan flops on whole chains, 0 problems
    scan: 2024 flops on 8 chains, 5315 shift cycles at 40 ns, 2024 scan flops listed
    SCAN PASS
    scan-shift: build/flow/final.v listing exit 0, simulator exit 0, 1.6 s

The 5,315 shift cycles (212.6 us of simulated time) took 1.3 s of wall time on the placed netlist and
1.6 s on the routed one, with four threads. The kit's models have no delays, and the routed netlist
has clock trees and clock gates, but every length agreed with the netlist, so no bit was lost to a
race between clock branches.

Swapped scan inputs
-------------------

``make scan-shift-fault`` copies the final netlist with ``tests/scan/swap_scan_inputs.py``, which
exchanges the scan-input nets of the first flops of chains 2 and 5, and runs the same check on the
copy. Both the listing and the simulation failed, and the rule passes only because they did:

::

    scan chains: FAIL scan_in[2] leads through 279 flops to scan_out[5]
    scan chains: FAIL scan_in[5] leads through 279 flops to scan_out[2]
    FAIL marker: one shifted into scan_in[2] came out of scan_out[5] after 279 cycles
    FAIL marker: one shifted into scan_in[5] came out of scan_out[2] after 279 cycles
    FAIL the chains hold 1466 flops, the netlist has 2024 scan flops
    SCAN FAIL: 9 checks failed
    scan-shift: build/sim/scan/final_swapped/swapped.v listing exit 1, simulator exit 1, 1.3 s
    scan-shift-fault: the shift check rejected the swapped scan inputs, as it must

Both swapped chains still have 279 flops, so a check of lengths alone would have passed them. The
marker sent into one chain at a time is what catches the crossing.

What was not checked
--------------------

The run is at zero delay, so setup and hold in mode ``shift`` are left to sign-off timing. Only
shifting was simulated: no capture cycle and no test patterns. The order of the flops inside a chain
was not compared with the stitching report, only the ends, lengths, clocks and flop count.
