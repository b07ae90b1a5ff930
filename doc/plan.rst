Goldeneye-DPD specification
===========================

Goldeneye-DPD is the flux-line predistortion filter for one channel of the
qubit control chip. Each clock it takes one 32-bit word of two 16-bit samples,
passes it through two exponential-correction stages, a short dense FIR and four
reflection taps, and hands one word of two corrected samples to the DAC
interface exactly 10 clock cycles later. The block is one flat level, ``dpd``,
on IHP SG13G2, closed at 115 MHz at the slow corner (1.08 V, 125 C). It holds
about 34,000 standard cells and four ``RM_IHPSG13_2P_512x32_c2_bm_bist``
two-port SRAMs.

This document is the specification. The register map, port timing and the
outcome of colliding requests are in *Goldeneye-DPD interface*. The reference
model (``model/dpd_model.py``) computes exactly what this document states.

Samples and words
-----------------

A word carries two samples. The earlier sample ``x_e`` is in bits 15:0 and the
later sample ``x_o`` in bits 31:16, both 16-bit two's complement. Sample
``x[2k]`` is ``x_e`` of word ``k`` and ``x[2k+1]`` is its ``x_o``.

The pipeline advances on every clock and never stalls. A word taken while
``in_valid`` is low enters as two zero samples, so correction tails keep
decaying after a pulse ends. ``dac_data`` carries the filter output on every
clock.

``dac_valid`` marks the words that the DAC must use. It is low after a reset
of the ``clk`` domain, rises with the output of the first word taken with
``in_valid`` high, exactly the latency after that word, and then stays high
until the next reset of the ``clk`` domain. A gap in ``in_valid`` or a sync
strobe does not lower it. The corrections that follow a pulse (the
exponential tails and the echo corrections up to 1,000 samples later) leave
the block after the last valid input word, and they are part of the output, so
the DAC must consume every word while ``dac_valid`` is high.

Number formats
--------------

Every coefficient is an integer code; its value is the code times its LSB.

=================  =====  ========  =========  =====================  =========
term               bits   signed    LSB        range of values        reset
=================  =====  ========  =========  =====================  =========
``d`` decay        12     no        2^-12      0 to 4095/4096         0
``d2`` decay^2     12     no        2^-12      0 to 4095/4096         0
``w0`` weight      12     no        2^-12      0 to 4095/4096         0
``w1`` weight      12     no        2^-12      0 to 4095/4096         0
``A`` gain         12     yes       2^-11      -1 to 2047/2048        0
``h_i`` FIR tap    12     yes       2^-10      -2 to 2047/1024        ``h_0`` 1024, others 0
``r_k`` echo gain  10     yes       2^-11      -0.25 to 511/2048      0
``D_k`` delay      10     no        1 sample   8 to 1000              8
=================  =====  ========  =========  =====================  =========

Internal quantities, as integers in their own LSB:

====================  =====  ==========  ====================================
quantity              bits   LSB         note
====================  =====  ==========  ====================================
state ``S``           24     2^-8        signed, 16 integer and 8 fraction bits
even state ``S_e``    25     2^-8        signed, never saturates
input term ``U``      25     2^-8        signed
stage output          16     1           rounded half up, saturated
cascade output ``c``  16     1           output of the second stage
output accumulator    24     2^-4        signed, never overflows
====================  =====  ==========  ====================================

In the formulas below ``>>>`` is an arithmetic right shift, which is the floor
of the division. ``sat16`` and ``sat24`` clamp to the signed range of that width.
All products are exact before the shift.

Exponential-correction stage
----------------------------

Each stage adds a scaled low-pass copy of its input to the input,
``y = x + A*s``, where the state follows the unity-gain low-pass
``s[n] = d*s[n-1] + (1-d)*x[n]``. The gain is applied after the loop, so a long,
small correction is set as easily as a short one. The stage is evaluated two
samples at a time, and this two-sample recursion is the definition of the
function:

.. code-block:: text

   U      = ((w1 * x_e) >>> 4) + ((w0 * x_o) >>> 4)
   S_e    = ((d  * S)   >>> 12) + ((w0 * x_e) >>> 4)
   S_next = sat24(((d2 * S) >>> 12) + U)
   y_e    = sat16((256*x_e + ((A * S_e)    >>> 11) + 128) >>> 8)
   y_o    = sat16((256*x_o + ((A * S_next) >>> 11) + 128) >>> 8)

``S`` is the single state register, which holds the state after the later
sample of the previous word. ``S_next`` is written to it. The loop is therefore
one 12-by-24 multiply merged with the add of ``U`` and a saturation, closed in
one clock.

Coefficient recipe
~~~~~~~~~~~~~~~~~~

Software derives the five terms of a stage from the decay ``d`` (a code from 1
to 4095) and the gain ``A``:

.. code-block:: text

   d2 = round(d*d / 4096)        (round half up)
   w0 = 4096 - d
   w1 = 4096 - d2 - w0

With this recipe ``w0 + w1 = 4096 - d2``, so the state's DC gain is exactly one
and a settled step of height ``X`` gives a settled output of ``(1 + A) X``.
The floors of the loop and input products can leave the settled output of a
positive step up to ``3B + 0.5`` LSB from ``(1 + A) X``, no higher than
``(1 + A) X`` rounded half up for a positive ``A`` and no lower for a negative
one, with ``B`` as in *Floor residue*; at ``d`` = 4061
(about 0.5 us) and full gain that is about 1 LSB. The recipe cannot express ``d = 0``
(which needs ``w0 = 4096``); a stage is switched off by ``A = 0``. The time
constant is ``-T/ln(d/4096)`` with ``T`` = 4.348 ns, one sample at 230 MS/s;
``d`` = 3922, 4061, 4078 and 4087 give about 0.1, 0.5, 1 and 2 us.

Because ``d2`` is rounded, the two-sample stage is not bit-identical to the
one-sample filter ``s[n] = d*s[n-1] + (1-d)*x[n]``. The model shows the step
responses of the two forms to differ by at most the figure given in
*Tolerance of the two-sample form* below.

Tolerance of the two-sample form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a step of height ``X`` that saturates neither the state nor the output,
the output of a stage whose terms follow the recipe differs from that of the
one-sample filter with the same ``d`` and ``A``, computed without
quantisation, by at most 0.25% of the correction ``|A X|`` plus ``3B + 1``
LSB, where ``B`` is the figure defined in *Floor residue*. The relative part
comes from rounding ``d2``, which moves the pole of the two-sample loop by up
to half an LSB and gives at most 0.21% of the correction (at ``d`` = 4051,
about 0.4 us). The absolute part comes from the loop product and the two input
products, each of which floors away less than one state LSB per word, and from
the output rounding. At the four time constants of 0.1 to 2 us, with a step of
16384 and full gain, the largest difference is 26 LSB (0.16% of the
correction), at ``d`` = 4061.

