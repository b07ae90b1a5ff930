Runs S6 to S9: release 1.0
==========================

Release 1.0 is the block built from commit af42ac9. That commit holds the
limits with the outline goal (``die_area_um2`` at most 1,997,000 um2) and an
empty pending list, the proof of the final netlist in ``make signoff``, the
hand-off views at matching corners (run E1) and their check.

A first pass, runs S6 and S7 at commit 5bd4c77, passed in the same way. Its
GDS, however, carried the library and cell write dates and differed from an
identical rebuild in 1,494 bytes, so its SHA-256 could not be repeated.
Commit af42ac9 writes the GDS without dates and moves the views' working
constraints out of the views folder; nothing else changed. Runs S8 and S9
repeated S6 and S7 at that commit and are the release.

Run S8, from a fresh clone
--------------------------

``make signoff`` in a fresh clone at af42ac9, with an empty ``build/`` and an
empty ``HOME``, synthesized the block, laid it out, wrote every view and
signed it off in 36 minutes 56 seconds. Its ``final.def`` and its synthesized
netlist are byte for byte those of runs L3 and S6 (SHA-256
``613faf428de0...`` and ``df496fbd5588...``), and every view but the GDS is
byte for byte that of S6. Its GDS equals one rebuilt in another build folder
(SHA-256 ``5056d18ea555...``). Sign-off's last lines:

::

    PASS  drc          3 of 3 items passed, 1892 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 96 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels

The goal items read ``die_area_um2: 1.997e+06 (at most 1.997e+06)``,
``bench_latency_cycles: 10 (at most 18)`` and ``bench_samples_per_cycle: 2
(at least 2)``. ``record`` compared all 17 figures with ``runs/signoff.csv``
and found them equal.

The own checks that followed, in the same run:

::

    check_floorplan: passed
    scan-shift: build/flow/final.v listing exit 0, simulator exit 0, 1.1 s
    scan-shift: build/sim/scan/final_swapped/swapped.v listing exit 1, simulator exit 1, 1.0 s
    crossing: 0 changes inside a window, 0 failed transfers, 0 unfinished transfers
    netlist-latency: 0 of 4 runs failed
    equivalence-fault: the changed gate was found (exit 1)
    check_views: every check passed
    self-test: passed
    iir_loop func   slow setup slack   1.101 ns
    signoff: sign-off exit 0, own checks exit 0

The equivalence check of ``build/flow/final.v`` ended with exit 0 in 15.2 s,
and that of the copy with a changed gate with exit 1 in 36.8 s (S6: 22.9 s
and 39.2 s). It proved the final netlist (after the clock trees, timing
repair, routing and the ECO stage) equal to the RTL: verdict ``EQUIVALENT``,
all 1,405 compare points (67 outputs, 90 register inputs and 1,248 SRAM pins)
proved, with ``scan_en`` held at 0, the scan outputs taken off both sides,
registers matched freely, and glitches on clocks and resets not looked for.
This covers the 674 FIR points that sign-off's own rtl check leaves to random
cycles. The copy with one ``sg13g2_and2_1`` made an ``sg13g2_or2_1`` ended
``NOT-EQUIVALENT``.

The netlist latency runs gave 10 cycles under the typical, extreme and
floor-residue coefficient sets and the workload. The check of the views
compared the timing models with sign-off's port timing of the same corner
(sign-off minus model, against the tolerance):

==============================  ======================  ======================
figure                          slow, max RC (ns)       fast, min RC (ns)
==============================  ======================  ======================
``in_data`` setup               +0.016 (0.176)          -0.016 (0.088)
``dac_sync`` setup              +0.020 (0.177)          -0.004 (0.092)
``dac_data`` clock-to-output    +0.091 (0.271)          +0.061 (0.126)
==============================  ======================  ======================

Only ``in_data[4]``, ``in_data[7]`` and ``in_data[8]`` give an exact setup
comparison, because sign-off keeps the worst path of each register and the
other bits' registers have theirs from ``in_valid``. The hold comparisons of
``in_data`` and ``dac_sync`` use 70 to 90% of their tolerance, because
sign-off's derates all push hold the same way.

The worst path of each group and the margin at each interface are in
``timing_S8.rst`` (``make timing-record RUN=S8 COMMIT=af42ac9``); they are
the same as in S6. The views with their sizes and SHA-256 are in
``manifest_S8.rst`` (``make manifest``).

Run S9, the release bars
------------------------

``signoff run signoff/dpd.toml -j 12 --release --out build/signoff_release``
on the build of S8, with nothing on the pending list, took 12 minutes and gave
the same figures:

::

    PASS  drc          3 of 3 items passed, 583 s
    PASS  faults       12 of 12 items passed, 98 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels

Its ``report.json`` has ``release: true`` and no check left out.

Runs S6 and S7
--------------

S6 (``make signoff`` in a fresh clone at 5bd4c77) took 37 minutes 47 seconds
and gave ``SIGNOFF PASS`` with 31 checks and every own check passing, with
the same figures as S8. S7 (``--release`` on that build) passed in 14 minutes
with nothing open.

Study D1: density of the block's layers
---------------------------------------

The block carries no fill, so sign-off does not judge density. The kit's
density deck (``make density-report``, on the GDS of S6, whose shapes S8's
GDS repeats) gives each layer's density over the whole outline:

==========  =========  ==================
layer       density    kit's bounds
==========  =========  ==================
Activ       33.33%     35% to 55%
GatPoly     23.61%     at least 15%
Metal1      25.08%     35% to 60%
Metal2      16.39%     35% to 60%
Metal3      18.61%     35% to 60%
Metal4      17.97%     35% to 60%
Metal5       8.87%     35% to 60%
TopMetal1   10.53%     25% to 70%
TopMetal2    0.00%     25% to 70%
==========  =========  ==================

The deck also reports its windowed rules for Activ and Metal1 to Metal5 as
violated. Every layer but GatPoly is below the kit's minimum, so the chip's
fill step must fill them inside the outline.

Run F1: supply feed of a placed copy
------------------------------------

``make feed-trial`` read the abstract of S6 (the same file as S8's) into a
bare top (1,900 x 1,800 um), placed one copy in each allowed orientation, laid
TopMetal2 straps 4 um wide east to west, each net every 150 um, and joined
them to the copy with the power grid generator. Every orientation gave the signed-off feed rows, with 22 vias
on each row, through the abstract's TopMetal1 obstruction:

::

    feed: u_dpd at y 239.86 um, MX
    feed: VDD vias at 37.50 187.50 337.50 487.50 637.50 787.50 937.50 1087.50 um from the block's south edge, 22 a row
    feed: VSS vias at 112.50 262.50 412.50 562.50 712.50 862.50 1012.50 1162.50 um from the block's south edge, 22 a row
    feed: MX joined at the signed-off feed rows

R0 and MY at 159.34 um gave the same rows. With an MX copy at 230.52 um, off
the rule's phase, the rows fell at 28.16 and 103.16 um and the trial failed:

::

    feed: FAIL VSS expected rows 112.50 262.50 412.50 562.50 712.50 862.50 1012.50 1162.50 with 22 vias each
    feed-trial: MX failed, see build/flow/logs/feed_MX.log

The trial checks via placement only; it does not route signals or run DRC on
the top.

Not covered
-----------

The inside of the SRAMs (black boxes in DRC and LVS), capture-mode test
patterns, a timed simulation of a reset inside a ``pclk`` setup window, and
any check of the extraction rules against a field solver. The hand-off SPEF
carries the flow's own extraction scaled for its RC corner, not sign-off's
extraction, which differs by about 4% in total capacitance (run E1).
