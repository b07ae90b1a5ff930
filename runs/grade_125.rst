Release 1.2: the 125 MHz grade
==============================

The 125 MHz grade carries release 1.1's function (the released RTL with
``eco/status.patch`` applied) with ``clk`` at 8.0 ns, and is laid out anew
from synthesis in release 1.1's slot. It builds in ``build/g125`` with
``make grade`` and is signed off by ``signoff/dpd125.toml``. Runs G1 and G2
are its layout attempts, S13 its first whole sign-off (commit d8c1895), S14
the release run from a fresh clone (commit 5e62c10), S15 the release bars,
and F3 the supply feed trial on its abstract. Slack figures from the flow are at
slow with maximum RC (setup) and at fast with minimum RC (hold), from
``build/g125/flow/reports``.

Synthesis
---------

The patched RTL was synthesized for 8.0 ns with the same script and settings
as release 1.0 and the release 1.1 reference, the period coming from the
functional constraints (``CLK_PERIOD_NS``).

============================  ========================  ================
netlist                       release 1.1 reference,    125 MHz grade,
                              8.695 ns                  8.0 ns
============================  ========================  ================
cells                         31,563                    31,866
without buffers and ties      30,771                    31,088
standard-cell area            380,767 um2               383,716 um2
sign-off's count (``size``)   31,559                    31,862
============================  ========================  ================

Synthesis estimated the 8.0 ns clock met with 0.14 ns to spare, its latest
path from ``u_iir1.out_commit`` into ``u_iir2.input_term[24]``.

Floorplan and slot
------------------

The floorplan stage copies all 170 signal pins from release 1.0's floorplan,
which release 1.1 kept (``copied 170 signal pins of 170 ports``), and builds
the same die, core, rows, SRAM places and power grid. In run S13 sign-off's
``frozen`` check found 0 changes in ports, pins, pin order and outline
against release 1.1's routed DEF. The feed points written from the grade's
final DEF equal ``signoff/dpd.power.toml`` (``make grade`` fails otherwise),
and ``scripts/same_slot.py`` finds the grade's abstract equal to release
1.1's in outline, all 172 pins (layers, shapes, direction and use) and
obstructions, antenna figures aside. Its self-test fails on a copy with one
pin moved by 0.42 um.

Run F3 (``make feed-trial`` on the grade's abstract) placed a copy in R0, MY
(south edge at 159.34 um) and MX, R180 (239.86 um), crossed it with TopMetal2
straps on the chip's rule and let the grid generator join them: every
orientation joined at exactly the signed-off feed rows, 22 vias a row and
176 for each net, as in F2.

Layout attempts
---------------

G1 ran release 1.0's flow settings unchanged on the new netlist. It met
every target in the flow's reports, but the routed picture showed the cell
mass in the middle of the channel with the output registers 250 to 350 um
from the east pins (``u_output.dac_data`` at x = 1,324 to 1,412 um, the pins
at 1,671.84 um) and the ``dac_sync`` capture register at x = 718 um, 950 um
from its pin, where its fan-out lies. The DAC budget at 8.0 ns is 2.35 ns,
so those wires cost the port paths directly.

G2 fixes the 34 port registers of the east edge (32 ``dac_data`` bits,
``dac_valid`` and the ``dac_sync`` capture) in the row of their pin, 20 um
inside the core's edge, before global placement (``port_register_edges`` in
``flow/grade_g125.tcl``, ``reports/port_registers.rpt``), so that the long
wire lies on the register-to-register path before the output register, which
has the whole cycle. The global placer then pulls the final sum towards them
(``u_output.sum`` at a mean x of 1,262 um).