Floor residue
~~~~~~~~~~~~~

Because the loop product floors, a negative state with zero input stops
decaying once ``(d2*S) >>> 12 = S``, which holds for
``-4096/(4096-d2) < S < 0``. The state then keeps this residue until the next
sync strobe or reset, and the output carries it scaled by ``A``. With
``B = |A| * 2^-8 * 4096/(4096-d2)`` sample LSBs, the idle output of a stage,
once its state has stopped changing after the input returned to zero,
satisfies ``|y| <= B + 0.5``, and is exactly 0 where ``B < 0.49``. ``B`` stays
below 0.49 at full gain for every ``d`` up to 4078 (about 1 us); at ``d`` =
4092 it is up to 2 LSB and at 4095 up to 8 LSB. Near the end of a long tail the
state falls by one state LSB per word, so at ``d`` = 4095 a full-scale state
takes about 16,000 idle words to settle. A positive residue is not possible,
since a positive state always decays to zero.

Dense FIR
---------

The FIR runs on the cascade output ``c`` with ``FIR_TAPS`` taps (a parameter,
1 to 4). Taps ``h_i`` with ``i >= FIR_TAPS`` do not exist. The block is built
with 4 taps, the count that brings it nearest its planned size of 34,000 cells
(31,528 cells at the first synthesis, against 27,830 with the 2 taps first
planned).

.. code-block:: text

   f[n] = sum over i < FIR_TAPS of ((h_i * c[n-i]) >>> 6)

``f`` is in the output accumulator's LSB (2^-4). A sample ``c[n-i]`` from
before the last clear (see *Sync strobe*) counts as zero. The FIR keeps the
last three cascade samples, so neither throughput nor latency depends on
``FIR_TAPS``.

Reflection taps
---------------

Four taps add delayed, scaled copies of the cascade output:

.. code-block:: text

   e[n] = sum over k < 4 of ((r_k * c[n - D_k]) >>> 7)

A delayed sample ``c[n - D_k]`` counts as zero when it was produced before the
last clear. The block output is

.. code-block:: text

   out[n] = sat16((f[n] + e[n] + 8) >>> 4)

With the reset values (``h_0 = 1.0``, every other term zero) the block passes
its input unchanged.

History memories
~~~~~~~~~~~~~~~~

Each SRAM holds an identical copy of the last 512 cascade words (1,024 samples)
and serves one reflection tap. Port A writes one word per clock at the write
pointer; port B of SRAM ``k`` reads the word that tap ``k`` needs.

For output word ``k`` and a delay ``D = 2m`` (even), both samples come from
cascade word ``k - m``. For an odd delay ``D = 2m + 1``, the later sample comes
from the lower half of word ``k - m`` and the earlier sample from the upper
half of word ``k - m - 1``, which is the previous read and is kept in a
register.

The history is timed by one rule. Cascade word ``j`` is written at edge
``j + 8`` and the read for output word ``k`` happens at edge ``k + 5`` (edge
numbers as in *Pipeline and latency*). At the smallest delay (``D = 8``,
``m = 4``) the word is therefore written one clock before it is read, and port A
and port B never address the same word on the same edge. At ``D = 1000`` the
read fetches word ``k - 500`` while word ``k - 3`` is being written, so the
reader is 497 words behind the writer, within the 512 words held.

A fill counter, cleared with the history, masks every delayed sample whose word
precedes the last clear, so stale or uninitialised SRAM data never reaches the
output. A read for such a word is skipped rather than performed, which also
keeps the two ports apart right after a clear, when the write pointer restarts.

Odd delays across a commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

When a commit gives tap ``k`` an odd delay that differs from its previous
delay, the kept previous read still holds a word fetched for the old delay
(even where, as from 8 to 9, it happens to be the right word). For
the first output word under the new coefficient set, the earlier sample of that
tap therefore contributes zero. Every later word, and a commit that leaves an
odd delay unchanged, uses the kept word as above.

Pipeline and latency
--------------------

Edge 0 is the clock edge that samples ``in_data`` into the input register. The
output register at the east edge is loaded at edge 10, so the latency is
exactly **10 clock cycles** for every coefficient setting and every
``FIR_TAPS``: a word sampled at edge ``t`` appears on ``dac_data`` right after
edge ``t + 10``. If it is the first valid word since a reset, ``dac_valid``
rises right after that edge too.

=====  =========================================  ====================================
edge   main path                                  read path for the same output word
=====  =========================================  ====================================
0      input register (west edge)
1      stage 1: products, ``U``
2      stage 1: state update, ``S_e``
3      stage 1: gain, round, saturate
4      stage 2: products, ``U``                   read address register
5      stage 2: state update, ``S_e``             SRAM read (port B)
6      stage 2 output, cascade output ``c``       read data capture
7      FIR products, history write register       odd-delay alignment
8      FIR sum, SRAM write (port A)               tap products
9      sum of FIR and taps
10     round, saturate, output register (east)
=====  =========================================  ====================================

The loop of each stage closes between edges 1 and 2 (stage 1) and 4 and 5
(stage 2); nothing else shares its cycle.

Sync strobe
-----------

``dac_sync`` clears the filter's state and history. It is sampled at the east
edge and carried west in two register stages. If ``dac_sync`` is high at edge
``t``, the word sampled at the input at edge ``t + 3`` carries a clear tag. Each
unit with state clears when the tagged word reaches it: both stage states, the
FIR's kept samples, the history write pointer and the fill counter. The stream
from the tagged word on is filtered exactly as after a reset, with the
coefficients that are in force, while words already in flight finish with the
old state. A strobe held high for several cycles tags several consecutive words.

Coefficients and commit
-----------------------

Software writes every coefficient over APB into a shadow register, then writes
the commit register. The commit tags the next word to enter the input register.
Each unit loads its working coefficients from the shadows when the tagged word
reaches the point where they are used, so every word is processed with exactly
one complete coefficient set. The acknowledge of the commit write waits until
the last unit has loaded, which is 10 to 12 clocks after the core takes the
write. APB transfers are therefore stalled, never refused, while a commit is in
flight. Shadow registers read back what was written; working registers cannot
be read.

A commit and a clear tag may fall on the same word; that word then sees the new
coefficients and a cleared state.

Reset
-----

``rst_n`` (clock ``clk``) and ``presetn`` (clock ``pclk``) are active low,
asserted asynchronously and released through two-flop reset synchronisers, so
each domain leaves reset on the second rising edge of its clock after the pin
rises. ``test_mode`` bypasses the synchronisers.

Every register in the ``clk`` domain is reset except the held response
register of the APB handshake: the filter is the identity, its state and
history are cleared, ``dac_valid`` and ``dac_data`` are zero, and ``in_valid``
is ignored. The first word taken after ``rst_n`` rises is the one
at the third rising edge of ``clk``, and that word is processed as the first
word after a clear. The APB slave's registers are reset by ``presetn``, except
the hold register, which needs none.

