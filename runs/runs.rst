Runs
====

One row per layout run that decided something. Slack is in ns, from sign-off where it was run,
at the worst corner (setup at slow, hold at fast). The DRC count is the detailed router's. Area is
that of the standard cells without fill, in um2.

===  ================================  =====  ==============  ======  =====  ======  ========  ===  =======
Run  Record                            Taps   Stage reached   WNS     TNS    Hold    Overflow  DRC  Area
===  ================================  =====  ==============  ======  =====  ======  ========  ===  =======
P1   ``placement_first_pass.rst``      2      legal place     +0.826  0      --      --        --   338,476
L1   ``route_first_pass.rst``          4      GDS             +0.733  0      +0.064  1         0    438,635
S1   ``signoff_first_pass.rst``        4      sign-off, FAIL  +0.733  0      +0.064  --        0    438,635
S2   ``signoff_pass.rst``              4      sign-off, PASS  +0.733  0      +0.064  --        0    438,635
S3   ``signoff_pass.rst``              4      sign-off, PASS  +0.733  0      +0.064  --        0    438,635
L3   ``review_cases.rst``              4      GDS             +1.033  0      +0.096  0         0    442,701
S4   ``review_cases.rst``              4      sign-off, PASS  +0.988  0      +0.084  --        0    442,701
S5   ``review_cases.rst``              4      sign-off, PASS  +0.988  0      +0.084  --        0    442,701
S6   ``release_1_0.rst``               4      sign-off, PASS  +0.988  0      +0.084  --        0    442,701
S7   ``release_1_0.rst``               4      ``--release``   +0.988  0      +0.084  --        0    442,701
S8   ``release_1_0.rst``               4      sign-off, PASS  +0.988  0      +0.084  --        0    442,701
S9   ``release_1_0.rst``               4      ``--release``   +0.988  0      +0.084  --        0    442,701
U1   ``eco_status.rst``                4      GDS (ECO)       +0.891  0      +0.094  --        0    443,033
S10  ``eco_status.rst``                4      sign-off, PASS  +0.987  0      +0.084  --        0    443,033
S11  ``eco_status.rst``                4      sign-off, PASS  +0.987  0      +0.084  --        0    443,033
S12  ``eco_status.rst``                4      ``--release``   +0.987  0      +0.084  --        0    443,033
G1   ``grade_125.rst``                 4      GDS (125 MHz)   +0.677  0      +0.077  0         0    --
G2   ``grade_125.rst``                 4      GDS (125 MHz)   +0.758  0      +0.077  0         0    446,647
S13  ``grade_125.rst``                 4      sign-off, FAIL  +0.821  0      +0.069  --        0    446,647
S14  ``grade_125.rst``                 4      sign-off, OPEN  +0.821  0      +0.069  --        0    446,647
S15  ``grade_125.rst``                 4      ``--release``   +0.821  0      +0.069  --        0    446,647
S16  ``release_1_3.rst``               4      sign-off, PASS  +0.821  0      +0.069  --        0    446,647
S17  ``release_1_3.rst``               4      ``--release``   +0.821  0      +0.069  --        0    446,647
S18  ``release_1_3.rst``               4      ``--release``   +0.987  0      +0.084  --        0    443,033
H1   ``decap_1_4.rst``                 4      DRC (decap)     --      --     --      --        0    443,033
J1   ``decap_1_4.rst``                 4      sign-off, part  +0.987  0      +0.084  --        0    443,033
J2   ``decap_1_4.rst``                 4      sign-off, part  +0.821  0      +0.069  --        0    446,647
S19  ``decap_1_4.rst``                 4      sign-off, PASS  +0.987  0      +0.084  --        0    443,033
S20  ``decap_1_4.rst``                 4      ``--release``   +0.987  0      +0.084  --        0    443,033
S21  ``decap_1_4.rst``                 4      stopped         --      --     --      --        --   446,647
S22  ``decap_1_4.rst``                 4      ``--release``   +0.821  0      +0.069  --        0    446,647
S23  ``release_1_5.rst``               4      sign-off, part  +0.908  0      +0.102  --        0    461,200
S25  ``release_1_5.rst``               4      sign-off, part  +0.908  0      +0.102  --        0    461,200
S26  ``release_1_5.rst``               4      ``--release``   +0.908  0      +0.102  --        0    461,200
S27  ``release_1_5.rst``               4      sign-off, PASS  +0.908  0      +0.102  --        0    461,200
S28  ``release_1_5.rst``               4      ``--release``   +0.908  0      +0.102  --        0    461,200
===  ================================  =====  ==============  ======  =====  ======  ========  ===  =======

