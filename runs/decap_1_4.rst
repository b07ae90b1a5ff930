Runs H1, H2, J1, J2 and S19 to S22: release 1.4, decap cells
=============================================================

Release 1.4 puts the kit's decap cells into the free row sites of the two
handed-off layouts, release 1.1 (``dpd-eco``, 115 MHz) and the 125 MHz grade
(``dpd125``), as a stage on each routed database (``flow/decap.tcl``). It
changes no RTL, no testbench check, no placed cell and no outline. The
configurations are ``signoff/dpd_decap.toml`` (``dpd-decap``) and
``signoff/dpd125_decap.toml`` (``dpd125-decap``). *Goldeneye-DPD
specification*, section *Power integrity*, gives the budget, and rows R34 to
R37 of *Goldeneye-DPD design review* the review of the change.

Run H1: decap placed as a stock fill step would
-----------------------------------------------

``flow/decap_stock.tcl`` on a copy of release 1.1's routed database
(``build/eco/flow/final.odb``, commit cca6f3b): fillers removed, then
``filler_placement`` with the platform's fill list, whose widest cells are the
decaps. It placed 57,719 ``sg13g2_decap_8``, 6,260 ``sg13g2_decap_4``, 7,534
``sg13g2_fill_2`` and 8,331 ``sg13g2_fill_1``.

===============================================  ==========================================
check, own ``--out``                             result
===============================================  ==========================================
router's checker on the whole block              0 violations
sign-off ``--only drc`` (``build/so_c1/drc``)    PASS, 3 of 3 items, 2,560 s; no marker in
                                                 any part of the kit's deck (front, back,
                                                 wells, extra rules 0 to 5)
sign-off ``--only routing,frozen,placement,      PASS; ``router_violations`` 0; frozen:
grid`` (``build/so_c1/route``)                   ``cells_added`` 0, ``cells_removed`` 0,
                                                 ``cells_moved`` 0, ``nets_rerouted`` 0
===============================================  ==========================================

No rule fails. The router draws no Metal1 wire in this design (its lowest
signal layer is Metal2), and its patches are on Metal2 to Metal4; the only
Metal1 that it adds are the 121,483 Via1 landings on the cells' pins, all
inside the cells. The library's Metal1 that comes closest to a cell's edge
(``sg13g2_and2_1``, pin A, 0.105 um) leaves 0.235 um to a decap's nearest
finger, above the 0.18 um of rule M1.b (review case, row R34's section). The
fill stage's comment, which gave M1.b as the reason for leaving decaps out,
was corrected. The decaps slow two sign-off checks: the DRC took 2,560 s
against 1,816 s for release 1.1 without decap (run S16), and the routing
check's two passes of the router's checker 13.5 minutes each against 1.5.

The stage
---------

``flow/decap.tcl`` starts from the routed database (``DECAP_START``), takes
the free sites from the fillers, removes them, and gathers the Metal1 that is
there: the pins and obstructions of every placed cell and macro, the Metal1
of every signal via and wire, and supply shapes outside the rail bands. It
then walks each free run from the left and places an ``sg13g2_decap_8``, else
an ``sg13g2_decap_4``, wherever the decap's Metal1 between the rails keeps
the technology LEF's spacing to all of it (0.22 um against any shape 0.30 um
wide or wider, whatever the run length, else 0.18 um, measured along both
axes at once), and skips a site otherwise. Fillers take the rest. It routes
nothing, checks that every start cell is where it was, and runs the router's
checker, which must find nothing. Before placing, it probes its own query:
a decap one site into the cell left of a free run (213 probes on release
1.1) and over a signal via (200) must be refused, and an obstacle 0.01 um
inside rules M1.b and M1.e beside a narrow and a wide finger must be refused
and 0.01 um outside them passed; the rule values of the probes are written
apart from the query's.

========================================  ===================  ===================
figure (stage log)                        release 1.1          125 MHz grade
========================================  ===================  ===================
start cells                               35,667               35,978
free sites                                820,965 um2          817,351 um2
Metal1 shapes: cells, signal, supply      769,407, 121,483,    774,818, 122,042,
                                          4,767                4,767