The outcome of a reset of either domain alone, in the middle of an APB
transfer, is given in *Goldeneye-DPD interface*, section *Resets and the APB
handshake*.

APB and the clock-domain crossing
---------------------------------

The APB slave runs on ``pclk`` and holds one transfer at a time. In the first
cycle of the access phase it captures address, write data, direction and a
one-bit transfer tag into a hold register, raises a request and keeps
``pready`` low. The slave raises the request on the ``pclk`` edge that samples
the first cycle of the access phase. The core performs the access on the third
``clk`` edge after that one, and a commit tags the word sampled on the ``clk``
edge after the one that performs it. The tag toggles with every request. The
request crosses into ``clk`` through a two-flop synchroniser (a four-phase level
handshake). The core
performs the access into its shadow or control registers, puts the read data,
the error flag and the tag it took into a held response register, and raises an
acknowledge that crosses back the same way. The hold and response registers are
the qualified data of the two crossings: each is written only while its
request or acknowledge is low and read only while it is high. Neither has a
reset. A reset of one domain can come while the other domain is reading the
register, and a reset that cleared it would change the data under the reader's
clock edge.

The slave completes the transfer (``pready`` high for one cycle) on an
acknowledge whose tag matches its own; an acknowledge with another tag is
ignored. It then drops the request and raises no new one until the
acknowledge has fallen. The core drops its acknowledge once it sees the
request low.

Two rules keep the handshake whole across a reset of either side.

* While the core serves a request, it records whether its synchronised request
  has gone low. If so, it finishes the access but does not acknowledge it, so a
  late acknowledge can never complete the next transfer.
* After its own reset, the core waits two cycles for its request synchroniser to
  flush. A request that is then still high is answered with an error
  acknowledge and nothing is performed, so every four-phase cycle completes.

The slave sees ``rst_n`` through a three-flop reset synchroniser on ``pclk``,
asserted at once and released on the third ``pclk`` edge. While it is asserted,
the slave ends any transfer in progress, or any that starts, with ``pslverr``
and drops its request. The flop that raises ``pslverr`` also forces ``prdata``
to zero, so the two agree even when ``rst_n`` falls at the slave's sampling
edge. The third edge comes after the core's flush at every
phase of the two clocks, so a transfer that starts once the slave sees the core
out of reset is served normally.

Clocks and modes
----------------

=========  ========  ==========================  ============================
clock      port      period                      domain
=========  ========  ==========================  ============================
``clk``    ``clk``   8.695 ns (115 MHz)          data path, SRAMs, coefficients
``pclk``   ``pclk``  20 ns (50 MHz)              APB slave, asynchronous to ``clk``
shift      both      40 ns (25 MHz)              both, in mode ``shift``
=========  ========  ==========================  ============================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Setup uncertainty is 0.26 ns and hold
uncertainty 0.05 ns in every mode, with 5% on-chip-variation derates.
Crossings between ``clk`` and ``pclk`` are bounded by a maximum delay that
ignores clock latency, with no hold check, and never by clock groups.

Every flip-flop is a scan flip-flop. There are eight chains, seven on ``clk``
and one on ``pclk``, so no chain mixes clocks and no lockup latch is needed.
Clock gates are ``sg13g2_slgcp_1`` cells behind the ``dpd_clock_gate``
wrapper, with the scan enable on their test input; they gate the shadow,
working and APB registers. No chain ends on the first stage of a synchroniser.

Floorplan
---------

The outline is a rectangle 1.4 wide by 1 high, sized so that standard cells
and SRAMs fill 52% of the core:

.. code-block:: text

   core area = (standard-cell area after scan + 4 x 685.49 x 219.77 um2) / 0.52

The standard-cell area is the synthesized netlist's, with every flip-flop
counted as its scan twin. For the first full pass (four FIR taps) this is
409,693 um2, so the core area is (409,693 + 602,601) / 0.52 = 1,946,719 um2,
or 1,650.88 by 1,179.20 um at 1.4:1. Snapped to the placement grid (0.48 um
sites, 3.78 um rows) the core is 1,650.72 by 1,179.36 um. The die adds two
rows (7.56 um) north and south and 10.56 um east and west, which keeps it at
1.4:1: 1,671.84 by 1,194.48 um, 1.997 mm2. The outline is fixed at RTL freeze
and does not grow after it.

The four SRAMs sit flush in the corners of the core. The north pair is in
orientation R0 and the south pair in MX, so every SRAM's pin edge faces the
central channel, which runs west to east and is about 700 um high. Each SRAM
has a 20 um placement halo. The data flow along the channel: the input
register and both correction stages at the west end, the FIR and the history
write in the middle, the final sum and the output register at the east end.
The gap between the north SRAMs takes the APB pins and slave, and the gap
between the south SRAMs takes the clock, reset and scan pins.

=====  =========================================================  =====
edge   ports                                                      pins
=====  =========================================================  =====
west   ``in_data``, ``in_valid``                                   33
east   ``dac_data``, ``dac_valid``, ``dac_sync``                   34
north  ``pclk``, ``presetn``, APB                                  83
south  ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan         20
=====  =========================================================  =====

Signals route on Metal1 to Metal5, and only Metal5 crosses an SRAM.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows. TopMetal1 straps, 4 um wide, run north to south
over the whole block, ``VDD`` and ``VSS`` alternating with each net every
75.6 um, joined to the rails by via stacks; they are the block's supply pins.
Metal5 straps run east to west over each SRAM every 20 um, where they cross
its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on ``VDD``, ``VSS!`` on
``VSS``), and join the TopMetal1 straps above. TopMetal2 is left to the chip.
The static drop is held within 3% on each rail with the supply fed at the
chip's TopMetal2 crossings, as *Goldeneye-DPD integration notes*, section
*Supply*, gives them.

Clock trees
~~~~~~~~~~~

The SRAMs' input hold time at the slow corner (0.9 to 1.0 ns) exceeds a
flip-flop's clock-to-output, so the SRAM clock pins get a branch of their own
that reaches them about 0.8 ns before the flip-flops' clock. The flip-flop
trees are balanced among themselves, with at most 8 loads on any clock net,
which is the kit's fanout limit. The earlier SRAM clock also widens the SRAM read path,
which has about 1 ns to spare without it.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit b09b772, after the first full pass to GDS and
sign-off showed no fault that needed an RTL change. The outline is frozen with
it: a core of 1,650.72 by 1,179.36 um (1.947 mm2) and a die of 1,671.84 by
1,194.48 um (1.997 mm2), width to height 1.4 to 1. The floorplan stage
measures 52.00% utilisation of that core by the synthesized cells, with every
flip-flop counted as its scan twin, and the four SRAMs. A later change to the
RTL needs a reason from a report, a review or a failing test.

