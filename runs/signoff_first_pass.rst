Sign-off run S1, first whole sign-off of the routed block
=========================================================

Command ``signoff run signoff/dpd.toml -j 12 --record`` at commit 3929829, with the supply feed points
that commit 6856a16 added to the configuration, on the layout of run L1 rebuilt from that commit (four FIR taps, 31,528 synthesized cells). Both modes were timed at the slow,
typical and fast corners. The run took 32 minutes, 30 of them in DRC with the kit's extra rules.

Verdict and failures
--------------------

The run ended ``SIGNOFF FAIL``: 27 checks passed, three failed, and four had nothing to judge.

::

    FAIL  structure    5 of 6 items passed, 32 s
            fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": pwdata[12], ...
    FAIL  crossings    3 of 4 items passed, 96 s
            fail unlisted/func: 1297 crossings with no [[crossing]] entry: u_apb.apb_addr[9] (pclk) to
            u_regs.tap_shadow[3].u_gate.u_cell.GATE (clk), u_apb.apb_req (pclk) to u_regs.u_req_sync.stage1 (clk), ...
    FAIL  gatesim      20 of 22 items passed, 243 s
            fail synth/test=workload,case=workload: fails from seed2, ones: ... FAIL throughput 1.995 samples per cycle
            fail final/test=workload,case=workload: fails from seed2, ones: ... FAIL throughput 1.995 samples per cycle

Diagnosis and fixes:

* ``structure``: no register is wider than 12 bits and ``COMMIT`` takes any write, so ``pwdata[31:12]``
  are never read. They are now listed under ``[[allow]]`` with that reason.
* ``crossings``: the configuration named only the resets. The request and acknowledge synchronisers and
  the two qualified registers of the APB handshake (the slave's hold register and the core's response
  register) are now listed. A run of ``--only crossings,structure,bench`` then passed all three.
* ``gatesim``: the testbench counted ``dac_valid`` over a window that reached 12 edges past the last
  logged output. Its log array is not initialised, and random or all-ones starts fill it, so the count
  took those slots as valid words. The count now covers exactly the edges at which the stream's own
  outputs appear. This was a testbench fault; the design's throughput is 2 samples a cycle.

Figures
-------

::

    figures: bench_latency_cycles=10 bench_samples_per_cycle=2 synth_cells=31524 die_area_um2=1.997e+06
    core_area_um2=1.9468e+06 cell_area_um2=4.3863e+05 wire_length_um=1.3642e+06 power_mw=58.054
    period_ns=8.695 setup_slack_ns=0.73303 hold_slack_ns=0.064097

=============================  ==========================================
check                          result
=============================  ==========================================
slack, both modes, 3 corners   setup +0.733 ns (func, slow), hold +0.064 ns (fast)
clocks, electrical             pass; 103 ps skew, 42 ps from port registers to the mean
ir                             pass; 0.04% worst drop on ``VDD``, fed at 176 points per net
power                          58.1 mW on the workload
drc, lvs                       pass; SRAMs are black boxes, density not checked
coverage, mutants              99.5% of lines; 29 of 30 and 15 of 20 mutants caught
rtl                            pass; 674 of 7,387 compare points rest on 20,000 random cycles
faults                         all nine bench faults caught
=============================  ==========================================

Not checked by this run: the density rules (no metal fill is drawn), the inside of the SRAMs, and the
scan modes beyond shift timing. The project's own checks ran separately: scan shift, four-state
reset and netlist latency passed on the final netlist (runs C1, X1 and N1).
