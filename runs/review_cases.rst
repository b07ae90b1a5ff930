Runs B1, K1, L3, S4 and S5, the second review's cases
=====================================================

A second review of the plan gave three cases (*Goldeneye-DPD design review*, section *Second
review*). Each got a directed test, which was run on the design as it stood at commit 497708e (the
baseline) and then on the mended design. Two cases held and changed the RTL, so the layout was
rebuilt (run L3) and signed off again (run S4).

Bench run B1
------------

The testbench was brought to the new ``dac_valid`` rule and gained the case ``echo_tail`` and the
run ``reset_races`` (commit c4b35ce). It was built with Verilator and run on the baseline RTL and on
the RTL of commit 8e1fecd.

==============================================  ============  ==========================================
run                                             mended RTL    baseline RTL, first failure
==============================================  ============  ==========================================
``workload,case=workload``                      pass          pass
``stream,case=identity``                        pass          line 565: valid 0, expected 1 (in a gap)
``stream,case=typical``                         pass          line 92: valid 0, expected 1
``stream,case=extreme``                         pass          line 303: valid 0, expected 1
``stream,case=floor_residue,echo_tail``         pass          line 600: valid 0, expected 1
``stream,case=commit_odd,commit_even,...``      pass          no candidate commit word matches
``registers``                                   pass          edge 4885: valid 0 in a gap
``core_reset``                                  pass          pass
``apb_reset``                                   pass          edge 95: valid 0 in a gap
``r5``                                          pass          pass
``r6``                                          pass          pass
``reset_races``                                 pass          pass
==============================================  ============  ==========================================

Every baseline failure is the old ``dac_valid`` rule, which case 1 of the review describes. The
twelve runs take 2.5 s together.

``reset_races`` passes on the baseline. It replays case 2 exactly (write X waiting with its request
up, ``rst_n`` low from T to T + 24 ns, ``pclk`` rising at T + 5 ns) and sweeps pulses of 5, 24, 30 and
100 ns over X's handshake at 87 points each. In the replay X and Y end with ``pslverr`` (``pready``
at T + 5 and T + 65 ns), Y is not performed, and read Z is served normally at T + 185 ns. No stale
acknowledge appeared at any point, because the slave's view of the core reset asserts at once and
drops the request at once. Case 3 cannot show at the ports in a zero-delay simulation, since the
slave sees the reset in the same time step as the response register is cleared.

With the response register made reset-free alone (commit 56557f8), ``reset_races`` failed:

::

    [ 367794.3 ns] FAIL prdata 000001d4 with pslverr at 310
    BENCH FAIL: 156 checks failed in test reset_races

A read that the reset cut ended with ``pslverr`` but with the held value on ``prdata``, against the
interface's rule that ``prdata`` is zero with an error. The slave had zeroed ``prdata`` through the
cleared response, not through its own error decision. Commit 8e1fecd forces ``prdata`` to zero with
the flop that drives ``pslverr``, and the run then passed: of 473 reads cut by a pulse swept in
0.5 ns steps, none ended with an error and data.

The three new deliberate faults each fail their run (``valid_follows_input``,
``error_after_core_reset``, ``cut_read_zeroed``, see *Goldeneye-DPD testbench*).

Crossing check K1
-----------------

``make crossing`` (commit 4ca1251) runs the RTL in the simulator, sweeps 5 ns and 30 ns pulses of
``rst_n`` over a read and of ``presetn`` over a write in 0.25 ns steps (680 points each), and fails
when the hold or the response register changes while its request or acknowledge can be seen on
either side.

==============  =============================================================================
RTL             result
==============  =============================================================================
baseline        ``CROSSING FAIL: 974 failed checks``: ``core_rdata`` 777 and ``core_tag`` 197
                changes while the acknowledge was up, for falls of ``rst_n`` from +37.9 to
                +159.9 ns after the access edge
commit 8e1fecd  ``CROSSING PASS``: no change inside a window; the closest change after the
                response window closed came 38.3 ns later
==============  =============================================================================

A copy with a reset added to the hold register failed on the request side (2,079 changes under
``presetn``), so both halves of the check were seen to fail.

Layout run L3
-------------

``make views final gds`` at commit 19c74e9 rebuilt the layout from synthesis. The outline is the
frozen one.

==========================================  ============  ============
figure                                      L1            L3
==========================================  ============  ============
synthesized cells (synthesis report)        31,528        31,574
utilisation at the floorplan                52.00%        52.01%
global-route overflow after the last round  1 track       0
detailed-route violations                   0             0
flow setup slack, ``func`` slow (ns)        +0.732        +1.033
flow hold slack, ``func`` fast (ns)         +0.079        +0.096
flow ``iir_loop``, slow (ns)                +1.073        +1.250
==========================================  ============  ============

The router's congestion report of L1 had stayed in the build folder after L3's global route, which
found nothing congested and wrote none. The global route stage now removes it first.

Sign-off run S4
---------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 19c74e9 (42 minutes, 37 of them in DRC with the
kit's extra rules) rebuilt nothing that L3 had built, ran the whole sign-off, and renewed
``runs/signoff.csv`` from this run, since the new layout moves the main figures by more than the 2%
that ``record`` allows. ``record`` was therefore not compared in this run.

::

    PASS  faults       12 of 12 items passed, 216 s
    PASS  drc          3 of 3 items passed, 2249 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=10 bench_samples_per_cycle=2 synth_cells=31570 die_area_um2=1.997e+06
    core_area_um2=1.9468e+06 cell_area_um2=4.427e+05 wire_length_um=1.3772e+06 power_mw=58.281
    period_ns=8.695 setup_slack_ns=0.98754 hold_slack_ns=0.083884 ...
    SIGNOFF PASS dpd: 30 passed; not applicable: frozen, rebuilt, levels, record

=====================================  ================  ================
figure                                 S2 (layout L1)    S4 (layout L3)
=====================================  ================  ================
setup slack, ``func`` slow (ns)        +0.733            +0.988
hold slack, fast (ns)                  +0.064            +0.084
``iir_loop``, slow, own report (ns)    +1.073            +1.250
static IR drop, worst rail             0.04%             0.048% (0.58 mV)
power, workload, typical (mW)          58.1              58.3
cells placed and routed                35,276            35,640
coverage, lines and branches           99.5%, 99.4%      99.5%, 99.4%
mutants, all and control               29/30, 15/20      29/30, 15/20
=====================================  ================  ================

The six surviving mutants are the same as before (the first is now numbered 21, not 22). The
project's own checks passed on the same layout: floorplan and scan targets, scan shift through all
eight chains (and the crossed-chain copy failing as it must), four-state reset on the RTL and the
routed netlist, the crossing check, and latency 10 on the routed netlist under three coefficient
sets and the workload.

Run S5, from a fresh clone
--------------------------

``make signoff`` in a fresh clone at commit c03d227, with an empty ``HOME`` and an empty
``build/``, synthesized, laid out and signed off the block from scratch in 39 minutes. Its
``final.def`` was byte for byte that of run L3, and ``record`` compared its figures with the ones
that S4 wrote:

::

    PASS  faults       12 of 12 items passed, 97 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels
    CROSSING PASS
    netlist-latency: 0 of 4 runs failed
    iir_loop func   slow setup slack   1.250 ns
    signoff: sign-off exit 0, own checks exit 0

``make ci`` through ``.ci/run`` in another fresh clone at the same commit passed in 7 minutes.

What these runs do not cover: a gate-level simulation with delays of a reset that falls inside a
``pclk`` setup window, which is where case 3 would have shown at the ports.