A second review of the plan after the freeze led to two changes, with the
outline unchanged (*Goldeneye-DPD design review*, findings R8 and R9).
``dac_valid`` now stays high from the first valid word until the next reset,
and the APB response register has no reset, with ``prdata`` zeroed by the
slave's error flag. The floorplan stage then measures 52.01% utilisation of
the frozen core.

Release 1.1: clamp status
-------------------------

Release 1.1 adds the ``STATUS`` register, which tells software whether the
output clipped (*Goldeneye-DPD interface*, section *Clamp status*), and reads
revision 2 in ``ID``. Function, latency, throughput, ports, modes and every
other register are those of release 1.0.

``dpd_output`` flags a clamp of each kind from the sum registers, in the same
cycle as the saturation that loads ``dac_data`` at edge 10. ``dpd_regs`` holds
the two status bits, reset by the core reset, sets them from the flags, clears
them from the write data when the core performs a write to 0x00C, and returns
them as the read data of 0x00C. The set wins over the clear on one edge. The
write data and address come from the APB hold register, so the paths from it
to the status bits are new paths of the qualified ``pclk`` to ``clk``
crossing. As for the shadow registers, the core's one-cycle strobe that
performs the write gates them, so that with the strobe low a status bit's next
state is its own value or its flag. The existing bound on every path from
``pclk`` to ``clk`` covers them.

Release 1.0 was signed off and handed off, so release 1.1 is an engineering
change (ECO) on its routed database, not a new layout. The RTL of release 1.0
stays in the repository, and ``make`` still rebuilds its database. The change
to the RTL, the model and the tests is kept as a patch, which the build
applies to a copy of the repository. The copy's synthesis gives the reference
netlist. The layout change is a gate-level edit of the routed database,
proved equal to the reference netlist, which is proved equal to the patched
RTL:

* Two gates at the output unit's saturation logic decode the clamps. They tap
  the nets that already select the saturated value of each sample, one gate
  input on each, so that no new wire runs along the DAC-side paths. Their
  outputs are the only long wires of the change, about 1 mm to the status
  bits, and have a full cycle.
* Two scan flip-flops next to the response register hold the status bits,
  with the core reset that resets the rest of ``dpd_regs`` after the
  ``test_mode`` bypass. Nineteen more gates decode 0x00C, clear and set the
  bits, and correct the next state of the response register's bits 1:0 (the
  status bits and the new ``ID``) and of its error flag.
* New cells take free sites next to their loads, with every cell of release
  1.0 fixed, so that none moves, is resized or is removed.
* The flip-flops take their clock from the nearest leaf of the ungated
  flip-flop tree of ``clk`` that has room under the fanout limit of 8, never
  from a clock gate's tree or the SRAM branch, which runs about 0.8 ns early.
* The flip-flops join the ``clk`` chain that holds the handshake's
  acknowledge register, just ahead of it, so that chain grows by two.
* Only the nets whose pins change are routed again, and fill, GDS and every
  hand-off view are written as for release 1.0.

The DAC-side paths had about 1.6 ns of slack at the slow corner in release
1.0. The taps add one gate input each, a few femtofarads next to the tapped
gates.

The 125 MHz grade
-----------------

The 125 MHz grade runs ``clk`` at 8.0 ns, for a DAC clock of 1.0 GS/s divided
by 8, so the stream is 250 MS/s. Its function is that of release 1.1, the
released RTL with the clamp status change applied, and it is laid out anew
from synthesis. Everything else in the requirements stays: the port delays in
nanoseconds, the uncertainty (0.26 ns setup, 0.05 ns hold), the 5% derates,
``pclk`` at 50 MHz, scan shift at 25 MHz on both clocks, the latency of 10
cycles, two samples per clock, the cell ceiling and the 3% drop on each rail.

The grade keeps release 1.1's outline, signal pin shapes, pin order and
TopMetal1 supply straps, so that the chip can place either grade in the same
slot and feed it from the same TopMetal2 grid. The pins are copied from
release 1.0's floorplan, which release 1.1 kept, rather than placed again.
Sign-off holds them to release 1.1's routed layout, and the straps follow
from the same pitch and offset on the same die. The SRAMs stay in the corners
of the core with their pin edges facing the channel, and the same SRAM clock
branch and scan plan are used. Placement, the clock tree and repair are set
for the shorter period where the worst paths ask for it, and the record of
the grade's runs gives the reason for each change.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

Every ``clk`` budget loses 0.695 ns against release 1.1. The figures below
are taken at the slow corner with the 0.26 ns setup uncertainty and the 5%
derates. The last column subtracts 0.695 ns from release 1.1's sign-off slack
(run S10), which is the margin that the released layout would have at 8.0 ns.

============================  ===============================  =========================  ==============
path                          budget at 8.0 ns                 release 1.1 slack (ns)     less 0.695 ns
============================  ===============================  =========================  ==============
loop (``iir_loop``)           8.0 ns, one cycle                +1.230                     +0.535
``clk`` to ``clk``            8.0 ns                           +0.987 (history tap        +0.292
                                                               commit to the reflection
                                                               sum)
SRAM read to capture          8.0 ns plus the SRAM lead        +1.466                     +0.771
``in_data``, ``in_valid``     8.0 - 3.9 = 4.1 ns inside        +2.581                     +1.886
``dac_data``, ``dac_valid``   8.0 - 5.65 = 2.35 ns after       +1.636                     +0.941
                              launch
``dac_sync``                  8.0 - 5.65 = 2.35 ns before      +1.584                     +0.889
                              capture
``pclk`` to ``clk`` and back  8.0 ns maximum delay             +1.353                     +0.658
scan ports in ``func``        25% of 8.0 = 2.0 ns              hold +0.084 (``scan_in``)  unchanged
============================  ===============================  =========================  ==============

Port budgets count from the mean clock arrival at the registers, so the
insertion delay of the ``clk`` tree (1.41 ns at slow in release 1.1) does not
come out of the 2.35 ns at the DAC. What does is the output register's
clock-to-output (about 0.4 ns at slow), the buffer and wire to the east pins,
and the output register's clock arriving later than the mean. A register
placed 500 um from its pin loses about 0.3 ns in wire and buffers. The output
register and the ``dac_sync`` capture register must therefore sit next to the
east pins. The long wire then lies before the output register, on the path
from the reflection taps (fed by the capture registers at the four SRAMs' pin
edges) through the final sum, which is the ``clk`` path with the least margin.

Counting from the mean arrival assumes that the chip's clock tree reaches the
block's ``clk`` pin early by the block's insertion delay, so that the block's
registers and the DAC's retiming front end see the same edge. The timing
models carry the insertion in every clock-to-output and setup arc, and
*Goldeneye-DPD integration notes*, section *Clocks and resets*, asks the chip
to balance against it. So that one chip tree serves either grade, the grade's
mean register insertion must stay within 0.15 ns of release 1.1's (1.409 ns at
slow with maximum RC, 0.588 ns at fast with minimum RC). A difference of that
size moves the DAC margins by the same amount and is covered by them.

