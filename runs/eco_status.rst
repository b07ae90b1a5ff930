Release 1.1: the clamp status ECO
=================================

Release 1.1 adds the ``STATUS`` register (*Goldeneye-DPD specification*,
section *Release 1.1: clamp status*) to release 1.0's routed database by a
scripted ECO stage, ``flow/eco_status.tcl``. Run U1 is that stage at commit
a70888c, on release 1.0's final database as ``make`` rebuilds it (run L3,
final DEF SHA-256 613faf428de0...). The later sign-off runs are below.

The edit
--------

The patched RTL was synthesized as the reference netlist. Copying the fan-in
cones of the five changed registers from it into the routed database would
have added 225 cells (the whole read multiplexer of bits 1:0, the address
decode and the error flag, cut at registers), most of them copies of logic
that release 1.0 already has, and left release 1.0's cones dead. The edit was
written by hand instead, in the release 1.0 netlist's own terms, and adds 23
cells. It is proved equal to the reference. The nets that it taps were found by simulating release 1.0's
final netlist against the specification's functions with random and biased
register values: the saturation select and the sign of each sample at the
output unit, the core's "take" strobe, the decode of address 0x000, and the
decode of address bits 3:0 = 0xC. Each is tapped on the net of its buffer tree
nearest the new cell that still has room under the fanout limit of 8.

====================  =====  ==========================================================
master                count  cells
====================  =====  ==========================================================
``sg13g2_nand2_2``    1      high-clamp flag from the two saturation selects
``sg13g2_a22oi_1``    1      low-clamp flag
``sg13g2_buf_2``      1      drives the low-clamp flag to the status bits
``sg13g2_nor4_1``     2      address bits 11:4 zero
``sg13g2_and3_1``     1      address 0x00C
``sg13g2_and2_1``     4      taken access to 0x00C, read of 0x000, read of 0x00C,
                             write of 0x00C
``sg13g2_nor2b_1``    3      taken read, error flag, response bit 0
``sg13g2_a21o_1``     3      response bits 0 and 1, next state of status bit 0
``sg13g2_or2_1``      1      response bit 1
``sg13g2_nand2_1``    4      clear terms, next state of status bit 1
``sg13g2_sdfrbpq_1``  2      ``u_regs.status[0]``, ``u_regs.status[1]``
====================  =====  ==========================================================

Every cell of release 1.0 was set ``LOCKED`` around the legaliser, and the
stage fails if any of them moved, changed master or went. Fill cells were
taken out and put back after routing. The old next states of
``core_rdata[0]``, ``core_rdata[1]`` and ``core_err`` are kept and corrected
by the new gates, so no gate of release 1.0 becomes dead.

The two flip-flops hang on the nearest leaves of the ungated ``clk``
flip-flop tree with room (``clknet_leaf_88_clk`` and ``clknet_leaf_82_clk``,
each now 8 loads), on the reset tree of the acknowledge register, after the
``test_mode`` bypass, and on its scan enable. They are stitched into chain 3
just ahead of ``u_regs.core_ack``, which grows from 279 to 281.

The stage routed 53 nets again, the 23 new ones and 30 whose pins changed,
with the global router's incremental mode and the detailed router. The
detailed router began with 16 violations and ended with none after its second
pass, and no antenna violation was found. The stage took 3.4 s.

Targets
-------

The ECO's sign-off configuration holds the frozen figures to goals derived
from the edit: 23 cells added, none removed, resized or moved, and at most 70
nets rerouted. The last is the 53 nets of the edit, with about a third more
for neighbours that the detailed router moves to make room. Sign-off counts
63 rerouted nets.

Timing before and after
-----------------------

The flow's own final reports, each mode and corner in a session of its own
with the corner's RC (slow with maximum RC, fast with minimum RC), in ns:

====================================  ==============  =============
figure                                release 1.0     release 1.1
====================================  ==============  =============
``func`` setup, slow                  +0.892          +0.891
``func`` hold, fast                   +0.093          +0.094
``shift`` setup, slow                 +22.980         +22.980
``shift`` hold, fast                  +0.093          +0.094
``iir_loop`` setup, slow              +1.101          +1.101
``pclk`` to ``clk`` bound, slow       +1.998          +1.404
====================================  ==============  =============

The bound from ``pclk`` to ``clk`` ends at ``core_rdata[0]`` in both, and now
runs through the new response gates. Sign-off's figures of both releases are
in *Sign-off* below.

Paths through the new logic (``make eco`` writes them with
``scripts/report_eco_paths.tcl``):