========================  =========  =========  ===========================
figure (flow)             G1         G2         change
========================  =========  =========  ===========================
setup, slow               +0.677     +0.758     +0.081
``iir_loop``, slow        +0.700     +0.851     +0.151
hold, fast                +0.077     +0.077     --
``dac_sync`` setup        +0.768     +1.254     +0.486
``dac_data`` setup        +1.171     +1.325     +0.154
``in_data`` setup         +1.966     +2.333     +0.367
``dac_sync`` hold, fast   +0.204     +0.136     -0.068
``dac_data`` hold, fast   +0.164     +0.107     -0.057
register mean insertion   1.460,     1.362,     release 1.1: 1.409, 0.588
slow, fast (ns)           0.658      0.562
========================  =========  =========  ===========================

Both attempts keep the mean register insertion within 0.15 ns of release
1.1's, as the specification asks (finding R20): G2 is 0.047 ns earlier at slow
and 0.026 ns earlier at fast. G2 reached GDS with no global-route overflow
after the router's own iterations (1,254 tracks at the first pass, 0 at the
end), 0 detailed-routing violations and no slew, capacitance or fanout
violation. Every target was met with margin, so no third attempt was made,
and macro placement, halos, the clock tree and repair stay as in release 1.0.

Sign-off, run S13
-----------------

S13 is ``signoff run signoff/dpd125.toml -j 12 --record`` on G2 at commit
d8c1895, 36 minutes. The layout passed everything: ``frozen``, placement,
macros, grid, routing, antenna, parasitics, electrical, corners, slack,
clocks, constrained, exceptions, sdc, crossings, equiv, rtl, structure, size,
power, ir, goals, DRC (the kit's deck with its extra rules) and LVS. It
failed only where the testbench runs:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
         fail run/test=core_reset,period_ns=8.0: BENCH FAIL: 2 checks failed in test core_reset,
         after: [   8021.0 ns] FAIL after the core reset: word at edge 888 (in 1b7b7d937) gave
         valid 1 data b7b7d937, expected valid 0 data b7b7d937
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   FAIL  faults       21 of 23 items passed
   SIGNOFF FAIL dpd125 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, faults

Sign-off runs the testbench at the first clock's period, 8.0 ns. Two rounds
of ``core_reset`` (the fourth reset in mid-traffic, and the fourth with
``STATUS`` traffic, which fails at edge 2245) raise ``rst_n`` 7.6 ns after a
``clk`` edge. At 8.695 ns that
is 1.1 ns before the next edge; at 8.0 ns it is 0.4 ns before it, after the
testbench's own sample point, which reads ``rst_n`` 0.5 ns ahead of each
edge. In the first of them the testbench's reference therefore sees the pin
low at edge 886 and starts the stream one edge later than the RTL, whose
reset synchroniser takes the pin at edge 886 and leaves reset at edge 887, as the specification
states (*Goldeneye-DPD specification*, section *Reset*). The RTL is release
1.1's, which passes the same run at 8.695 ns. The testbench is locked for the
grade, so the case is a listed miss in ``signoff/pending``, and with it
``coverage`` and ``mutants`` (which need every run to pass on the unmutated
RTL), the same case in ``gatesim`` on both netlists, and the faults
``first_word_lost`` and ``status_kept_by_core_reset``, whose named run is
``core_reset``. A testbench that sampled ``rst_n`` at the edge, or scaled its
release offsets with the period, would close it; no RTL change is needed.
S13's design description named the runs with ``+period_ns=8.0``, which
sign-off adds by itself; later runs drop it, so the run names are release
1.1's.

Figures at 115 MHz and 125 MHz
------------------------------

Release 1.1 is run S10 (and S11, which gave the same figures); the grade is
S13. Timing is sign-off's, setup at slow and hold at fast (``timing_S10.rst``,
``timing_S13.rst``).