The loop keeps its structure: the state register (a scan flip-flop, whose
input multiplexer adds about 0.2 ns of setup against a plain flip-flop), the
12-by-24 product merged with the three-input add, and the state's fanout tree,
with 5% late derate on every cell and wire. At release 1.1 it uses 7.2 ns of
the 8.695 ns, which leaves +0.54 ns at 8.0 ns before any gain from a
synthesis for the shorter period.

SRAM read and hold at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read data is captured by scan flip-flops just outside each SRAM's halo,
with no logic in between. At the slow corner the SRAM's ``B_CLK`` to
``B_DOUT`` delay spans 6.56 to 6.86 ns over its table and is about 6.62 ns at a
capture flip-flop's load and a sharp clock edge, 6.95 ns with the 5% late
derate. The scan flip-flop's setup is 0.32 ns. The SRAM clock pins are reached
about 0.9 ns before the capture flip-flops (1.342 ns early-derated to 1.275,
against 0.502 ns late-derated to 0.527), which lengthens the read cycle by
0.748 ns:

.. code-block:: text

   slack = 8.0 + lead (0.748) - access (6.95) - setup (0.32)
           - uncertainty (0.26) - wire (about 0.02)
         = about +1.20 ns

The worst read in release 1.1's sign-off, at the capture flip-flop with the
longest wire, leaves +1.466 ns at 8.695 ns, so +0.771 ns at 8.0 ns, and that
figure is the one to hold the grade to. The lead must not shrink in the grade. The SRAM input hold does not
depend on the period: at the slow corner the address and write data need 0.91
to 1.01 ns of hold (up to 1.38 ns at a slow clock edge), and about 0.4 ns at
the fast corner, against a clock-to-output of 0.13 to 0.32 ns and a lead of
0.9 ns (slow) and 0.37 ns (fast). Delay cells on the SRAM inputs close the
rest, as in release 1.1, where the worst hold at fast is +0.084 ns.

Exceptions at 8.0 ns
~~~~~~~~~~~~~~~~~~~~

The constraints of the grade are the ``func`` constraints with the period set
to 8.0 ns, and the ``shift`` constraints unchanged. Every bound that follows
the period follows it:

* The bound on every path between ``clk`` and ``pclk`` is one ``clk`` period,
  8.0 ns. Each such path ends at a synchroniser or at a register that is
  loaded only after a synchroniser has passed the request or acknowledge,
  which takes at least two edges of the receiving clock after the data is
  written (16 ns on ``clk`` and 40 ns on ``pclk``), so one ``clk`` period is
  still a safe bound.
* The bound on ``rst_n`` is one ``clk`` period and on ``presetn`` one
  ``pclk`` period, because each is released through a two-flop synchroniser
  whose first stage may take it at any edge.
* The case analysis on ``scan_en`` and ``test_mode`` and the hold exceptions
  on the asynchronous resets do not depend on the period.

Power, drop and slot
~~~~~~~~~~~~~~~~~~~~

Power scales with the clock. Release 1.1's workload power of 58.3 mW at 115
MHz gives about 63 mW at 125 MHz, and its 0.048% static drop about 0.052%,
against 3%. The chip feeds the grade exactly as release 1.1, at the crossings
of its TopMetal2 straps with the block's TopMetal1 straps (*Goldeneye-DPD
integration notes*, section *Supply*), in any of the four allowed
orientations.

Power integrity
---------------

Release 1.4 places the kit's decap cells (``sg13g2_decap_4`` and
``sg13g2_decap_8``) in the free row sites of release 1.1 and of the 125 MHz
grade. This section sizes the capacitance that they must add. Every figure in
it is an estimate that rests on the assumptions listed at its end. No dynamic
drop analysis has been run on either layout.

A decap cell sits between ``VDD`` and ``VSS``. The charge that the logic draws
from ``VDD`` in a cycle returns through ``VSS`` in the same cycle, so the
charge, the droop and the capacitance below hold for each rail, and one
capacitance serves both.

Charge per cycle
~~~~~~~~~~~~~~~~

The workload power is that of sign-off's power check on the release 1.3
layouts, configurations ``dpd-eco`` and ``dpd125`` (the recorded figures that
run S16 compared with). It is computed at the typical corner (1.2 V, 25 C)
with the activity of the testbench's workload. The check's table per instance
gives the four SRAMs apart, and they are left out of the budget because each
macro carries its own decoupling. The charge that the standard cells draw in
one ``clk`` cycle is their power times the period, divided by 1.2 V.

==================  ======================  ======================
figure              115 MHz (release 1.1)   125 MHz (grade)
==================  ======================  ======================
period              8.695 ns                8.0 ns
workload power      58.30 mW                62.85 mW
four SRAMs          35.34 mW                38.41 mW
standard cells      22.96 mW                24.44 mW
charge per cycle    166.4 pC                163.0 pC
mean current        19.1 mA                 20.4 mA
==================  ======================  ======================

Current profile
~~~~~~~~~~~~~~~

The charge is not drawn evenly over the cycle. At the typical corner the
clock tree reaches the flip-flops about 0.9 ns after the edge at the pin
(sign-off's mean arrival is 0.91 ns at 115 MHz and 0.90 ns at 125 MHz), and
the clock tree and the flip-flops take 60% of the standard cells' power (3.68
and 10.18 mW of 22.96 mW at 115 MHz). Most of the rest is drawn by the logic
that settles behind them. The budget therefore takes the current as a
triangular pulse that starts at the clock edge and ends 3.0 ns later, at
either period.

Within one cycle the chip's supply, through its TopMetal2 grid and the
package, is taken to deliver only the mean current. The charge of the pulse
above the mean current must then come from capacitance inside the block. For
a triangle of width ``t_p`` in a period ``T``, that share of the charge is
``(1 - t_p / 2T)^2``.

====================================  ===========  ===========
figure                                8.695 ns     8.0 ns
====================================  ===========  ===========
pulse width, share of the cycle       34.5%        37.5%
peak current                          110.9 mA     108.6 mA
share from local capacitance          0.685        0.660
charge from local capacitance         113.9 pC     107.6 pC
====================================  ===========  ===========

The share changes slowly with the pulse width. A pulse of 1.5 ns raises it to
0.83 at 8.695 ns.

Droop budget
~~~~~~~~~~~~

The cells are timed at the slow corner, 1.08 V, which leaves 120 mV between
``VDD`` and ``VSS`` at a cell against the nominal 1.2 V. The specification's
static drop of 3% on each rail takes 72 mV of it, because the drops of the
two rails add at a cell. Of the 48 mV left, half is kept for the chip (the
tolerance of its supply, the package and the drop of its own grid above the
block). The other half, 24 mV, is the block's dynamic droop. The ``VDD`` and
``VSS`` straps alternate at one pitch, so the droop is split equally between
the rails.

