Runs T1, S23 to S28 and A1: release 1.5, memory self-test
==========================================================

Release 1.5 adds the memory self-test of *Goldeneye-DPD specification*,
section *Release 1.5: memory self-test*, as ``eco/mbist.patch`` after the
clamp status patch, and lays the block out anew at 8.695 ns in release 1.1's
slot (``FLOW_VARIANT=mbist``, ``make mbist``). Run T1, the SRAM's bit map, is
in ``sram_bitmap_T1.rst``. Every figure below comes from the development
build at commit 8a2c87e or later, whose layout is ``ac5f933f2aeb...``; the
later commits changed the testbench, the records and the documents, not the
layout.

RTL and synthesis
-----------------

The first synthesis of the patched RTL at 8.695 ns gave 32,144 cells and
2,152 registers, 581 cells and 126 registers more than release 1.1, and
390,257 um2 of cell area (+9,490 um2 before scan). The plan had estimated
1,200 cells and 190 registers. A lock-step run of release 1.1's RTL beside
the patched one, 98,726 clocks of random stream, sync strobes, 3,000 APB
transfers and resets with no test started, gave identical outputs, APB
responses and SRAM pins.

Layout
------

The floorplan, pins, pin order, TopMetal1 straps and outline are release
1.1's (the pins are copied from release 1.0's floorplan). Global placement
spreads the logic over every row (target density 0.38 against 0.62), so that
the free sites, and the decap cells put into them after the ECO stage, lie
between the cells they serve. Before global placement each BIST bank
register and each SRAM's fail register is fixed in the free site nearest the
mean of its SRAM's pins, and the rest of the self-test, the controller
included, is placed from its connections. All four SRAM clock pins of each
macro (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``, one net) are on
the early SRAM branch, and no BIST register is (``make bist-report``).

.. code-block:: text

   ok    utilisation: 52.09 % of the core by netlist cells and SRAMs (target 52.0 +- 1.0)
   ok    SRAM branch: 16 SRAM clock pins (A_CLK B_CLK A_BIST_CLK B_BIST_CLK), 0 of them off it
   ok    clocks: 56 BIST registers, 0 of them on the SRAM branch
   ok    scan: all 2152 flops scanned and chained

Placed timing, read before routing with ideal clocks: setup +0.437 ns,
``iir_loop`` +0.944 ns, and the BIST inputs' hold -0.42 ns at worst before
the SRAM branch's lead and repair. The banks lie within 74 um of their BIST
pins (up to 697 um without the fixing) and each SRAM's compare tree within
35 to 103 um of its capture registers (182 to 581 um without). The
controller and the failure logic that all four SRAMs feed sit in the central
channel at about (700, 920) um. After routing, the flow's own report at
maximum RC has setup +0.761 ns and ``iir_loop`` +0.968 ns, and all 432 timed
SRAM inputs, 216 of them BIST inputs, meet hold in both modes at both
corners (worst +0.125 ns).

The decap stage put 53,490 ``sg13g2_decap_8`` and 9,413 ``sg13g2_decap_4``
into the rows, 1,968.9 pF per rail against the 4,557 pF of *Power
integrity*, and 1,904 pF of it lies in the 75.6 um tile of the logic it
serves, against 1,011 pF in release 1.4 (``doc/dpd_mbist_decap_map.png``).
The shortfall is listed in ``signoff/pending``.

Run S23: whole sign-off, first pass
-----------------------------------

The first whole sign-off on the layout failed the crossing check: chain 2
ended in ``u_rst_clk.stage[0]``, so the synchroniser's first stage fed
``scan_out[2]``. The scan stitch's list of flip-flops that may not end a chain
had the pattern of those stages written so that list parsing dropped its
backslashes, and it matched nothing. Releases 1.0 to 1.4 were not hurt,
because none of their chains ends in such a flip-flop. With the pattern
braced the chain ends in ``u_iir2.state_even[9]``, and run S23 was started
again on the new layout. It passed 27 of 28 checks up to DRC (the kit's deck
with its extra rules, 2,605 s), LVS, static drop and routing (1,981 s), and
failed ``gatesim``: on the routed netlist the bench's run ``mbist_resets``
shifted the scan chains while its APB monitor watched ``pready``, which the
shift loads. The monitor now rests during the shift. S23 was stopped before
its faults, since the testbench had changed.

Run S24: function checks of the final patch
-------------------------------------------

``signoff run signoff/dpd_mbist.toml --only
lock,design,bench,coverage,mutants,gatesim,faults``: every check passed,
``gatesim`` 24 of 24 and ``faults`` 34 of 34 (release 1.1's 25 with the run
names of release 1.5, four self-test faults caught at the ports and five that
only the memory checker catches, each run through its command).

Run S25: record
---------------

``--only bench,size,placement,routing,power,slack,exceptions,constrained,sdc
--record`` wrote release 1.5's row of ``runs/signoff.csv``:

.. code-block:: text

   figures: bench_latency_cycles=10 bench_samples_per_cycle=2 bench_mbist_cycles=10245 synth_cells=32140
   ... cell_area_um2=4.612e+05 wire_length_um=1.7473e+06 power_mw=59.153 period_ns=8.695
   setup_slack_ns=0.90752 hold_slack_ns=0.10204 timed_endpoints=13866 exceptions=20 excepted_endpoints=5740

Run S26: release bars
---------------------

``signoff run signoff/dpd_mbist.toml --release --out
build/signoff_release_mbist`` on the development build (layout
``ac5f933f2aeb...``, commit ca38065), 64 minutes beside runs S24 and S25:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1856 s
   PASS  lvs          10 of 10 items passed, 1736 s
   PASS  routing      6 of 6 items passed, 2266 s
   PASS  faults       34 of 34 items passed, 1375 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dpd-mbist: 32 passed; not applicable: rebuilt, levels

Its DRC left out the kit's extra rules, as a release run of over 10,000
cells does (S23 ran them and passed). ``runs/timing_S26_mbist.rst`` holds its
worst paths and port margins and ``runs/manifest_S26_mbist.rst`` the views.

Own checks
----------

``make own-checks-mbist`` on the same build: the memory checker (13 of 13
runs, 51 planted memory faults and the starts at ``E`` and ``E + 1``),
floorplan and scan targets, the feed trial in four orientations, the same
slot as release 1.1 (and its self-test), the feed points, the BIST report,
scan shift through every chain and the swapped-chain fault, the four-state
reset with every BIST input known, the crossing check, the netlist latency of
10 at three coefficient sets and the workload, the proof of the final netlist
against the patched RTL (exit 0) with a changed gate failing it (exit 1), the
decap budget with its self-test, and the view check. The view check ran against S26's folder. Every step passed; the first
run of the view check had pointed at S23's folder, which holds no report
because S23 was stopped, and failed for that reason.

Before and after
----------------

======================================  ================================  ================================
figure                                  release 1.1 (S19)                 release 1.5
======================================  ================================  ================================
setup, slow (sign-off)                  +0.987 ns                         +0.908 ns (S25, S26)
hold, fast (sign-off)                   +0.084 ns                         +0.102 ns
``iir_loop``, slow (sign-off)           +1.230 ns                         +1.099 ns (S26)
``in_data`` hold, fast                  +0.119 ns                         +0.119 ns
``dac_sync`` setup, slow                +1.584 ns                         +1.895 ns
``dac_data`` setup, slow                +1.636 ns                         +2.060 ns
hold at the BIST inputs                 -- (tied off)                     216 pins met, worst +0.125 ns
                                                                          in the flow's report
cells synthesized                       31,563                            32,144
cell area in sign-off                   443,033 um2                       461,200 um2
utilisation at the floorplan            52.01%                            52.09%
static drop ``VDD`` / ``VSS``           0.58 / 0.45 mV                    0.90 / 0.53 mV
workload power                          58.30 mW (58.35 with decap)       59.15 mW
decap per rail                          0 (2,057.9 pF in release 1.4,     1,968.9 pF, 1,904 pF beside
                                        1,011 pF beside its logic)        its logic
DRC, LVS                                clean                             clean (S23, S26)
======================================  ================================  ================================

Run S27: release 1.5 from a fresh clone
---------------------------------------

One ``make signoff`` in a fresh clone at commit 96985f0, with an empty
``build/`` and ``HOME``, on 15 cores and 47 GB. It rebuilt all six layouts
in 13 minutes (12:30 to 12:43 UTC), then ran the six whole sign-offs side by
side, three at a time with ``-j 4`` each, longest first, and each
configuration's own checks after its run (``build/signoff_lanes.rst``):

::

   Sign-off runs side by side (3 at a time, -j 4 each), written by scripts/signoff_lanes.py at 96985f0

   =====================  ==========  ========  ========  =======  ====  ========================
   configuration          run         start     end       minutes  exit  verdict
   =====================  ==========  ========  ========  =======  ====  ========================
   dpd-mbist              signoff     12:43:01  15:12:26    149.4     0  SIGNOFF PASS dpd-mbist: 32 passed; not applicable: rebuilt, levels
   dpd125-decap           signoff     12:43:01  14:32:26    109.4     0  SIGNOFF PASS dpd125-decap: 32 passed; not applicable: rebuilt, levels
   dpd-decap              signoff     12:43:01  14:30:56    107.9     0  SIGNOFF PASS dpd-decap: 32 passed; not applicable: rebuilt, levels
   dpd-decap              own_checks  14:30:56  14:32:06      1.2     0  make own-checks-decap exit 0
   dpd                    signoff     14:31:06  15:28:26     57.3     0  SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels
   dpd125-decap           own_checks  14:32:26  14:36:26      4.0     0  make own-checks-decap125 exit 0
   dpd-eco                signoff     14:32:36  15:43:06     70.5     0  SIGNOFF PASS dpd-eco: 32 passed; not applicable: rebuilt, levels
   dpd-mbist              own_checks  15:12:26  15:26:26     14.0     0  make own-checks-mbist exit 0
   dpd125                 signoff     15:12:36  16:19:36     67.0     0  SIGNOFF PASS dpd125: 32 passed; not applicable: rebuilt, levels
   dpd                    own_checks  15:28:26  15:30:26      2.0     0  make own-checks exit 0
   dpd-eco                own_checks  15:43:06  15:47:26      4.3     0  make own-checks-eco exit 0
   dpd125                 own_checks  16:19:36  16:21:06      1.5     0  make own-checks-g125 exit 0
   =====================  ==========  ========  ========  =======  ====  ========================

   Wall time from the first sign-off run's start to the last check's end: 218.3 minutes.