===============================  ======================  ======================
figure                           115 MHz (release 1.1)   125 MHz (grade)
===============================  ======================  ======================
``clk`` setup, worst path        +0.987 ns               +0.821 ns
``iir_loop`` setup               +1.230 ns               +0.943 ns
``pclk`` setup                   +9.951 ns               +10.015 ns
asynchronous (recovery)          +3.317 ns               +2.340 ns
path delay (crossings)           +1.353 ns               +1.929 ns
hold, worst                      +0.084 ns               +0.069 ns
``in_data``, ``in_valid`` setup  +2.581 ns               +2.296 ns
``dac_sync`` setup               +1.584 ns               +1.216 ns
``dac_data``, ``dac_valid``      +1.636 ns               +1.397 ns
setup
APB inputs, outputs setup        +9.951, +10.342 ns      +10.015, +10.348 ns
hold at the ports                +0.093 to +0.191 ns     +0.072 to +0.192 ns
synthesized cells (sign-off)     31,559                  31,862
cells placed and routed          35,667                  35,978
standard-cell area               443,033 um2             446,647 um2
utilisation, routed              53.7%                   53.9%
wire length                      1.384 m                 1.368 m
workload power (typical)         58.3 mW                 62.8 mW
static IR drop, VDD and VSS      0.048%, 0.037%          0.055%, 0.041%
===============================  ======================  ======================

The worst ``clk`` path is the same as in release 1.1, from
``u_history.tap_commit`` into the reflection products (``u_reflect.echo_odd``),
and it has +0.821 ns at 8.0 ns against +0.987 ns at 8.695 ns: the shorter
period took 0.695 ns, and the synthesis for 8.0 ns and the new placement gave
0.529 ns back. The loop's worst path runs from
``u_iir2.decay2[4]`` into ``u_iir2.state[20]``. The port registers of the
east edge are within 0.052 ns of the register mean at slow (sign-off's
``clocks``, 0 of 80 port registers over). Power rose by 7.8% for 8.7% more
clock, and the drop stays below 2% of its limit.

Own checks on S13's build
-------------------------

========================================  =============================================
check                                     result
========================================  =============================================
floorplan and scan targets                passed; 51.64% of the core by netlist cells and
                                          SRAMs; chains 279, 279, 280, 279, 280, 279,
                                          280 on ``clk`` and 70 on ``pclk``
scan shift, every chain, final netlist    passed; a copy with two chains' inputs swapped
                                          fails (9 checks)
four-state reset, RTL and final netlist   passed (``ID`` 2, ``STATUS`` 0)
handshake crossing check, RTL             passed
latency on the final netlist at 8.0 ns    10 cycles in ``stream`` with ``typical``,
                                          ``extreme`` and ``floor_residue``, and in
                                          ``workload`` (2.000 samples a cycle)
equivalence, final netlist against the    exit 0 in 22 s; a copy with one gate changed
patched RTL                               ends exit 1, NOT-EQUIVALENT
supply feed points                        equal to release 1.1's
feed trial F3, same-slot check            passed, self-test fails on a moved pin
view check                                failed at fast: ``in_data`` hold, listed
========================================  =============================================

The view check compares the timing models with sign-off's port timing of the
same layout. At the fast corner the model gives ``in_data[10]`` a hold 0.101
ns shorter than sign-off's figure, against a tolerance of 0.099 ns (12 of 32
bits outside, by at most 2 ps); every other comparison passed. Sign-off's own
extraction puts the fast clock tree later than the flow's: its reference
register, ``u_history.tap_even[22]``, is reached at 0.613 ns in sign-off's
timing and at 0.59 ns in the flow's timing of the same layout with the same
derate. The tolerance allows only for the 5% derates and 0.02 ns of table
lookup. The
miss is listed as ``views-g125`` in ``signoff/pending``. Until the two
extractions are reconciled, the chip should keep 0.1 ns of hold margin over
the fast model at ``in_data``. The check was also mended for the grade: it
now finds the timed DEF among a frozen configuration's inputs (it took the
frozen start first) and, where no ``in_data`` bit has its own worst setup
path, compares ``in_valid``, which has the same budget.

Release run, S14 and S15
------------------------

