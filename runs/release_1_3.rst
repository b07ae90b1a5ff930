Runs S16 to S18: release 1.3
============================

Release 1.3 is built from commit c1f79c3. It changes no RTL (the
``rtl/`` folder and the RTL parts of ``eco/status.patch`` are those of
release 1.1) and no layout. It makes the testbench hold at any ``clk`` period
from 7.5 to 10 ns, adds bench cases for the two ``STATUS`` outcomes that had
none, writes the hand-off parasitics with the technology LEF's via resistance
(run V1), and proves release 1.1's ECO netlist against the patched RTL in one
job (runs Q1 and Q2). A review of the change is rows R25 to R33 of
*Goldeneye-DPD design review*.

The testbench at any period
---------------------------

*Goldeneye-DPD testbench*, section *Clock period and stimulus timing*, says
how each time is placed, and section *Sample window guard* what the guard
watches. Runs of the whole bench on the RTL, each run a separate simulation:

=====  ==========================================  ===================================  ========================
run    what, where                                 periods (ns)                         result
=====  ==========================================  ===================================  ========================
B1     ``make bench-periods``, both testbenches,   7.5, 8.0, 8.695, 10 and 19 more      all pass: 48 of 48 per
       before the review (commit 0c95ce3's bench)  between 7.55 and 9.99                testbench at the four,
                                                                                        228 of 228 at the rest
B2     the review's sweep of B1's testbenches      7.5 to 10 in 0.01 ns steps           ``core_reset`` fails at
                                                   (``core_reset``), and 32 more        7.80 and 9.03 ns (R25),
                                                   periods (all runs)                   the patched one also at
                                                                                        8.54, 8.56, 8.59 (R26)
B3     ``make bench-periods`` after the review's   7.5, 7.8, 8.0, 8.54, 8.56, 8.59,     108 of 108 per
       fixes (commit 59c3411's testbenches)        8.695, 9.03, 10                      testbench
B4     dense sweep of B3's testbenches             ``core_reset`` 7.5 to 10 in 0.01     251 of 251 per
                                                   ns; ``apb_reset``, ``r6``,           testbench; 51 of 51 for
                                                   ``reset_races`` in 0.05 ns           each run
B5     CI from a clean clone at commit 2f2187d     7.5, 7.8, 8.0, 8.54, 8.56, 8.695,    96 of 96 per testbench;
       (``.ci/run``, empty ``HOME``, 11.5 min)     9.03, 10                             CI passed
=====  ==========================================  ===================================  ========================

The guard's own check, ``make bench-guard-check``, moves the late ``rst_n``
release 0.2 ns ahead of a ``clk`` edge in a copy of each testbench and
passes only if ``core_reset`` fails with the guard's message at every
period of ``BENCH_PERIODS``; it passed in B3 and B5 (4 of 4 runs failing as
they must, on each testbench). The old release 1.2 offsets planted in the new
testbench make the guard report ``rst_n changed at 7083.600 ns, -0.400 ns
from clk edge 886`` at 8.0 ns, the miss of runs S13 to S15.

Two faults were found while the testbench was changed, before the review:
under sign-off the patched stream runs read their cases from the
repository's root, where the clamp flags of release 1.1 are not, so their
``STATUS`` checks against the flags had never run in sign-off (the testbench
now reads its cases beside itself and fails a stream case without flags; the
typical case at 8.695 ns now reports 171 ``STATUS`` reads against its flags);
and a mutant of the core's read-data register survived at 8.0 ns, where
``clk`` and ``pclk`` lock five periods to two (the patched testbench now runs
``pclk`` at 19.92 ns).

The two STATUS cases
--------------------

Written from *Goldeneye-DPD interface* (sections *Clamp status*, *Where
requests meet*, *Resets and the APB handshake*) by an engineer who did not
write the status logic, inside the existing runs (sign-off allows twelve):

==========================================  ==============  ======================================  ==========================
outcome                                     run             fault that it catches                   fault caught at
==========================================  ==============  ======================================  ==========================
``STATUS`` read or clear during a commit    ``r6``          ``status_commit_not_waited``: a commit  7.5 to 10 ns (nine
                                                            cut by ``presetn`` frees the core       periods); sign-off S16 at
                                                            before its last unit has loaded         8.695 and 8.0 ns
``STATUS`` clear held through ``presetn``   ``apb_reset``   ``status_same_tag_skipped``: a clear    likewise (``r6`` fails
pulses                                                      is skipped when its tag repeats the     too)
                                                            last one taken
==========================================  ==============  ======================================  ==========================

Neither case fails on release 1.1's RTL, so no ECO is needed. Both faults
change ``dpd_regs``, and neither is caught by the testbench without the new
cases (all twelve runs of the old patched testbench pass with either at 8.695 ns).

Run S16, from a fresh clone
---------------------------

``make signoff`` in a fresh clone at c1f79c3, with an empty ``build/``
and ``HOME``, 122 minutes. It rebuilt release 1.0, the release 1.1
ECO and the grade, started the one-job proof of the ECO netlist in the
background, and ran the three sign-offs and the own checks:

.. code-block:: text

   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpd-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dpd125: 32 passed; not applicable: rebuilt, levels
   signoff: release 1.0 sign-off exit 0, own checks exit 0
   signoff: release 1.1 sign-off exit 0, own checks exit 0
   signoff: release 1.2 sign-off exit 0, own checks exit 0

(the last line's "release 1.2" is the 125 MHz grade's configuration, which
``make signoff`` still names by the release that introduced it). Each
``record`` check compared its 17 figures with ``runs/signoff.csv``, renewed
at c1f79c3 by ``signoff run ... --only bench,power --record`` on the three
configurations.

The final DEFs are byte-identical to run S14's: ``613faf428de0...`` (release 1.0), ``f58223c1a1f3...`` (release 1.1) and ``745ce37c27aa...`` (the grade).

Figures of the function checks, at the period that sign-off runs each
configuration at:

================================  ======================  ======================  ======================
figure                            release 1.0, 8.695 ns   release 1.1, 8.695 ns   grade, 8.0 ns
================================  ======================  ======================  ======================
bench runs                        16 of 16                16 of 16                16 of 16
gate-level runs (two netlists)    24 of 24                24 of 24                24 of 24
lines covered                     99.53%                  99.54%                  99.54%
branches covered                  99.36%                  99.38%                  99.38%
mutants caught, all               29 of 30                29 of 30                29 of 30
mutants caught, control           15 of 20                15 of 20                15 of 20
faults caught by their run        12 of 12                25 of 25                25 of 25
latency (cycles)                  10                      10                      10
setup slack, slow (ns)            +0.988                  +0.987                  +0.821
hold slack, fast (ns)             +0.084                  +0.084                  +0.069
power, workload (mW)              58.28                   58.30                   62.85
================================  ======================  ======================  ======================

The survivors are those of release 1.0 (*Goldeneye-DPD testbench*, section
*Surviving mutants*). Coverage counts are 422 of 424 lines and 155 of 156
branches (release 1.0) and 436 of 438 and 161 of 162 (the patched RTL),
the branch left being the register decode's unreachable default; release
1.1 measured the same counts.

Own checks of S16 (each configuration's list in ``make signoff``):

====================================  ==============================================================
check                                 result in S16
====================================  ==============================================================
floorplan and scan targets            passed (release 1.0 and the grade; the ECO moves no cell)
scan shift, final netlists            passed on all three; each copy with two chains' inputs
                                      swapped fails, as it must
four-state reset, crossing check      passed (``ID`` 1 on release 1.0, 2 and ``STATUS`` 0 on the
                                      patched RTL)
latency on the final netlists         10 cycles in every run (``stream`` with three sets and
                                      ``workload``), at 8.695 ns and, for the grade, 8.0 ns
equivalence, release 1.0              final netlist against the RTL, exit 0 in 18.8 s; changed
                                      gate exit 1 in 34.1 s
equivalence, release 1.1              one job against the patched RTL, exit 0 in 2,318.8 s (started
                                      before the first sign-off run); the same job on a changed
                                      ECO gate, exit 1 in 88.7 s; the two-step proof, exit 0 in
                                      14.5 s and 3.3 s, and its faults exit 1
equivalence, grade                    final netlist against the patched RTL, exit 0 in 15.1 s;
                                      changed gate exit 1 in 37.3 s
view check                            passed on all three, tolerance unchanged: fast ``in_data``
                                      hold 0.042 of 0.097 ns (releases 1.0 and 1.1) and 0.040 of
                                      0.102 ns (grade); largest share 54% (slow ``dac_sync`` hold
                                      of releases 1.0 and 1.1); self-tests fail on their faults
grade: feed points, feed trial,       feed points equal ``signoff/dpd.power.toml``; the trial
same slot                             joined all four orientations at the signed-off rows; the
                                      same-slot check passed and its self-test fails on a moved pin
====================================  ==============================================================

Runs S17 and S18, the release bars
----------------------------------

On S16's build, each with its own ``--out``:

.. code-block:: text

   $ signoff run signoff/dpd125.toml --release -j 12 --out build/signoff_release_g125     (S17, 23.8 min)
   PASS  faults       25 of 25 items passed, 624 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd125: 32 passed; not applicable: rebuilt, levels

   $ signoff run signoff/dpd_eco.toml --release -j 12 --out build/signoff_release_eco     (S18, 21.4 min)
   PASS  faults       25 of 25 items passed, 487 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpd-eco: 32 passed; not applicable: rebuilt, levels

Both reports carry ``"release": true`` and nothing open; as sign-off does
for a release over 10,000 cells, their DRC left out the kit's extra rules,
which S16's DRC ran.

Views
-----

``runs/manifest_S16_release_1_0.rst``, ``manifest_S16_release_1_1.rst`` and
``manifest_S16_grade.rst`` list the nine views of each configuration
(``scripts/manifest.py``). Of each, the two SPEF files and the two timing
models differ from the earlier manifests (S8 and S11 for releases 1.0 and
1.1, S14 for the grade) because of run V1; the GDS, netlist and SDC files
are equal to them, and the abstracts equal to S14's build (release 1.0's
abstract has differed from manifest S8 since release 1.1 opened its pins,
run F2). *Goldeneye-DPD integration notes* say which views supersede which.

Not checked
-----------

- A timed (gate-delay) simulation of the testbench at other periods; the
  gate-level runs are sign-off's at 8.695 and 8.0 ns, without delays.
- The patched testbench runs ``pclk`` at 19.92 ns; at 7.5 ns the mutant that
  toggles a held read-data bit still survives (caught at 8.0, 8.695 and 10
  ns). Release 1.0's testbench keeps 20 ns and is signed off at 8.695 ns only.
- A ``STATUS`` access during a commit is reachable only through a commit cut
  by ``presetn``; whether a held clear was performed once or twice does not
  show at the ports.
- The timing models carry no derate; release 1.0's ECO stage still judges
  its own hold repair with the platform's via resistance (run V1).
- As before: the inside of the SRAMs, capture-mode patterns, density, a timed
  reset race, and sign-off's ``rtl`` check leaving 674 FIR product points to
  random cycles (the own proofs cover them with ``scan_en`` at 0).
