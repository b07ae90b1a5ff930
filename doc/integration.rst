Goldeneye-DPD integration notes
===============================

``dpd`` is one channel's flux-line predistortion filter, hardened as one flat
block on IHP SG13G2. The chip places eight copies, one for each flux line.
These notes give what you need to place, power, clock and time a copy. The
function is in *Goldeneye-DPD specification* and the ports and registers in
*Goldeneye-DPD interface*.

Hand-off views
--------------

``make views`` builds every view from the repository into ``build/flow/views``,
and ``make signoff`` builds them in the same run that signs the block off.
Release 1.0 lists each file with its size and SHA-256 in *Runs*.

+-------------------+--------------------------------------------------------+
| view              | contents                                               |
+===================+========================================================+
| ``dpd.gds``       | layout, with the kit's cells and the four SRAMs merged |
+-------------------+--------------------------------------------------------+
| ``dpd.lef``       | abstract: outline, pins, obstructions on Metal1 to     |
|                   | Metal5 and TopMetal1, opened around each pin           |
+-------------------+--------------------------------------------------------+
| ``dpd.v``         | final netlist, with scan chains and clock trees        |
+-------------------+--------------------------------------------------------+
| ``dpd_max.spef``, | parasitics at maximum and minimum RC: the nominal      |
| ``dpd_min.spef``  | extraction with capacitance +12% and -12%              |
+-------------------+--------------------------------------------------------+
| ``dpd_slow.lib``  | timing model at the slow corner (1.08 V, 125 C) with   |
|                   | maximum RC                                             |
+-------------------+--------------------------------------------------------+
| ``dpd_fast.lib``  | timing model at the fast corner (1.32 V, -40 C) with   |
|                   | minimum RC                                             |
+-------------------+--------------------------------------------------------+
| ``dpd_func.sdc``, | the block's constraints by mode, as written after the  |
| ``dpd_shift.sdc`` | clock tree; each stands alone                          |
+-------------------+--------------------------------------------------------+

Each timing model is written in a session that holds only its own corner,
because with both corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the chip. The models are written
without the constraints' input drivers, so that your own drivers are not
counted twice. Sign-off times the block with the same corner model (slow with
maximum RC, fast with minimum RC). The kit's separately derived maximum and
minimum extraction rules are not used, because they give two to three times
the nominal capacitance (run E1 in *Runs*).

``make views`` checks the abstract against the final DEF (size, pins by name,
edge and layer, obstructions and pin access, as below) and the ports of all
views. After sign-off, the
own checks also hold every signal port of both models to an arc of its clock,
and the models' ``in_data`` and ``dac_sync`` setup and ``dac_data``
clock-to-output to sign-off's port timing at both corners, within the 5%
derate of sign-off plus 20 ps.

Release 1.1
~~~~~~~~~~~

Release 1.1 adds the ``STATUS`` register as an ECO on release 1.0's routed
database. ``make eco`` writes its views, the same nine files, into
``build/eco/flow/views``, and *Runs* lists them for the release. Outline,
pins, pin order, supply straps and every cell of release 1.0 stay where they
were, so a floorplan made for release 1.0 takes release 1.1 unchanged. The
netlist, GDS, parasitics and timing models change: 23 cells were added, two
of them scan flip-flops in chain 3, and 63 nets were routed again. The
interface's port timing is unchanged within a few picoseconds (*Port
timing*).

The 125 MHz grade
~~~~~~~~~~~~~~~~~

The 125 MHz grade (release 1.2) carries release 1.1's function with ``clk``
at 8.0 ns and is laid out anew. ``make grade`` writes its views, the same nine
files with the same names, into ``build/g125/flow/views``. Take every view of
one grade from its own folder and never mix them: the 115 MHz views (release
1.1) come from ``build/eco/flow/views`` and the 125 MHz views from
``build/g125/flow/views``. The netlist, parasitics and timing models of the
two grades differ throughout. The cell name is ``dpd`` in both, and the timing
models' library names tell them apart: ``dpd125_slow`` and ``dpd125_fast``
for the grade, ``dpd_slow`` and ``dpd_fast`` for releases 1.0 and 1.1. *Runs*
lists each grade's views with their SHA-256 (run S14 for the grade).