=======================================  ===============  =========
share                                    ``VDD`` to       each rail
                                         ``VSS``
=======================================  ===============  =========
nominal less the slow corner             120 mV           60 mV
block static drop, 3% on each rail       72 mV            36 mV
chip supply, package and grid            24 mV            12 mV
block dynamic droop                      24 mV            12 mV
=======================================  ===============  =========

The budget is held to the static limit rather than to release 1.1's measured
drop (0.58 mV on ``VDD``), so that it holds for any layout that meets the
limit. If you give the block a larger share of the droop, the capacitance
below scales with its inverse.

Capacitance needed
~~~~~~~~~~~~~~~~~~

The local capacitance must deliver the charge of the pulse within the droop,
so it is the local charge divided by 24 mV. Part of it is already in the
block. A net that does not switch in a cycle is held at one rail by its
driver, and its wire and the gates of its loads then act as capacitance
between the rails. The typical parasitics and the workload activity of the
same power check were summed over every net, with the Liberty input
capacitance of the loads at the typical corner. Each net's capacitance is
weighted by the share of cycles in which it does not switch to give the idle
figure.

============================================  ===========  ===========
figure                                        115 MHz      125 MHz
============================================  ===========  ===========
wire capacitance                              191.8 pF     185.6 pF
input pin capacitance                         284.0 pF     286.8 pF
idle in a mean cycle                          380.4 pF     379.8 pF
============================================  ===========  ===========

The budget counts half of the idle figure, because only the part of a held
net's capacitance that faces the opposite rail decouples. The n-wells, the
cells' internal nodes and their drain junctions are not counted, which errs
towards more decap.

============================================  ===========  ===========
figure                                        8.695 ns     8.0 ns
============================================  ===========  ===========
local capacitance needed                      4,747 pF     4,482 pF
intrinsic capacitance counted                 190 pF       190 pF
net capacitance from decap cells, per rail    4,557 pF     4,292 pF
============================================  ===========  ===========

Decap cells
~~~~~~~~~~~

Each decap cell is an NMOS transistor with its gate on ``VDD`` and a PMOS
transistor with its gate on ``VSS``, each with source, drain and body on the
other rail. Both channels are inverted, so the whole gate area lies between
the rails. The device sizes are those of the kit's cell netlist (*IHP SG13G2
standard cell library*, CDL netlist, cells ``sg13g2_decap_4`` and
``sg13g2_decap_8``) and the cell sizes those of its LEF. The oxide
capacitance comes from the kit's low-voltage MOS models (*IHP SG13G2 ngspice
models*, library SG13G2_dev, PSP 103.6, models ``sg13_lv_nmos`` and
``sg13_lv_pmos``), whose
oxide thickness ``TOXO`` is 2.2404 nm (NMOS) and 1.9704 nm (PMOS) with a
relative permittivity of 3.9. That gives 15.41 fF/um2 and 17.52 fF/um2.

==================  ==============  ===========  =============  =============  =========  =============  =============  ========
cell                size (um)       area (um2)   NMOS W x L     PMOS W x L     oxide      simulated,     simulated,     used
                                                 (um)           (um)                      1.2 V, 25 C    1.08 V, 125 C
==================  ==============  ===========  =============  =============  =========  =============  =============  ========
``sg13g2_decap_4``  1.92 x 3.78     7.26         0.42 x 1.0     1.0 x 1.0      24.0 fF    17.9 fF        17.1 fF        17.1 fF
``sg13g2_decap_8``  3.36 x 3.78     12.70        0.84 x 1.0     2.0 x 1.0      48.0 fF    35.5 fF        33.8 fF        33.8 fF
==================  ==============  ===========  =============  =============  =========  =============  =============  ========

The oxide figure is an upper bound, because it leaves out the depletion of
the gate and the depth of the inversion charge, which the PSP model includes.
A small-signal simulation of the cell netlist with the kit's models (ngspice
45, at 10 MHz, typical and slow MOS corners) gives 74% of it at the typical
corner and 70% at the slow one. It was run
for this estimate and is not part of the repository's flow. The budget uses
the simulated figure at the slow corner, the lowest of the three. Each
``sg13g2_decap_8`` leaks 0.79 nW in the kit's Liberty at the typical corner,
or about 0.1 mW for the count below.

Decap count
~~~~~~~~~~~

``sg13g2_decap_8`` gives 2.66 fF/um2 against 2.36 fF/um2 for
``sg13g2_decap_4``, so the budget is counted in ``sg13g2_decap_8`` cells.

============================================  ===========  ===========
figure                                        8.695 ns     8.0 ns
============================================  ===========  ===========
``sg13g2_decap_8`` cells for the net figure   134,800      127,000
their area                                    1.71 mm2     1.61 mm2
============================================  ===========  ===========

For comparison, the core less the four SRAMs and release 1.1's standard cells
(1,946,793 less 602,601 less 443,033 um2) leaves about 0.90 mm2, before the
SRAM halos are taken out. The budget is therefore larger than the free sites
can hold at either period. Release 1.4's decap stage found 0.82 mm2 of free
sites in release 1.1 and filled 94.8% of them with 2,058 pF of decap (2,050
pF in the grade), about 45% of the budget (run J1 in *Runs*). Most of it lies
away from the dense logic, in the corners and the channel between the SRAMs:
counted only up to each 75.6 um tile's share of the requirement, by its
standard-cell area, 1,011 pF (22%) sits in the tile that it serves. Under the
assumptions below, the decap placed holds the droop to about 51 mV (48 mV in
the grade) at best, against the 24 mV budgeted. The shortfall is an open item
of release 1.4.

Checking a layout
~~~~~~~~~~~~~~~~~

``scripts/decap_budget.py`` reads the ``COMPONENTS`` section of a DEF, counts
the placed decap cells by master, totals their capacitance with the figures
used above, and compares the total on each rail with the net figure of
*Capacitance needed* that you pass with ``--required-pf``. It exits 0 when the
decap meets the figure and 1 when it is short. It exits 2 when the DEF cannot
be read, has no ``COMPONENTS`` section or no placed cell, or holds a decap
master without a figure. With ``--lef`` it also gives the decap that lies in
the 75.6 um tile of the logic that it serves, counted up to each tile's share
of the requirement by standard-cell area; that figure is reported, not
judged. With ``--pending`` and ``--key``, a shortfall listed as an open item
passes as open only while the placed decap holds the open item's figure
(``--floor-pf``), and a listed item whose budget is met fails until its row is
removed. ``--self-test`` runs the check on a copy of the DEF with every decap
removed and requires exit 1, compares the counts by master with a plain count
of the DEF's text, and requires the verdict to turn between 0.999 and 1.001
times the placed figure. ``--report`` writes the figures as a table for the
records. Release 1.1's final DEF, which holds no decap, gives 0 pF placed and
exit 1.