P1 was timed with ideal clocks on placement estimates, and its area is that of the synthesized
netlist. L1's overflow is one track over the cut capacity of one Metal2 gcell edge, where free tracks
remained. Run P2 (``placement_floorplan_check.rst``) and run L2 (``route_checks.rst``) fed bad inputs to
the checks and have no row.

S1, S2 and S3 read the layout of L1, rebuilt bit-identically; their DRC column is the kit's deck.
S3 rebuilt everything from a fresh clone of the repository. L3 is the layout after the RTL changes
of the second review (findings R8 and R9); its slack figures are the flow's own, and S4 signed it
off. S5 rebuilt it bit-identically from a fresh clone and passed with ``record`` compared.
S6 rebuilt it again from a fresh clone at commit 5bd4c77, with the new limits, the views at
matching corners and the proof of the final netlist, and S7 ran sign-off's release bars on that
build. S8 and S9 repeated them at commit af42ac9, which writes the GDS without dates, and are
release 1.0.
U1 is the release 1.1 ECO on L3's database, with the flow's own slack; S10 signed it off with
its own configuration and recorded its figures. S11 rebuilt release 1.0 and the ECO from a fresh
clone at commit d5c505b and signed off both (release 1.0's figures as in S8), and S12 ran the
release bars on the ECO; they are release 1.1.
G1 and G2 are the 125 MHz grade's layouts from its own synthesis at 8.0 ns, with the flow's own
slack; G2 fixes the east port registers next to their pins. S13 signed off G2 at 8.0 ns: every
layout check passed, and the checks that run the testbench failed on one run of the locked
testbench at that period, which ``signoff/pending`` lists. S14 rebuilt release 1.0, the release 1.1
ECO and the grade from a fresh clone at commit 5e62c10 (``dpd`` and ``dpd-eco`` passed, ``dpd125``
open on the listed items), and S15 ran the release bars on the grade, which fail on those items.
S16 rebuilt all three from a fresh clone at the release 1.3 commit, with the period-independent
testbench and the views from the LEF's via resistance, and signed off all three (its row gives the
grade's figures; release 1.0's and 1.1's equal S8's and S11's). S17 and S18 ran the release bars on
the grade and on the ECO; they are release 1.3.
H1 placed decap cells as a stock fill step would on a copy of release 1.1's routed database, and
ran the router's checker and sign-off's DRC and routing checks on it, which found nothing. J1 and
J2 are partial sign-off runs of the two decap configurations on the development build. S19 rebuilt
all five configurations from a fresh clone at the release 1.4 commit and signed them off (its row
gives release 1.1 with decap; the grade with decap has J2's figures), and S20 ran the
release bars on release 1.1 with decap; they are release 1.4. S21, the release bars on the grade
with decap, was stopped before its end and has no result; S22 ran them again on the same build and
passed. S23 to S26 are release 1.5 on the development build: S23 the first whole sign-off, stopped
before its faults, S25 the record, and S26 the release bars. S27 rebuilt all six configurations from a fresh
clone at commit 96985f0 and signed them off side by side (its row gives release 1.5; the other
five layouts equal S19's), and S28 ran the release bars on release 1.5; they are release 1.5.

Runs without a layout:

========  ================================  ==========================================================
Run       Record                            Result
========  ================================  ==========================================================
R1 to R4  ``model_r1.rst`` to ``_r4.rst``   model runs of the review findings R1 to R4, all pass
Y1        ``synthesis_fir_taps.rst``        first cell count and ``FIR_TAPS`` 1 to 4; 4 taps chosen
C1        ``scan_shift.rst``                scan shift through all eight chains, and a crossed pair
X1        ``xprop_reset.rst``               four-state reset; found unknown scan outputs, then passed
N1        ``netlist_latency.rst``           bench on the routed netlist, latency 10 in every run
B1        ``review_cases.rst``              bench before and after the second review's fixes; found
                                            ``pslverr`` with data on ``prdata``, then passed
K1        ``review_cases.rst``              crossing check, fails before the fix (974 changes), passes
F1        ``release_1_0.rst``               chip-level supply feed of a placed copy in four
                                            orientations; fails off the rule's phase
F2        ``abstract_pins.rst``             the same trial on the abstract with pins and supply
                                            straps opened; 176 vias per net, as in F1
F3        ``grade_125.rst``                 the same trial on the 125 MHz grade's abstract; 176 vias
                                            per net at the signed-off rows in all four orientations
E1        ``rc_corners.rst``                extraction rules for the RC corners; the kit's derived
                                            maximum and minimum rules give 2.2 to 2.7 times the
                                            nominal capacitance and were not taken
Q1        ``eco_status.rst``                the ECO netlist against the patched RTL in one job: with
                                            both syntheses' hints, equivalent in 42 minutes (exit 0);
                                            with release 1.0's alone, no answer after 51 minutes; a
                                            changed gate fails it in 2 minutes (exit 1)
Q2        ``eco_status.rst``                the same job through make's background start and wait;
                                            equivalent in 40 minutes
B1        ``release_1_3.rst``               both testbenches on the RTL at 23 periods from 7.5 to 10 ns
                                            before the review; every run passed
B2        ``release_1_3.rst``               the review's sweeps of B1's testbenches; ``core_reset``
                                            failed at 7.80 and 9.03 ns, the patched one also at 8.54
                                            to 8.59 ns (R25, R26)
B3        ``release_1_3.rst``               the same at nine periods after the fixes; 108 of 108 runs
                                            on each testbench
B4        ``release_1_3.rst``               dense sweeps after the fixes; ``core_reset`` at every
                                            0.01 ns from 7.5 to 10 ns, 251 of 251 on each testbench
B5        ``release_1_3.rst``               CI from a clean clone at commit 2f2187d; both testbenches
                                            at eight periods, 96 of 96 runs each
V1        ``views_V1.rst``                  the hand-off parasitics took the platform's via resistance
                                            (2 ohms) instead of the LEF's 20 ohms; fixed, views of
                                            all three configurations rebuilt, layouts unchanged
H2        ``decap_1_4.rst``                 the decap stage's probes and the budget check on bad
                                            inputs: a query without the signal vias, a narrow spacing
                                            of 0.10 um, a DEF without decap and a decap figure 100
                                            times too low all fail
T1        ``sram_bitmap_T1.rst``            the history SRAM's bit map from the kit's netlist and
                                            layout: column mux 4, checkerboard ``a[0] XOR a[2]``
S24       ``release_1_5.rst``               release 1.5's function checks and 34 faults on the final
                                            patch, all passed
A1        ``release_1_5.rst``               mutant 9 proved equivalent from reset on the whole patched
                                            design; a copy with the delay clamp lowered to 1 fails
B6        ``release_1_5.rst``               CI with the memory checker in the background: passed in
                                            23.4 minutes beside S27, over 20; not taken
B7        ``release_1_5.rst``               CI from a clean clone at commit 498d833, with the mutant 9
                                            proof: passed in 17.2 minutes
B8        ``release_1_5.rst``               CI from a clean clone at commit f9f0a71 on an idle machine:
                                            passed in 19.1 minutes
P3        ``scan_chain_end.rst``            the floorplan and scan check on placed copies whose chain
                                            ends on ``u_rst_clk.stage[0]``: passed them at 3299f53,
                                            fails them once the pattern is braced (914b37f)
B9        ``scan_chain_end.rst``            CI from a clean clone at commit d3155bc, with the bad-layout
                                            run of the floorplan and scan check: passed in 14.6 minutes
========  ================================  ==========================================================