``sg13g2_decap_8``, ``sg13g2_decap_4``    57,719, 6,260        57,471, 6,270
decap area, share of the free sites       778,510 um2, 94.8%   775,433 um2, 94.9%
fillers left (``fill_2``, ``fill_1``)     7,534, 8,331         7,424, 8,255
sites refused by the query                0                    0
router's checker                          0 violations         0 violations
========================================  ===================  ===================

The query refused no site on either layout, so the stage placed exactly what
the stock fill of run H1 placed (the same 63,979 decaps at the same places).
The fillers that remain fill gaps of one to three sites, too narrow for a
``sg13g2_decap_4``, and the ends of runs. The stage's DEF is the same in
every run (sha256 of ``12_eco.def`` equal between the development build and
a rerun of the stage).

Run H2: the stage's probes and the budget check on bad inputs
-------------------------------------------------------------

=========================================================  ==========================================
bad input                                                  result
=========================================================  ==========================================
stage copy whose query leaves out the signal vias          ``decap: the site query fails its
                                                           probes``, exit 1 (no via probe)
stage copy with the narrow spacing at 0.10 um              the probe at 0.17 um passes; ``decap: the
                                                           site query fails 1 probes at the rule's
                                                           edge``, exit 1
budget check on release 1.1's final DEF (no decap)         0 pF placed; exit 1, and with the open
                                                           item ``FAIL, 0.000 pF placed is below the
                                                           2057.9 pF``, exit 1
budget check copy with ``sg13g2_decap_8`` at 0.000338 pF   ``FAIL, 126.6 pF placed is below the
(100 times too low)                                        2057.9 pF``, exit 1
=========================================================  ==========================================

Runs J1 and J2: development sign-off of the new configurations
--------------------------------------------------------------

Before the release run, ``signoff run --only`` on the development build
(commit cca6f3b's layouts, which the later commits leave unchanged): J1 on
``dpd-decap`` and J2 on ``dpd125-decap`` with the frozen, placement, macros,
grid, power, ir, lvs, corners, parasitics, slack, clocks, electrical and
antenna checks, each with its own ``--out``; all passed (the goals check
failed only on the bench figures, whose check was left out). They set the
goals of both configurations: sign-off counts neither decaps nor fillers as
added cells, so ``cells_added`` is 0, and no net is rerouted.

Budget
------

*Goldeneye-DPD specification*, section *Power integrity*, estimates the
capacitance that the standard-cell logic needs between ``VDD`` and ``VSS``
(a decap serves both rails, so every figure holds on each), and
``scripts/decap_budget.py`` holds each layout's decap to it (``make
decap-budget``, ``make decap125-budget``).

====================================================  ==============  ==============
figure                                                release 1.1     125 MHz grade
====================================================  ==============  ==============
period                                                8.695 ns        8.0 ns
standard-cell power at the workload (SRAMs apart)     22.96 mW        24.44 mW
required decap capacitance                            4,557 pF        4,292 pF
placed: ``sg13g2_decap_8`` at 33.8 fF                 1,950.9 pF      1,942.5 pF
placed: ``sg13g2_decap_4`` at 17.1 fF                 107.0 pF        107.2 pF
placed, total                                         2,057.9 pF      2,049.7 pF
shortfall                                             2,499 pF (55%)  2,242 pF (52%)
in the 75.6 um tile of the logic that it serves       1,011 pF (22%)  1,044 pF (24%)
droop under the section's assumptions, at best        about 51 mV     about 48 mV
====================================================  ==============  ==============

The decap that fits is short of the estimate, and the shortfall stands in
``signoff/pending`` under the budget check's keys
(``decap-budget:dpd-decap``, ``decap-budget:dpd125-decap``). Cause: the free
rows are 0.82 mm2 and the estimate needs about 1.71 mm2 of ``sg13g2_decap_8``
at 8.695 ns; the outline does not grow. No site was refused for a signal
wire, so rerouting nets would make no room. The map of each layout
(``doc/dpd_decap_map.png``, ``doc/dpd125_decap_map.png``, from ``make
decap-maps``: logic grey, decap green, fillers white, SRAMs blue) shows the
decap filling the corners and the channel between the SRAMs, away from the
dense logic in the middle.

Before and after
----------------