Run S14 is one ``make signoff`` in a fresh clone at commit 5e62c10, with an
empty ``build/`` and ``HOME``, 107 minutes. It rebuilt release 1.0's
database (final DEF SHA-256 613faf428de0..., as in S8 and S11), the release
1.1 ECO (f58223c1a1f3..., as in S11, with its nine views equal to
``manifest_S11.rst``) and the grade (745ce37c27aa..., as in G2 and S13), and
gave:

.. code-block:: text

   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpd-eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN dpd125 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, faults;
       not applicable: rebuilt, levels
   signoff: release 1.0 sign-off exit 0, own checks exit 0
   signoff: release 1.1 sign-off exit 0, own checks exit 0
   signoff: release 1.2 sign-off exit 0, own checks exit 2

The grade's ``record`` check compared its figures with S13's (17 of 17),
and its timing equals S13's (``timing_S14.rst``). Its own checks passed up
to the view check, which failed on the listed fast ``in_data`` hold figure
(+0.101 ns against 0.099 ns, as in S13), so ``make signoff`` ended with exit
1. ``manifest_S14.rst`` lists the grade's nine views; the development build
gave the same files.

Run S15 is ``signoff run signoff/dpd125.toml --release --out
build/signoff_release_g125`` on S14's build, 17 minutes. The release bars
allow nothing open, so the listed items fail them (its DRC left out the
kit's extra rules, as sign-off does for a release over 10,000 cells; S14's
DRC ran them):

.. code-block:: text

   SIGNOFF FAIL dpd125 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim,
       faults; not applicable: rebuilt, levels

The grade is therefore not signed off. Its layout, timing at 8.0 ns, frozen
slot, DRC, LVS, drop and proofs pass; what stays open is the locked
testbench's ``core_reset`` case at 8.0 ns and what it stops, and the view
check's fast ``in_data`` hold figure.

Release 1.3: the grade signed off, runs S16 to S18
--------------------------------------------------

Release 1.3 (commit c1f79c3, record ``release_1_3.rst``) removes both
causes without touching the layout: the testbench holds at any ``clk``
period from 7.5 to 10 ns, and the hand-off parasitics take the LEF's via
resistance (run V1). Run S16 (``make signoff`` in a fresh clone) rebuilt the
grade to the same final DEF (745ce37c27aa...) and gave:

.. code-block:: text

   SIGNOFF PASS dpd125: 32 passed; not applicable: rebuilt, levels
   signoff: release 1.2 sign-off exit 0, own checks exit 0

Function figures of the grade at 8.0 ns, from S16's sign-off:

==================================  ===================================================
figure                              S16, 8.0 ns
==================================  ===================================================
bench runs                          16 of 16 (``core_reset`` included)
gate-level runs                     24 of 24 (synthesized and final netlists, three
                                    random starts and all ones)
coverage                            99.54% of lines (436 of 438), 99.38% of branches
                                    (161 of 162)
mutants                             29 of 30 over all modules, 15 of 20 in control logic
faults                              25 of 25, each caught by its named run
latency, throughput                 10 cycles, 2 samples a cycle
power, workload                     62.85 mW (62.82 in S14, before the testbench change)
==================================  ===================================================

The view check passed at both corners; its worst share of the tolerance is
the slow ``in_data`` hold (in_data[10], 0.095 ns against 0.205 ns), and the
fast ``in_data`` hold that failed in S13 and S14 now reads 0.040 ns against
0.102 ns. Run S17, ``signoff run signoff/dpd125.toml --release`` on S16's
build, passed with nothing open. ``signoff/pending`` is gone.

Not checked
-----------

Until release 1.3, coverage and mutants were not measured on the grade,
because the testbench failed ``core_reset`` at 8.0 ns; release 1.3 measures
them (above). Everything that release 1.0 and 1.1 leave unchecked (SRAM
insides, capture-mode patterns, density, a timed reset race) is unchecked
here too.