Either grade takes the same slot. The outline, the signal pin shapes and
layers, the pin order, the TopMetal1 supply straps and the allowed
orientations are those of release 1.1, so one floorplan and one TopMetal2
grid serve both, and the feed rows below hold for both. Only ``clk`` changes
at the chip, to 125 MHz, and the clock insertion delay and port margins of
the grade differ from those below.

Release 1.3: parasitics and timing models of every grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 writes the parasitics and timing models of all three
configurations again, from the same layouts: ``dpd_max.spef``,
``dpd_min.spef``, ``dpd_slow.lib`` and ``dpd_fast.lib`` of release 1.3
supersede those of release 1.0 (115 MHz, before the ``STATUS`` ECO), release
1.1 (115 MHz) and release 1.2 (the 125 MHz grade). Until then the extraction
gave every via a tenth of the technology LEF's resistance (2 ohms a cut on
Via1 to Via4 instead of 20). At the fast corner the grade's clock tree then
reached the register that its port budgets count from 46 ps early, and its
fast model asked 0.101 ns less hold at ``in_data`` than sign-off's timing of
the same layout, 2 ps more than sign-off's derates and table lookup account
for (run V1 in *Runs*). Replace those four files in any chip database that
took them. The GDS, abstract, netlist and both SDC files are byte-identical to
the earlier ones, so the floorplan, the chip's routing and its constraints
stand. *Runs* lists every view of the three configurations of release 1.3 with
its SHA-256 (run S16).