``make signoff`` exited 0 after 230.6 minutes (12:30:39 to 16:21:16 UTC):
13 minutes of layout, then 218.3 minutes of sign-off and own checks. In
sequence the six sign-offs would have taken their summed 561.5 minutes, since
each ran with four threads; S19's five took 225 minutes with twelve. The
three lanes left cores idle while a lane's check ran on one thread (the load
stayed between 8 and 13 of 15).

Final DEFs (SHA-256, first 12 digits): release 1.0 613faf428de0, release 1.1
f58223c1a1f3, the grade 745ce37c27aa, release 1.1 with decap d050a453663e and
the grade with decap 6bb870810817, each byte-identical to S19's; release 1.5
ac5f933f2aeb, equal to the development build's, and every view of it
byte-equal to S26's (``manifest_S27_mbist.rst``). The sign-off figures of
``dpd-mbist`` equal S25's and S26's (setup +0.908 ns at slow, hold +0.102 ns
at fast, 59.15 mW, ``VDD`` drop 0.90 mV, 0 DRC markers).

``own-checks-mbist`` ran the memory checker (13 of 13 runs), the proof that
mutant 9 is equivalent from reset (k-induction 8 s, property-directed
reachability 10 s, both covers reached, the copy with the clamp lowered to 1
failing in 43 s), and every check listed under *Own checks* above; the
swapped-chain copy failed scan shift as it must.

An earlier attempt at the same run, in a session before this one, was cut
off when its machine was shut down; two configurations had passed
(``dpd125-decap``, ``dpd-decap``) and it left no other result.

Run S28: release bars of release 1.5
------------------------------------

``signoff run signoff/dpd_mbist.toml --release --out
build/signoff_release_S28 -j 3`` on S27's build (layout ``ac5f933f2aeb...``,
commit 96985f0), 125 minutes (15:16:00 to 17:20:55 UTC). It was started as
soon as S27's sign-off of ``dpd-mbist`` had passed, beside S27's last three
sign-off runs (15 threads on 15 cores in all), and not after the whole of
S27, so that the release could be recorded within the working session; its
inputs are files that S27's later runs and checks only read.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2515 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 942 s
   PASS  routing      6 of 6 items passed, 3484 s
   PASS  faults       34 of 34 items passed, 3250 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=32140 ... power_mw=59.153 period_ns=8.695
   ... setup_slack_ns=0.90752 hold_slack_ns=0.10204 timed_endpoints=13866 exceptions=20 excepted_endpoints=5740
   SIGNOFF PASS dpd-mbist: 32 passed; not applicable: rebuilt, levels

Its report has ``release`` true and nothing left out or open, and its
figures equal S25's record. S27's own run of ``dpd-mbist`` ran DRC with the
kit's extra rules and passed. Mutant survivors are those of S24 (28 of 30,
18 of 20).

Run A1: mutant 9
----------------

The mutant run's equivalence proof starts from all-zero registers, and
mutant 9, the hold gate on ``u_sram3``'s functional read enable, survives
it. ``make mbist-mutant9-proof`` (``tests/proofs/mutant9``) proves it
equivalent from reset on the whole patched design with free inputs after
one reset step, the delay bounds 8 to 1,000 as proved helper invariants:
k-induction and property-directed reachability both pass in about a minute,
the covers reach a hold and a tap-3 read, and a copy with the delay clamp
lowered to 1 fails, as it must. It is part of CI and of
``own-checks-mbist`` from commit 96985f0.

CI
--

Run B6 tried the memory checker in CI, started in the background beside the
other steps: on a clean clone, with three sign-off runs of S27 beside it,
CI passed in 23.4 minutes, over the 20 allowed, and the change was not
taken; the memory checker stays out of CI for time. Run B7, ``.ci/run`` on a clean clone
at commit 498d833 (the content of 96985f0 for everything that CI reads) with
an empty ``HOME``, passed in 17.2 minutes (1,032 s), with S27's last
sign-off run and S28 beside it (seven threads); it includes the mutant 9
proof. Run B8, the same at commit f9f0a71 (records and README added) on an
otherwise idle machine, passed in 19.1 minutes (1,146 s), within the 20
allowed but with less than a minute to spare; the two runs' difference is
not explained; the commits between them changed only records and the
README.

What was not run
----------------

No dynamic drop analysis was run.