==========================================  ===========  ===========================================
path                                        slack (ns)   end
==========================================  ===========  ===========================================
worst setup through a new cell, slow        +1.404       ``u_regs.core_rdata[0]`` (``pclk`` bound)
worst setup through a tapped net, slow      +2.700       ``u_regs.status[1]``
worst hold through a new cell, fast         +0.224       ``u_regs.status[1]`` scan input
worst hold into a new flip-flop's data      +0.408       ``u_regs.status[1]``
==========================================  ===========  ===========================================

The taps add one gate input each to six nets of the saturation logic, next to
the gates that drive them. The worst path through any of them ends at a status
flip-flop with +2.70 ns, so the DAC-side paths through them keep at least
that.

Clock insertion delay of the new flip-flops, from the routed clock reports:

========================  =========  =========
pin                       slow (ns)  fast (ns)
========================  =========  =========
``u_regs.status[0]/CLK``  1.503      0.620
``u_regs.status[1]/CLK``  1.463      0.607
registers, mean           1.409      0.588
========================  =========  =========

Equivalence
-----------

A job of the ECO netlist against the patched RTL had not ended after 33
minutes with the new synthesis's hints, nor after 6 minutes with release
1.0's, because the two netlists' structures differ throughout. The proof
takes two jobs instead, both in the own checks of ``make signoff``: the
reference netlist against the patched RTL (exit 0 in 21.5 s in U1's build)
and the ECO netlist against the reference netlist (exit 0 in 3.2 s). A copy
of the ECO netlist with ``eco_cell_read_00c`` changed from ``and2`` to
``or2`` fails the second (exit 1, ``NOT-EQUIVALENT``), and a changed gate of
the reference fails the first. Sign-off's own ``equiv`` check compares the
ECO netlist with the reference register by register and passed in 27 s, and
its ``rtl`` check compares it with the patched RTL, with the same 674 FIR
product points as release 1.0 resting on random cycles.

One job (release 1.3, runs Q1 and Q2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 proves the ECO netlist against the patched RTL in one job, on the
same ECO netlist (``build/eco/flow/final.v``, unchanged since release 1.1)
and the same settings as the other proofs (registers free, ``scan_en`` held
at 0, the scan outputs taken off both sides), four threads. What decides
whether it ends is the hints:

=====  ==============================================  ===============================================
run    hints                                           outcome
=====  ==============================================  ===============================================
Q1a    release 1.0's synthesis only                    had not ended after 3,060 s of search; stopped
                                                       (exit 2, no answer)
Q1     release 1.0's synthesis and the patched RTL's   ``EQUIVALENT``, exit 0 in 2,516 s (search about
       reference synthesis                             2,250 s, then the proof checker); 11,535 compare
                                                       points (67 outputs, 10,220 register inputs,
                                                       1,248 SRAM pins), peak 1.8 GB
Q1f    as Q1, ``eco_cell_read_00c`` changed from       ``NOT-EQUIVALENT``, exit 1 in 120 s
       ``and2`` to ``or2``
Q2     as Q1, through ``make eco-equivalence-start``   ``EQUIVALENT``, exit 0 in 2,376 s, beside other
       and ``eco-equivalence-wait``                    jobs
=====  ==============================================  ===============================================

Release 1.0's hints describe how its synthesis built the netlist that the ECO
edited; the reference synthesis's hints describe the patched RTL's status
logic. With both, every compare point was settled. ``make signoff`` starts
this job in the background before its first sign-off run, since it takes
about 40 minutes, and ``own-checks-eco`` waits for it and then runs the
changed-gate copy (``eco-equivalence-fault``), which must end with exit 1.
The two-step proof through the reference netlist stays in the own checks as
well. Glitches on clocks and resets are still not looked for (two clocks).

Sign-off
--------

Run S10 is ``signoff run signoff/dpd_eco.toml -j 12 --record`` at commit
1ca65f5 on U1's build, 32 minutes: ``SIGNOFF PASS dpd-eco``, 31 checks
passed, ``record`` written (the ECO's first run, so not compared). Sign-off's
figures beside release 1.0's (run S8):

====================================  =============  =============
figure                                S8 (1.0)       S10 (1.1)
====================================  =============  =============
setup slack, slow (ns)                +0.988         +0.987
hold slack, fast (ns)                 +0.084         +0.084
synthesized cells (reference)         31,574         31,559
cell area (um2)                       442,701        443,033
wire length (um)                      1,377,250      1,383,600
power, workload (mW)                  58.3           58.3
latency (cycles)                      10             10
mutants caught                        29/30, 15/20   29/30, 15/20
faults caught                         12 of 12       23 of 23
====================================  =============  =============

Worst slack of each path group in sign-off's own reports (``runs/timing_S8.rst``
and ``runs/timing_S10.rst``, written by ``make timing-record``), in ns:

=====  ===========  ============  ===========  ===========
mode   check        group         S8 (1.0)     S10 (1.1)
=====  ===========  ============  ===========  ===========
func   setup, slow  clk           +0.988       +0.987
func   setup, slow  pclk          +9.953       +9.951
func   setup, slow  iir_loop      +1.230       +1.230
func   setup, slow  asynchronous  +3.317       +3.317
func   setup, slow  path delay    +1.956       +1.353
func   hold, fast   clk           +0.084       +0.084
func   hold, fast   pclk          +0.094       +0.093
func   hold, fast   iir_loop      +0.283       +0.283
func   hold, fast   asynchronous  +0.291       +0.291
shift  setup, slow  path delay    +22.976      +22.976
shift  hold, fast   clk           +0.084       +0.084
=====  ===========  ============  ===========  ===========

The path delay group is the bound from ``pclk`` to ``clk``; its worst path
runs from the APB address through the new decode into ``core_rdata[0]``. The
DAC-side port margin is +1.636 ns in S10 against +1.635 ns in S8, so the taps
cost it nothing that shows at a picosecond.

The frozen check passed on ports, placement, pins, pin order and outline, with
``cells_added`` 23, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0, and ``nets_rerouted`` 63. The own checks of ``make own-checks-eco`` passed
on the same build: scan shift through all eight chains (chain 3 at 281) and
its crossed-chain fault, the four-state reset run on the patched RTL and the
ECO netlist (``ID`` 0x44504402 and ``STATUS`` 0 after reset), the handshake
crossing check on the patched RTL, the patched bench on the ECO netlist with
latency 10 under three coefficient sets and the workload, both equivalence
steps with their faults, and the view check with its self-test.

Release run
-----------

Run S11 is one ``make signoff`` in a fresh clone at commit d5c505b, with an
empty ``build/`` and ``HOME``, 72 minutes. It rebuilt release 1.0's database
(final DEF SHA-256 613faf428de0..., as in L3 and S8) and the ECO (final DEF
f58223c1a1f3..., as in U1), and gave:

.. code-block:: text

   SIGNOFF PASS dpd: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dpd-eco: 32 passed; not applicable: rebuilt, levels
   signoff: release 1.0 sign-off exit 0, own checks exit 0
   signoff: release 1.1 sign-off exit 0, own checks exit 0

``record`` was compared on both configurations. The ECO's own checks in that
run: the reference netlist against the patched RTL, exit 0 in 15.2 s; the ECO
netlist against the reference, exit 0 in 3.3 s; their faults, exit 1 in
37.6 s and 14.5 s; the patched bench on the ECO netlist with latency 10 in
all four runs. Every view of the ECO is byte-identical to U1's build;
``runs/manifest_S11.rst`` lists them. Run S12 is
``signoff run signoff/dpd_eco.toml -j 12 --release --out build/signoff_release_eco``
on S11's build: ``SIGNOFF PASS dpd-eco: 32 passed`` in 17 minutes, with
release true and nothing open. Its DRC left out the kit's extra rules, as
sign-off does in a release of over 10,000 cells; S11's DRC ran them.

Not checked
-----------

- Two outcomes of ``STATUS`` that *Goldeneye-DPD interface* states had no
  bench case until release 1.3: a clear that the APB master holds through a
  ``presetn`` pulse, and an access during a commit. Release 1.3 adds both
  cases to the runs ``apb_reset`` and ``r6`` (*Goldeneye-DPD testbench*,
  section *Clamp status*).
- Until release 1.3, no single equivalence job proved the ECO netlist against
  the patched RTL; the two steps above did, with ``scan_en`` held at 0 and
  glitches on clocks and resets not looked for. Release 1.3 adds the one-job
  proof (runs Q1 and Q2 above). Sign-off's ``rtl`` check leaves the same 674 FIR
  product points to random cycles as in release 1.0.
- The bench's same-edge sweep assumes that the core performs a read and a
  write at the same point of the handshake, which the specification now
  states and the RTL does, but no port shows.
- As in release 1.0: the inside of the SRAMs, capture-mode patterns, the
  kit's density rules and a timed simulation of a reset inside a ``pclk``
  setup window.