Release 1.4: decap cells
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 fills the free row sites of release 1.1 and of the 125 MHz grade
with the kit's decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``),
about 64,000 in each, in a stage that starts from each handed-off routed
layout. ``make decap`` writes the 115 MHz views into
``build/decap/flow/views`` and ``make decap125`` the 125 MHz views into
``build/decap125/flow/views``. They supersede the views of release 1.1 and of
the grade. No cell, wire, pin or strap of those layouts moved or changed, and
no net was routed again (sign-off's frozen check), so a floorplan and chip
routing made for them stand. Per view:

+-------------------+---------------------------------------------------------+
| view              | against release 1.1 or the grade                        |
+===================+=========================================================+
| ``dpd.gds``       | decap cells where fillers stood, all else as before     |
+-------------------+---------------------------------------------------------+
| ``dpd.lef``,      | byte-identical                                          |
| ``dpd.v``,        |                                                         |
| ``dpd_func.sdc``, |                                                         |
| ``dpd_shift.sdc`` |                                                         |
+-------------------+---------------------------------------------------------+
| ``dpd_lvs.v``     | new: every cell with its supply pins, decap cells       |
|                   | included, for LVS against ``dpd.gds``                   |
+-------------------+---------------------------------------------------------+
| ``dpd_max.spef``, | extracted again: the decap cells' Metal1 lies under the |
| ``dpd_min.spef``, | signal wires and adds a little capacitance to them      |
| ``dpd_slow.lib``, |                                                         |
| ``dpd_fast.lib``  |                                                         |
+-------------------+---------------------------------------------------------+

Time the block with ``dpd.v`` and the models or parasitics; it holds no
decap or filler cell, since they have no signal pin. Compare layout and
netlist with ``dpd_lvs.v``, which holds the decap cells' 127,958 devices and
supply connections; every view set from release 1.4 on carries one, those
without decap too. The decap adds about 2,050 pF between ``VDD`` and ``VSS``
and 0.048 mW of leakage. It is about 45% of the capacitance that
*Goldeneye-DPD specification*, section *Power integrity*, estimates the logic
needs to hold its droop within the block's share, and most of it lies away
from the densest logic. Until a dynamic drop analysis has been run, keep the
chip's own decoupling near the block's logic (the middle of the block,
between the SRAMs). *Runs* lists each view with its SHA-256 (run S19).

Release 1.5: memory self-test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds the memory self-test (*Memory self-test* below) and is laid
out anew at 8.695 ns in release 1.1's slot, with the same outline, signal
pins, pin order, TopMetal1 straps and feed points, and with decap cells in
its rows. ``make mbist`` writes its views into ``build/mbist/flow/views``.
They supersede the 115 MHz views of release 1.1 and release 1.4 for a chip
that takes the self-test: every view is new, since every cell and wire
moved, and only the abstract's outline, pins and supply straps are the same.
The timing models name their library ``dpd_mbist``. The 125 MHz views of
release 1.4 stay as they are and have no self-test. The port budgets and the
supply are those of release 1.1, and the registers ``MBIST_CTRL`` and
``MBIST_STATUS`` are new. *Runs* lists each view with its SHA-256.

Outline, pins and layers
------------------------

The outline is a rectangle 1.4 wide by 1 high, fixed at RTL freeze. Signal
pins are on Metal2 (north and south edges) and Metal3 (west and east edges),
grouped by edge as the interface's port table gives. Signals are routed on
Metal1 to Metal5. TopMetal1 carries the block's supply straps, which are its
supply pins, and TopMetal2 is left free for the chip.

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline except around the pins, so that your router puts nothing over the
block's own wiring. On a pin's own layer the obstruction is opened over the pin
shape and the layer's minimum spacing around it, which is 0.21 um on Metal2
and Metal3 and 1.64 um on TopMetal1. Every signal pin touches its edge of the
outline, so nothing lies between the edge and the pin. The supply pins
``VDD`` and ``VSS`` are the TopMetal1 straps themselves, 22 of each net, each
4 um wide and running from the south edge to the north edge, and the TopMetal1
obstruction covers only the space between them. Metal1, Metal4 and Metal5 hold
no pin and are blocked over the whole outline. A signal pin is still covered
on the layers above and below it, so it must be reached on its own layer from
outside the outline. A router that keeps more than the minimum spacing from an
obstruction, or that lands a via on the pin itself, can still find the pin
blocked.

``make views`` holds the abstract to this. It fails if an obstruction on a
pin's layer overlaps the pin shape or the path from the shape to the outline,
if a supply strap lies under an obstruction or does not cross the whole
outline, or if anything inside the outline is open on those six layers away
from the pins, their paths and the spacing around them. Its self-test shows
these checks failing on copies of the abstract with one pin covered, one strap
covered and a hole in the Metal3 obstruction. ``make feed-trial`` places a copy
from the abstract alone in each allowed orientation, crosses it with TopMetal2
straps as below and lets the power grid generator join them: it drops 176 vias
on each net's TopMetal1 pins, at exactly the feed rows that sign-off's drop
analysis used (run F2 in *Runs*).

Placing a copy
--------------

The supply feed rule below counts from the block's south edge, and the block's
TopMetal1 straps run north to south, so a copy can be placed in four
orientations:

=======================  ==============================================================
orientation              what the chip's TopMetal2 grid needs
=======================  ==============================================================
R0, MY                   the copy's south edge 37.5 um below a ``VDD`` strap of the
                         grid (modulo 150 um)
MX, R180                 the copy's north edge, which is then the block's south edge,
                         37.5 um above a ``VDD`` strap of the grid (modulo 150 um)
R90 and the other turns  not allowed: the block's TopMetal1 straps would run parallel
                         to the chip's TopMetal2 straps
=======================  ==============================================================

The die is 1,194.48 um high, which is not a multiple of 150 um, so a copy
flipped north to south sits 80.52 um higher on the grid (modulo 150 um) than
an unflipped one. ``make feed-trial`` places R0 and MY copies at 159.34 um and
MX and R180 copies at 239.86 um above a top whose ``VDD`` straps are centred at
48.84 um plus a multiple of 150 um, and fails on any other phase (run F1 in
*Runs*). A flipped copy also
swaps its north and south pin edges (APB against clock, reset and scan).

Leave a placement halo of 10 um around each copy, so that the chip's router
can reach the pins on Metal2 and Metal3 without cells in the way. The block's
own rows stop 7.56 um inside the outline at north and south and 10.56 um at
west and east, so the kit's well and spacing rules hold against any cell
outside the outline.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. Its
TopMetal1 straps run north to south over the whole block, 4 um wide, with
``VDD`` and ``VSS`` alternating every 37.8 um (each net every 75.6 um).

The chip's TopMetal2 grid must cross the block east to west with straps of
each net at most every 150 um, and join them to every TopMetal1 strap of the
same net that they cross. The block's static IR drop is signed off with its
supply fed exactly at those crossings: ``VDD`` straps at 37.5 um plus a
multiple of 150 um from the block's south edge and ``VSS`` straps 75 um
above each. ``scripts/power_sources.py`` writes these feed points from the
final layout. The block's share of the drop is 3% on each rail; the chip's
grid adds its own drop on top.

Clocks and resets
-----------------

===========  =================================================================
port         what the chip must provide
===========  =================================================================
``clk``      115 MHz (125 MHz for the 125 MHz grade), divided from the DAC
             clock; the block's data ports are timed against it. ``clk``
             must run while APB is in use: a transfer waits with ``pready``
             low while ``clk`` is stopped, and one that reaches a core still
             held in reset ends with ``pslverr`` once ``clk`` runs.
``pclk``     50 MHz APB clock, asynchronous to ``clk``
``rst_n``    asynchronous, active low; released through a synchroniser inside
``presetn``  asynchronous, active low; released through a synchroniser inside
===========  =================================================================

The clock trees are built inside the block. Their insertion delay from the
clock ports, from the routed clock reports of release 1.0 (run S8), is:

+-----------------------------+-------------------+-------------------+
| sinks                       | slow, max RC (ns) | fast, min RC (ns) |
+=============================+===================+===================+
| ``clk`` to the registers    | 1.342 to 1.486,   | 0.560 to 0.616,   |
|                             | mean 1.409        | mean 0.588        |
+-----------------------------+-------------------+-------------------+
| ``clk`` to the SRAM clock   | 0.499 to 0.502    | 0.216 to 0.218    |
| pins (``A_CLK``, ``B_CLK``) |                   |                   |
+-----------------------------+-------------------+-------------------+
| ``clk`` to the clock gates  | mean 1.000        | mean 0.420        |
+-----------------------------+-------------------+-------------------+
| ``pclk`` to the registers   | 0.448 to 0.479,   | 0.183 to 0.199,   |
|                             | mean 0.462        | mean 0.190        |
+-----------------------------+-------------------+-------------------+

In release 1.1 (run U1) the registers' range reaches 1.503 ns at slow and
0.620 ns at fast, because one of the two new flip-flops, which hang on
existing leaves, is now the latest sink (1.503 and 1.463 ns at slow, 0.620
and 0.607 ns at fast). The means and every other figure are unchanged.

The SRAM clock pins lead the registers on purpose, by 0.91 ns at slow, so
that the SRAM input hold is met with few delay cells. The chip's tree must
balance its own ``clk`` sinks against 1.409 ns at slow and 0.588 ns at fast;
the timing models already carry these delays in their arcs.

In the 125 MHz grade (run S13) the registers are reached at 1.281 to 1.417
ns, mean 1.362, at slow and 0.531 to 0.580 ns, mean 0.562, at fast, the SRAM
clock pins at 0.502 to 0.504 ns and 0.219 ns, and ``pclk``'s registers at a
mean of 0.434 and 0.179 ns. Its register mean is 0.047 ns (slow) and 0.026
ns (fast) earlier than release 1.1's, within the 0.15 ns that the
specification allows, so a chip tree balanced for either grade serves the
other, and the difference shifts the DAC margins below by the same amount.

The latency from ``in_data`` to ``dac_data`` is exactly 10 ``clk`` cycles for
every coefficient setting. The chip aligns flux pulses to drive pulses by
this number.

``dac_valid`` rises with the first valid word after ``rst_n`` and then stays
high until the next ``rst_n``, so the DAC path must take every word while it
is high. The words that follow a pulse are not idle: they carry the pulse's
exponential tails and echo corrections, up to 500 words after it. A DAC
front end that holds or zeroes its output while the sequencer's own valid is
low would lose them.

Port timing
-----------

The block is signed off with the port budgets below, counted from the mean
clock arrival at the block's registers. Sign-off takes every input as driven
by ``sg13g2_buf_4`` and every output as loaded by 20 fF; the timing models
leave the driver to you.

============================  ============================================
ports                         budget in ``func``
============================  ============================================
``in_data``, ``in_valid``     3.9 ns input delay (4.8 ns left inside)
``dac_data``, ``dac_valid``   5.65 ns output delay (3.05 ns inside)
``dac_sync``                  5.65 ns input delay
APB                           8 ns input and output delay on ``pclk``
scan ports                    25% of the period, in both modes
============================  ============================================

The margins left at each interface, from sign-off's timing in ``func`` in
release 1.0 (run S8), are below. Each is the worst slack of any path through
the group's ports, exact as *Runs* explains for that run.

===========================  ==============  ================  =============================
ports                        setup, slow     hold, fast        worst port (setup, hold)
===========================  ==============  ================  =============================
``in_data``, ``in_valid``    +2.581 ns       +0.119 ns         ``in_valid``, ``in_data[20]``
``dac_sync``                 +1.584 ns       +0.177 ns         ``dac_sync``
``dac_data``, ``dac_valid``  +1.635 ns       +0.190 ns         ``dac_valid``,
                                                               ``dac_data[24]``
APB inputs                   +9.953 ns       +0.094 ns         ``psel``, ``pwdata[2]``
APB outputs                  +10.342 ns      +0.191 ns         ``pslverr``, ``pready``
===========================  ==============  ================  =============================

``pwdata[31:12]`` reach no register and are not timed.

The 125 MHz grade (run S13, ``clk`` at 8.0 ns, the same budgets in
nanoseconds) leaves these margins:

===========================  ==============  ================  ============================
ports                        setup, slow     hold, fast        worst port (setup, hold)
===========================  ==============  ================  ============================
``in_data``, ``in_valid``    +2.296 ns       +0.072 ns         ``in_valid``, ``in_data[1]``
``dac_sync``                 +1.216 ns       +0.129 ns         ``dac_sync``
``dac_data``, ``dac_valid``  +1.397 ns       +0.137 ns         ``dac_data[13]``,
                                                               ``dac_data[14]``
APB inputs                   +10.015 ns      +0.099 ns         ``psel``, ``paddr[11]``
APB outputs                  +10.348 ns      +0.192 ns         ``pslverr``, ``pready``
===========================  ==============  ================  ============================

Release 1.2's fast timing model of the grade gave ``in_data`` up to 0.1 ns
less hold than sign-off's own timing of the same layout. Release 1.3's
models are written from parasitics with the LEF's via resistance. Their fast
``in_data`` hold now lies 0.040 to 0.042 ns under sign-off's figure, and
every port figure at both corners within the view check's tolerance, which
is made of sign-off's 5% derates and 20 ps of table lookup. The models carry
no derate: apply your own to the block's arcs as to any cell's (run V1 in
*Runs*).

Metal fill and density
----------------------

The block carries no metal or active fill. Its rows hold the kit's filler
cells, and from release 1.4 on decap cells in most free sites (section
*Release 1.4: decap cells*). The chip's fill step must cover the block's outline on
Activ, GatPoly, Metal1 to Metal5 and TopMetal1, as well as TopMetal2 with the
rest of the chip, and keep out of the SRAMs' own layouts. Sign-off does not
judge density on the block. The kit's density deck on the released GDS
(``make density-report``, study D1 in *Runs*) finds every one of those layers
below its minimum, from Activ at 33% (35% needed) to Metal5 at 9% and
TopMetal1 at 11%; only GatPoly, at 24%, meets its bound. With release 1.4's decap
cells, Activ (39%) and Metal1 (38%) meet their minimum as well (study D2);
Metal2 to Metal5 and TopMetal1 are unchanged.

Test
----

Every flip-flop is a scan flip-flop. ``scan_en`` high shifts, ``test_mode``
high bypasses the reset synchronisers. Chains 0 to 6 are clocked by ``clk``
and chain 7 by ``pclk``; each runs from ``scan_in[i]`` to ``scan_out[i]``.
Shift runs at 25 MHz on both clocks. Chains 0 to 6 hold 279 or 280
flip-flops and chain 7 holds 70. In release 1.1 chain 3 holds 281, with the
two status flip-flops just ahead of the handshake's acknowledge register. No capture-mode patterns have been
generated.

The SRAMs are outside the scan chains. In releases 1.0 to 1.4 their BIST
ports are tied off, so the chip cannot test the memory arrays through those
blocks (release 1.5 drives them, see *Memory self-test* below):

+-------------------------------------------+---------------------------------------+
| SRAM pins                                 | tied to                               |
+===========================================+=======================================+
| ``A_BIST_EN``, ``B_BIST_EN``              | 0 (BIST off)                          |
+-------------------------------------------+---------------------------------------+
| ``A_BIST_CLK``, ``A_BIST_MEN``,           | 0                                     |
| ``A_BIST_WEN``, ``A_BIST_REN``,           |                                       |
| ``A_BIST_ADDR``, ``A_BIST_DIN``,          |                                       |
| ``A_BIST_BM`` and the same on port B      |                                       |
+-------------------------------------------+---------------------------------------+
| ``A_DLY``, ``B_DLY``                      | 1, as the memory's datasheet requires |
+-------------------------------------------+---------------------------------------+
| ``A_BM``                                  | all ones (port A writes whole words)  |
+-------------------------------------------+---------------------------------------+
| ``A_REN``, ``B_WEN``, ``B_BM``, ``B_DIN`` | 0 (port A only writes, port B only    |
|                                           | reads)                                |
+-------------------------------------------+---------------------------------------+
| ``A_DOUT``                                | open                                  |
+-------------------------------------------+---------------------------------------+

Memory self-test
~~~~~~~~~~~~~~~~

Release 1.5 tests the four SRAMs of the block with March C- at the ``clk``
frequency, through APB alone. Run it on the tester or at power-up as follows:

1. Keep ``clk`` running at its functional period with ``scan_en`` and
   ``test_mode`` low and both resets released. The input stream may run on.
2. Write any value to ``MBIST_CTRL`` (0x010).
3. Wait at least 10,245 ``clk`` cycles (89.1 us at 8.695 ns) plus one APB
   transfer, or poll ``MBIST_STATUS`` (0x014) until bit 1 (done) is set.
4. Read ``MBIST_STATUS``. A passing test reads 0x00000002.

A failing test reads done with a fail bit per SRAM in bits 5:2 (bit 2 for the
SRAM of reflection tap 0), and bits 18:6 give the word address, the March
element and the background of the first miscompare (*Goldeneye-DPD
interface*, section *Memory self-test*). The word address and the bit map in
*Goldeneye-DPD specification*, section *Backgrounds and the bit map*, place
the failing row. The fail bits stay until the next start or ``rst_n``, and a
write to ``MBIST_CTRL`` while a test runs is ignored.

While the test runs, the reflection taps are zero and restart afterwards as
after a sync strobe, so ``dac_data`` differs from the normal output for about
10,250 words plus the shortest delay. Run the test while the DAC output is
not in use, or send a sync strobe after it. Coefficients, the stage states and
the FIR are kept. ``rst_n`` stops a test at once and leaves the SRAM contents
undefined, which the history masks. ``test_mode`` stops the BIST inputs, so
after scan assert ``rst_n`` and ``presetn`` before lowering ``test_mode`` and
before starting a test.

The self-test does not reach the SRAMs' functional inputs (``A_ADDR``,
``A_DIN``, ``A_MEN``, ``A_WEN``, ``B_ADDR``, ``B_MEN``, ``B_REN``) or their
hold delay cells, and scan shift does not observe them. To test them at speed,
run a stream check after the self-test: set all four reflection gains to
non-zero values with delays that differ in every address bit (the testbench's
cases use 8, 9, 10, 11 and 33, 257, 1000, 9), feed at least 1,100 words of
varied data after a sync strobe, and compare ``dac_data`` with the reference
model word by word. A fault on a functional address or data pin of one SRAM
then shows as wrong words from that tap. Without such a check these pins are
not covered.