Assumptions
~~~~~~~~~~~

* The workload's mean charge per cycle at the typical corner stands for
  every cycle, although a busier cycle draws more. The activity comes from a
  simulation without cell delays, so glitches are left out. At the slow
  corner's lower voltage the charge per cycle would be smaller.
* The SRAMs carry their own decoupling and draw nothing from the decap cells.
* The current is a triangular pulse that starts at the clock edge and ends
  3.0 ns later, and the chip's supply delivers only the mean current within a
  cycle. The local capacitance is recharged before the next edge.
* The 120 mV between the nominal supply and the slow corner is shared as
  72 mV of static drop (3% on each rail), 24 mV for the chip and 24 mV of
  dynamic droop, split equally between ``VDD`` and ``VSS``.
* Half of the capacitance of nets that do not switch in a mean cycle
  decouples. The n-wells, the cells' internal nodes and the drain junctions
  are not counted.
* Each decap cell gives its simulated capacitance at the slow corner.
* The decap is spread with the logic that it serves, so the rail resistance
  between a cell and its decap is neglected.

Release 1.5: memory self-test
-----------------------------

Release 1.5 lets the chip test the four history SRAMs of the block at the
functional clock through APB alone, on its tester or at power-up. A self-test
unit, ``dpd_mbist``, runs March C- on all four SRAMs at once through the
macros' own BIST inputs, compares the read data in the capture registers that
``dpd_history`` already has under each SRAM's pin edge, and reports the result
in ``MBIST_STATUS`` (*Goldeneye-DPD interface*, section *Memory self-test*).
``ID`` reads revision 3. The ports, the filter function, the latency and every
other register are those of release 1.1, and the block is laid out anew in
release 1.1's slot at 8.695 ns. The RTL change is a patch applied after the
clamp status patch.

March and its order
~~~~~~~~~~~~~~~~~~~

The test runs March C- twice, first with the solid background and then with
the checkerboard. ``0`` below means the background's value of a bit and ``1``
its complement.

=======  ==============  =========  ===========  ==========
element  operations      addresses  operations   operations
                                    per address  per pass
=======  ==============  =========  ===========  ==========
0        ``w0``          0 to 511   1            512
1        ``r0, w1``      0 to 511   2            1,024
2        ``r1, w0``      0 to 511   2            1,024
3        ``r0, w1``      511 to 0   2            1,024
4        ``r1, w0``      511 to 0   2            1,024
5        ``r0``          0 to 511   1            512
=======  ==============  =========  ===========  ==========

Each pass has 5,120 operations, and the test has 10,240. Exactly one port
operation is issued per clock, in March order. Port B reads through
``B_BIST_*`` and port A writes through ``A_BIST_*``, the directions that the
function uses. Within an element of two operations, port B reads word ``a``,
port A writes word ``a`` on the next edge, and port B reads the next word on
the edge after, so every read sees every earlier write and the two ports are
never enabled on the same edge. One 9-bit address register per SRAM drives
both ``A_BIST_ADDR`` and ``B_BIST_ADDR``. The next element, and the
checkerboard pass after the solid one, follow on the next clock without a gap.

Write data comes from two registers per SRAM, one for the even and one for
the odd data bits, each fanned out to 16 pins of ``A_BIST_DIN``. Both carry
the same value, and the split only halves the fanout. ``A_BIST_BM`` is tied
high, and port A's BIST read enable and port B's BIST write enable, data and
mask are tied low.

Backgrounds and the bit map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solid background writes 0 into every bit for ``w0`` and 1 for ``w1``. The
checkerboard is defined by the cells' physical places, so it rests on the
memory's bit map, which was read from the kit's netlist and layout of
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (run T1):

* The array is 128 rows by 128 columns in two halves of 64 columns, with the
  row decoders between them. Bits 0 to 15 lie in the left half and bits 16
  to 31 in the right one, and every word line runs through both.
