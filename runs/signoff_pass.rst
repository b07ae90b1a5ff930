Sign-off run S2, whole sign-off after the first-pass fixes
==========================================================

Command ``make signoff`` at commit 6856a16, which rebuilt nothing (every stage's inputs were
unchanged since run L1, and the rebuilt ``final.def`` was identical to the one that run S1 read),
then ran ``signoff run signoff/dpd.toml -j 12`` and the project's own checks. The sign-off took 32
minutes, 30 of them in DRC with the kit's extra rules. ``record`` compared this run's figures with
``runs/signoff.csv``, which run S1 wrote.

Verdict
-------

::

    PASS  structure    7 of 7 items passed, 36 s
            note: unread inputs that are listed: 20
    PASS  crossings    7 of 7 items passed, 112 s
    PASS  gatesim      22 of 22 items passed, 207 s
    PASS  slack        39 of 39 items passed, 131 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  lvs          10 of 10 items passed, 660 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1786 s
            note: density was not checked
    PASS  faults       9 of 9 items passed, 106 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=10 bench_samples_per_cycle=2 synth_cells=31524 die_area_um2=1.997e+06
    core_area_um2=1.9468e+06 cell_area_um2=4.3863e+05 wire_length_um=1.3642e+06 power_mw=58.054
    period_ns=8.695 setup_slack_ns=0.73303 hold_slack_ns=0.064097
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels

The three checks that failed in run S1 (``structure``, ``crossings``, ``gatesim``) passed after the
fixes that the record of run S1 describes; every other figure is unchanged from S1.

Own checks
----------

``make own-checks`` then passed on the same layout:

::

    ok    utilisation: 51.48 % of the core by netlist cells and SRAMs (target 52.0 +- 1.0), 53.18 % with 32922 um2 placement added
    ok    scan: all 2024 flops scanned and chained
    scan chains: 2024 of 2024 scan flops on whole chains, 0 problems
    SCAN PASS
    XPROP PASS
    netlist-latency: 0 of 4 runs failed
    iir_loop func   slow setup slack   1.073 ns

The scan shift run on a copy with two chains crossed failed as it must (``SCAN FAIL: 9 checks
failed``), which the rule ``scan-shift-fault`` requires.

What this run does not cover: the density rules (no metal fill is drawn), the inside of the SRAMs,
capture-mode test patterns, and the hand-off Liberty and SPEF, which come from the flow's nominal
extraction and are not compared with sign-off's.

Run S3, from a fresh clone
--------------------------

``make signoff`` in a fresh clone of the repository at commit 403571d, with an empty ``HOME`` and an
empty ``build/``, synthesized, laid out and signed off the block from scratch in 40 minutes. Its
``final.def`` and its supply feed points were byte for byte those of runs L1 and S2, and it ended:

::

    PASS  drc          3 of 3 items passed, 1940 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels
    netlist-latency: 0 of 4 runs failed
    iir_loop func   slow setup slack   1.073 ns
    signoff: sign-off exit 0, own checks exit 0