Sign-off figures of the same layouts without decap and with decap, both from
run S19 (one ``make signoff`` in a fresh clone, below); S16 gave the same
figures without decap. Worst paths and port margins are in
``timing_S19_decap.rst`` and ``timing_S19_decap125.rst``, against
``timing_S10.rst`` (release 1.1) and ``timing_S14.rst`` (the grade).

====================================  ===============  ===============  ===============  ===============
figure                                release 1.1      with decap       grade            grade with
                                      (``dpd-eco``)    (``dpd-decap``)  (``dpd125``)     decap
====================================  ===============  ===============  ===============  ===============
setup, slow                           +0.987 ns        +0.987 ns        +0.821 ns        +0.821 ns
hold, fast                            +0.084 ns        +0.084 ns        +0.069 ns        +0.069 ns
``iir_loop`` setup, slow              +1.230 ns        +1.230 ns        +0.943 ns        +0.943 ns
``in_data`` setup / hold              +2.581 / +0.119  the same         +2.296 / +0.072  the same
``dac_sync`` setup / hold             +1.584 / +0.177  the same         +1.216 / +0.129  the same
``dac_data`` setup / hold             +1.636 / +0.190  the same         +1.397 / +0.137  the same
power at the workload                 58.30 mW         58.35 mW         62.85 mW         62.90 mW
leakage                               0.007 mW         0.055 mW         0.007 mW         0.055 mW
static drop, ``VDD``                  0.58 mV          1.64 mV          0.66 mV          0.72 mV
static drop, ``VSS``                  0.45 mV          0.41 mV          0.50 mV          0.61 mV
static drop, worst of both            0.048%           0.137%           0.055%           0.060%
router violations                     0                0                0                0
DRC (kit deck, extra rules)           clean, 1,832 s   clean, 2,314 s   clean, 1,759 s   clean, 2,620 s
LVS                                   clean            clean            clean            clean
routing check time                    443 s            1,913 s          380 s            2,180 s
====================================  ===============  ===============  ===============  ===============

Sign-off's timing does not change: its extraction leaves the decap cells'
Metal1 out, and the timing netlist is the start's. The flow's own extraction
sees that Metal1 under the signal wires, so the hand-off parasitics and
models change a little (the view check, S19). The decap's leakage, 0.048 mW
in sign-off's power, is that of the kit's Liberty at the typical corner. The
static drop on ``VDD`` of release 1.1 rose from 0.58 to 1.64 mV, with the
same power and feed points; the worst node moved to a row of decaps near
``u_history`` at (941, 238) um, and the drop analysis has 479,698 resistors
against 181,670 without decap, since every decap's Metal1 is part of the
network. The cause was not analysed further. It stays far inside the 3%
limit (36 mV).

Study D2: density with decap
----------------------------

The kit's density deck (``make density-report FLOW_VARIANT=decap``) on the
development build's GDS of release 1.1 with decap, which equals run S19's,
over the whole outline, against study D1 on release 1.0's GDS:

==========  ===============  ===============  ==================
layer       without decap    with decap       kit's bounds
            (D1)             (D2)
==========  ===============  ===============  ==================
Activ       33.33%           38.59%           35% to 55%
GatPoly     23.61%           25.21%           at least 15%
Metal1      25.08%           38.33%           35% to 60%
Metal2      16.39%           16.41%           35% to 60%
Metal3      18.61%           18.62%           35% to 60%
Metal4      17.97%           17.99%           35% to 60%
Metal5       8.87%            8.89%           35% to 60%
TopMetal1   10.53%           10.53%           25% to 70%
==========  ===============  ===============  ==================

Activ and Metal1 now reach their minimum over the outline, and the deck no
longer lists their windowed rules; Metal2 to Metal5 and the top metals stay
below theirs, for the chip's fill step. The run took 12 minutes on two
threads.

Run S19: release 1.4 from a fresh clone
---------------------------------------

One ``make signoff`` in a fresh clone at commit 10a5edb, with an empty
``build/`` and ``HOME``, 225 minutes on 15 cores (the sign-off runs with
``-j 12``). It rebuilt release 1.0, the release 1.1 ECO, the grade and both
decap layouts, signed off each and ran each one's own checks:

::

    SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dpd-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpd125: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpd-decap: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS dpd125-decap: 32 passed; not applicable: rebuilt, levels
    signoff: release 1.0 (dpd) sign-off exit 0, own checks exit 0
    signoff: release 1.1 (dpd-eco) sign-off exit 0, own checks exit 0
    signoff: 125 MHz grade (dpd125) sign-off exit 0, own checks exit 0
    signoff: release 1.4 (dpd-decap) sign-off exit 0, own checks exit 0
    signoff: release 1.4 (dpd125-decap) sign-off exit 0, own checks exit 0

Each sign-off compared its figures with ``runs/signoff.csv`` (``record``, 17
of 17). Final DEFs (SHA-256, first 12 digits): release 1.0 613faf428de0,
release 1.1 f58223c1a1f3, the grade 745ce37c27aa, all three equal to run
S16's; release 1.1 with decap d050a453663e, the grade with decap
6bb870810817, both equal to the development build's, as is every view of
both (``manifest_S19_decap.rst``, ``manifest_S19_decap125.rst``).

Own checks of the two decap configurations (``own-checks-decap``,
``own-checks-decap125``), each passing:

=====================================  ==========================================  ==========================================
check                                  ``dpd-decap``                               ``dpd125-decap``
=====================================  ==========================================  ==========================================
budget (open item, figure held)        2,057.9 pF of 4,557 pF, OPEN, listed        2,049.7 pF of 4,292 pF, OPEN, listed
budget self-test                       passes (no-decap copy fails; counts match;  passes
                                       verdict turns at the placed figure)
timing netlist equals the start's      equal to release 1.1's ``final.v``          equal to the grade's ``final.v``
scan shift, every chain; swapped       pass; the swapped copy fails                pass; the swapped copy fails
chains
four-state reset (RTL, netlist)        pass, ID 44504402                           pass, ID 44504402
crossing check                         pass                                        pass
netlist latency (4 streams)            10 cycles in each                           10 cycles in each, at 8.0 ns
proof of the final netlist             against the reference netlist, exit 0 in    against the patched RTL in one job,
                                       3.8 s; a changed gate exit 1                exit 0 in 21.4 s; a changed gate exit 1
view check against sign-off            every check passes; fast ``in_data`` hold   every check passes; fast ``in_data``
                                       0.041 of 0.097 ns                           hold 0.040 of 0.102 ns
floorplan and scan targets             not applicable: no floorplan or placement   not applicable, as for ``dpd-decap``
                                       stage runs; release 1.1's own checks cover
                                       them
=====================================  ==========================================  ==========================================

The equivalence checker's lines of the run are in the tools' log excerpts.

Runs S20 to S22: release bars
-----------------------------

On S19's build, ``signoff run signoff/dpd_decap.toml --release --out
build/signoff_release_decap`` (run S20, 40 minutes):
``SIGNOFF PASS dpd-decap: 32 passed; not applicable: rebuilt, levels``, with
release true and nothing open or left out. Its DRC left out the kit's extra
rules, as sign-off does for a release of over 10,000 cells (S19's ran them);
the budget's open item, a row of the project's own in ``signoff/pending``, is
not one of sign-off's.

Run S21, the same on ``dpd125-decap`` (``--out
build/signoff_release_decap125``), was started right after S20 and had not
ended when the release had to land; it was stopped, and has no result. The
grade with decap therefore has its whole sign-off (S19) but not its release
bars.

Run S22 repeated S21 in the next session, on the same build of release 1.4
(the fresh clone of S19, brought forward to the commit after S20, whose
changes were records and documents only, so no built file changed):
``signoff run signoff/dpd125_decap.toml --release --out
build/signoff_release_decap125``, 41 minutes, gave ``SIGNOFF PASS
dpd125-decap: 32 passed; not applicable: rebuilt, levels`` with release true
and nothing open or left out. Its inputs were the decap layout
``6bb870810817...`` and the grade's layout ``745ce37c27aa...`` of S19. Lines
from the run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1154 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1977 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       25 of 25 items passed, 488 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=62.902 period_ns=8 setup_slack_ns=0.8212 hold_slack_ns=0.068709 ...
   SIGNOFF PASS dpd125-decap: 32 passed; not applicable: rebuilt, levels

Both decap configurations of release 1.4 have now passed their release bars.