With the self-test the SRAM pins are driven as follows:

+----------------------------------+------------------------------------+
| SRAM pins                        | driven by                          |
+==================================+====================================+
| ``A_BIST_CLK``, ``B_BIST_CLK``   | ``clk``, the same net as ``A_CLK`` |
|                                  | and ``B_CLK``                      |
+----------------------------------+------------------------------------+
| ``A_BIST_EN``, ``B_BIST_EN``     | the self-test, forced low while    |
|                                  | ``test_mode`` is high              |
+----------------------------------+------------------------------------+
| ``A_BIST_MEN``, ``A_BIST_WEN``,  | the self-test's BIST registers of  |
| ``A_BIST_ADDR``, ``A_BIST_DIN``, | that SRAM                          |
| ``B_BIST_MEN``, ``B_BIST_REN``,  |                                    |
| ``B_BIST_ADDR``                  |                                    |
+----------------------------------+------------------------------------+
| ``A_BIST_BM``                    | all ones                           |
+----------------------------------+------------------------------------+
| ``A_BIST_REN``, ``B_BIST_WEN``,  | 0                                  |
| ``B_BIST_DIN``, ``B_BIST_BM``    |                                    |
+----------------------------------+------------------------------------+
| ``A_MEN``, ``A_WEN``             | 1 except during a test (tied high  |
|                                  | before release 1.5)                |
+----------------------------------+------------------------------------+