* The word line is selected by ``a[8:2]``, and rows lie in address order.
  Each data bit has four columns side by side, selected by ``a[1:0]``, so the
  column mux is 4 and words ``4r`` to ``4r + 3`` share row ``r``. (The
  datasheet's "column mux 2" counts the column address bits.)
* Along a row, the right half holds bit 16's columns for ``a[1:0]`` = 0 to 3
  from the centre out, then bit 17's, and so on. The left half is its mirror
  image.
* No bit line or cell stores the complement: a 1 written is a 1 in every
  cell.

Under this map the pattern ``p(a) = a[0] XOR a[2]``, written into every bit
of word ``a``, gives every cell the opposite value of each of its four
neighbours, across the tap strips too. The plan's ``a[0] XOR a[1]`` assumed a
column mux of 2, and on the real map it gives stripes of two columns and
equal values in neighbouring rows. The checkerboard's ``w0`` writes ``p(a)``
into every bit and ``w1`` writes its complement.

The map was read from the netlist's decoders and from the layout's labels and
shapes. The word-line and bit-line links between the decoders, the column
circuits and the array were matched by position, not extracted, and only the
lowest band of 16 rows was extracted. Neither LVS nor a circuit simulation of
the macro was run.

Schedule of a test
~~~~~~~~~~~~~~~~~~

Edge ``S`` is the ``clk`` edge on which the core performs the write to
``MBIST_CTRL`` (*Goldeneye-DPD interface*, section *Transfer timing*). Every
figure below counts from it. The SRAM samples an operation one edge after the
BIST registers issue it.

===============  ==============================================================
edge             event
===============  ==============================================================
``S``            running set, done and the fail fields cleared, the
                 history's test window opens
``S + 1``        the functional memory enables of both ports are held low
                 from here on
``S + 2``        ``A_BIST_EN`` and ``B_BIST_EN`` rise
``S + 3 + k``    operation ``k`` (0 to 10,239) issued; the SRAM performs it at
                 ``S + 4 + k``
``S + 10,242``   last operation (``r0`` of word 511, element 5, checkerboard)
                 issued
``S + 10,243``   BIST memory enables low from here on
``S + 10,244``   ``A_BIST_EN`` and ``B_BIST_EN`` fall
``E``            done set, running cleared, the last compare in the fail
                 fields, the history's test window closes (``E = S + 10,245``)
``E + 1``        functional memory enables released
===============  ==============================================================

A test therefore takes **10,245 clocks** from ``S`` to ``E``, 89.08 us at
8.695 ns. ``MBIST_STATUS`` shows done from the first read performed after
``E``. The APB transfers that start the test and read its status add their
own handshake time (*Goldeneye-DPD interface*, section *Transfer timing*).

Compare
~~~~~~~

A read performed by the SRAM at edge ``t`` is loaded into the capture register
of its tap at edge ``t + 1``, as in function, and compared at edge ``t + 2``,
when the fail bit of that SRAM and the first-failure fields are updated. The
expected word is the element's ``0`` or ``1`` for the address, carried beside
the read in two register stages. One compare tree per SRAM XORs the 32 captured
bits with the expected bit and ORs the result. The tree's inputs are the
capture register ANDed with a compare enable that is high only in a cycle that
holds a test read, so outside a test the tree stays at zero and does not
switch with the cascade data.

A fail bit is sticky until the next start. The first-failure fields take the
address, element and background of the first edge on which any SRAM
miscompares, and keep them to the end of the test. If several SRAMs miscompare
on that edge, each sets its fail bit and they share the fields.

Switching the memories to their BIST inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST clock pins of each port take the same ``clk`` net as the functional
clock pin inside ``dpd_sram``, so each SRAM stays one load group of the SRAM
clock branch. The macro selects its internal clock and inputs by
``*_BIST_EN``, and its Liberty has no timing check on ``*_BIST_EN``, so no
timing report covers the switch. ``*_BIST_EN`` therefore changes only on an
edge at which both the functional and the BIST memory enables of that port
(``A_MEN``, ``A_WEN``, ``A_BIST_MEN``, ``A_BIST_WEN``, and ``B_MEN``,
``B_REN``, ``B_BIST_MEN``, ``B_BIST_REN``) were low in the cycle before and
stay low in the cycle after. The schedule above meets this at ``S + 2`` and
``S + 10,244``. A reset of the ``clk`` domain and ``test_mode`` are the only
exceptions: ``rst_n`` clears the BIST registers at once, and ``test_mode``
forces every ``*_BIST_EN`` low through a gate at the macro pins while it is
high. After scan every register holds scan data, so the chip asserts both
resets before it lowers ``test_mode``.

In release 1.1, ``A_MEN`` and ``A_WEN`` are tied high and port A writes on
every clock. In release 1.5 both follow the history's test window, so they are
low from ``S + 1`` to ``E``. ``B_MEN`` and ``B_REN`` are the read enables of
release 1.1, forced low in the same cycles.

History during a test
~~~~~~~~~~~~~~~~~~~~~

While the window is open, the history takes no cascade word and every tap is
masked. A word whose read address is formed (its edge 4) at ``S + 1`` to
``E`` clears the write pointer and the fill counter as a clear tag does, so it
reads nothing and gets zero from all four taps. The last such word, at edge 4
on ``E``, is written at address 0 as the first word of the restarted history.
The loops, the FIR, ``dac_data`` and ``dac_valid`` run on, the latency stays
10 cycles, and no coefficient changes. The filter's states are not cleared.

In terms of output samples, a tap of delay ``D_k`` contributes to output
sample ``n`` only if the cascade sample ``n - D_k`` belongs to the restart
word or a later one, exactly as after a sync strobe whose tagged word is the
restart word. A sync strobe or a commit during a test acts as usual on every
unit that it reaches and does not end the test. The words on ``dac_data``
that this affects are given in *Goldeneye-DPD interface*, section *Memory
self-test*.

Timing of the BIST inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST inputs carry the macro's hold requirement of 0.91 to 1.01 ns at the
slow corner, against 0.13 to 0.32 ns of clock-to-output of a flip-flop, as the
functional inputs do (design review R7). The SRAM clock branch runs about
0.8 ns ahead of the register trees and relieves most of it, and delay cells
close the rest. The BIST registers therefore sit beside their SRAM and take
leaves of the ordinary register tree, never the SRAM branch, which would lose
that lead and fail hold in ``shift``. Hold is met at every BIST input in
``func`` and ``shift``, at slow and fast. Setup has the whole cycle, because
every BIST input comes straight from a register.

Registers, clock gate and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The self-test adds 126 registers and 581 cells to the synthesized netlist
(32,144 cells and 2,152 registers against release 1.1's 31,563 and 2,026),
and 9,490 um2 of cell area before the registers become scan flip-flops, about
1,800 um2 more after. The plan had estimated about 190 registers and 1,200
cells. The sequencer and the result fields have 37 registers, each SRAM's
bank of BIST registers has 14, the two stages that carry each read to its
compare have 30, and the history's restart tag has 3.
At the workload, sign-off's power analysis of the routed block gives
59.15 mW, against 58.30 mW for release 1.1 and 58.35 mW for release 1.1 with
decap (runs S25 and S19). The SRAMs take 35.35 mW in both. The cells named
for the self-test take 0.016 mW, since their clock is gated and their compare
inputs are held. The rest of the rise, about 0.8 mW in the standard cells,
comes with the new layout, whose logic is spread over every row to make room
for decap beside it, so that its nets and clock tree are longer.

Every register of ``dpd_mbist`` sits behind one clock gate that is open only
on the edges from ``S`` to ``E + 1``, and in reset, so the self-test costs
the workload only the gates' leakage and the clock gate's own load. Every new
flip-flop is a scan flip-flop in the seven ``clk`` chains, and the clock gate
opens during shift. The start and the status pass through the existing APB
handshake, so there is no new clock-domain crossing.

What the test covers
~~~~~~~~~~~~~~~~~~~~

The test covers the four arrays with their decoders, sense amplifiers and
write drivers as the BIST inputs reach them, the macros' BIST inputs, and
``B_DOUT`` up to the capture registers. March C- detects stuck-at,
transition, address decoder faults, and inversion and idempotent coupling
faults between any two cells, including the neighbouring-word coupling of
two cells in one row.

It does not cover the functional SRAM inputs (``A_ADDR``, ``A_DIN``,
``A_MEN``, ``A_WEN``, ``B_ADDR``, ``B_MEN``, ``B_REN``) or their hold delay
cells, because the test drives the BIST pins instead, and scan shift does not
observe them either. A stream with reflection taps at delays that exercise
every address bit, compared against the reference model, covers them at
speed (*Goldeneye-DPD integration notes*, section *Memory self-test*).


Units
-----

=================  ============================================================
unit               contents
=================  ============================================================
``dpd_iir_stage``  input term, even state, loop, gain and stage outputs (two)
``dpd_fir``        ``FIR_TAPS`` taps on two samples per clock, kept samples
``dpd_history``    write pointer, fill counter, four SRAMs, read addresses,
                   capture and odd-delay alignment
``dpd_reflect``    four tap products with their masks
``dpd_output``     final sum, round, saturate, output register, ``dac_valid``
``dpd_sync_ctrl``  ``dac_sync`` capture, transport and clear tag
``dpd_apb``        APB slave and its half of the handshake (``pclk``)
``dpd_regs``       core half of the handshake, shadow registers, commit
``dpd_mbist``      memory self-test: March sequencer, BIST registers and
                   compare trees of the four SRAMs (release 1.5)
wrappers           ``dpd_sram``, ``dpd_clock_gate``, ``dpd_sync_cell``,
                   ``dpd_reset_sync``
=================  ============================================================
