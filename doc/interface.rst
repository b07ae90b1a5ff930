Goldeneye-DPD interface
=======================

This document gives what you see at the ports and registers of ``dpd``. The
filter function, number formats and pipeline are in *Goldeneye-DPD
specification*.

Ports
-----

Every input is driven by a ``sg13g2_buf_4`` and every output drives 20 fF.
Budgets count from the mean clock arrival at the block's registers.

=================  =====  =====  =========  ===================================================
port               dir    bits   edge       function and timing in ``func``
=================  =====  =====  =========  ===================================================
``clk``            in     1      south      main clock, 8.695 ns
``rst_n``          in     1      south      ``clk`` domain reset, active low, asynchronous
``scan_en``        in     1      south      scan shift enable
``test_mode``      in     1      south      test mode: bypasses reset synchronisers
``scan_in``        in     8      south      scan chain inputs, 25% of the period
``scan_out``       out    8      south      scan chain outputs, 25% of the period
``in_data``        in     32     west       two samples, earlier in 15:0; input delay 3.9 ns
``in_valid``       in     1      west       word valid; input delay 3.9 ns
``dac_data``       out    32     east       two output samples; output delay 5.65 ns
``dac_valid``      out    1      east       output words in use (see below); output delay 5.65 ns
``dac_sync``       in     1      east       clears state and history; input delay 5.65 ns
``pclk``           in     1      north      APB clock, 20 ns, asynchronous to ``clk``
``presetn``        in     1      north      APB reset, active low, asynchronous
``paddr``          in     12     north      byte address; input delay 8 ns on ``pclk``
``psel``           in     1      north      APB select; 8 ns
``penable``        in     1      north      APB enable; 8 ns
``pwrite``         in     1      north      APB direction; 8 ns
``pwdata``         in     32     north      write data; 8 ns
``prdata``         out    32     north      read data; output delay 8 ns
``pready``         out    1      north      transfer done; 8 ns
``pslverr``        out    1      north      transfer error, valid with ``pready``; 8 ns
=================  =====  =====  =========  ===================================================

In mode ``shift`` both clocks run at 40 ns and every port has 25% of the period
as its budget.

Register map
------------

The slave implements APB without ``pprot`` and ``pstrb``. Addresses are byte
addresses; every register is 32 bits wide at a word-aligned address. Bits
that a field does not use read as zero and are ignored on writes. Signed fields
read back as the 12 or 10 bits written, not sign-extended.

==========================  ========  ======  ==================  ==========================
address                     name      access  field               reset
==========================  ========  ======  ==================  ==========================
0x000                       ID        RO      31:0                0x44504403 (release 1.5)
0x004                       CONFIG    RO      2:0 ``FIR_TAPS``,   ``FIR_TAPS``, 10
                                              15:8 latency
0x008                       COMMIT    WO      any write commits   reads as 0
0x00C                       STATUS    RW1C    0 clamped high,     0
                                              1 clamped low
0x010                       MBIST\_   WO      any write starts    reads as 0
                            CTRL              a memory self-test
0x014                       MBIST\_   RO      18:0, see *Memory   0
                            STATUS            self-test*
0x100, 0x140                DECAY     RW      11:0 ``d``          0
0x104, 0x144                DECAY2    RW      11:0 ``d2``         0
0x108, 0x148                WEIGHT0   RW      11:0 ``w0``         0
0x10C, 0x14C                WEIGHT1   RW      11:0 ``w1``         0
0x110, 0x150                GAIN      RW      11:0 ``A``          0
0x200 + 4i, i < FIR_TAPS    TAP       RW      11:0 ``h_i``        0x400 for i = 0, else 0
0x300 + 8k, k < 4           ECHO      RW      9:0 ``r_k``         0
0x304 + 8k, k < 4           DELAY     RW      9:0 ``D_k``         8
==========================  ========  ======  ==================  ==========================

The first address of a pair belongs to stage 1 and the second to stage 2.
``CONFIG`` reads 0x00000A04 with the built ``FIR_TAPS`` = 4.

A write to ``DELAY`` takes bits 9:0 of the write data, clamps them to 8 to
1000 and stores the result, which reads back (writing 0x400 stores 8). Every coefficient register is a shadow: it takes effect only at
the next commit.

``STATUS`` and the revision in ``ID`` came with release 1.1. Release 1.0 reads
0x44504401 at ``ID`` and answers an access to 0x00C with ``pslverr``.
``MBIST_CTRL`` and ``MBIST_STATUS`` came with release 1.5, which reads
0x44504403 at ``ID``. Releases 1.1 to 1.4 read 0x44504402 and answer an access
to 0x010 or 0x014 with ``pslverr``.

Clamp status
~~~~~~~~~~~~

``STATUS`` tells software whether the output clipped since the last reset of
the ``clk`` domain or since software last cleared the bit.
Bit 0 is set when a word is loaded into ``dac_data`` with a sample whose
rounded value was above 32,767, so that it left the block as +32,767. Bit 1 is
set likewise for a rounded value below -32,768, clamped to -32,768. Either
sample of the word counts. A rounded value of exactly +32,767 or -32,768 is not
a clamp. The bit is set on the ``clk`` edge that loads the clamped word. A
read returns ``STATUS`` as it stood before the edge on which the core performs
it, so a clamp on that same edge shows in the next read. Every word on
``dac_data`` counts, whether or not ``dac_valid`` is high, but the words
before the first valid one after a reset are zero and never clamp.

A bit stays set until software writes 1 to it. Writing 0 leaves it, and
reading does not clear it. The core performs a read and a write at the same
point of the handshake, on the first ``clk`` edge at which it sees the
request in its synchronised form. It performs the write on that one edge;
if a clamp of the same kind is loaded on that same edge, the bit stays set, so
that no clamp is lost. Bits 31:2 read as 0 and are ignored on writes.
``rst_n`` clears both bits. ``presetn`` alone leaves them, because they belong
to the ``clk`` domain. A sync strobe leaves them too.

Only the clamp at the output is reported. The saturation inside the
exponential-correction stages (``sat16`` and ``sat24``) sets no bit.

To clear what you have seen without losing a later clamp, write back exactly
the bits that the read returned. Writing 0x3 after reading 0x1 also clears a
low clamp that came in between.

Errors
~~~~~~

A transfer ends with ``pslverr`` high, and changes nothing, when:

* its address is not in the map (including ``TAP`` registers with
  ``i >= FIR_TAPS`` and addresses above 0x31C),
* ``paddr[1:0]`` is not zero,
* it writes a read-only register (``ID``, ``CONFIG``, ``MBIST_STATUS``),
* the ``clk`` domain is in reset, as seen by the slave (see below).

``prdata`` is zero when ``pslverr`` is high. ``prdata`` and ``pslverr`` are
only meaningful in the cycle in which ``pready`` is high.

Transfer timing
~~~~~~~~~~~~~~~

A transfer waits in its access phase, with ``pready`` low, for the request
to cross to ``clk`` and the acknowledge to cross back: 4 to 6 ``pclk`` cycles
for an ordinary access. A commit waits for its coefficient set to load
(see *Goldeneye-DPD specification*, section *Coefficients and commit*), a few
cycles more. After a transfer ends, the slave raises no new request until the
acknowledge has fallen, so a back-to-back transfer can wait up to two cycles
more.
A transfer that is in its setup phase or access phase while the slave itself is
held in reset waits with ``pready`` low and is served once the slave leaves
reset.

Output stream
-------------

``dac_data`` carries a filter output word on every ``clk`` cycle, 10 cycles
after the input word it belongs to. ``dac_valid`` is low after a ``clk``
domain reset, rises with the output of the first word taken with ``in_valid``
high, and stays high until ``rst_n`` is next asserted. Gaps in ``in_valid`` and
sync strobes leave it high. The DAC must consume every word while
``dac_valid`` is high, because the words after a pulse carry its correction
tails and echo corrections (up to 1,000 samples, 500 words, after the pulse for
a reflection tap at the longest delay).

Sync strobe
-----------

``dac_sync`` is sampled on every ``clk`` edge. If it is high at edge ``t``, the
word sampled on ``in_data`` at edge ``t + 3`` is the first of a fresh stream,
and its output appears after edge ``t + 13``. The strobe needs no
``in_valid``, and leaves ``STATUS`` as it is.

Where requests meet
-------------------

===================================================  ==============================================================
case                                                 outcome
===================================================  ==============================================================
APB write to a shadow during a commit                cannot happen: the commit's transfer holds the slave until
                                                     every unit has loaded, so the write waits with ``pready`` low
APB read of a shadow during a commit                 waits likewise
commit and clear tag on the same word                the word sees the new coefficients and a cleared state
``dac_sync`` high on consecutive edges               every tagged word clears; the stream restarts at the last one
delay change by commit                               takes effect at the committed word; for a new odd delay the
                                                     earlier sample of that tap is zero in the first word only
                                                     (*Odd delays across a commit*)
SRAM port A and port B on one address, one edge      never happens, at any delay from 8 to 1000
``in_valid`` low                                     the word enters as two zero samples; its output still
                                                     carries the correction tails, and ``dac_valid`` stays high
                                                     if a valid word has been taken since the last ``rst_n``
two writes to one shadow before a commit             the last one counts
clamp and ``STATUS`` clear on the same ``clk`` edge  the bit of that clamp's kind is set after the edge; each
                                                     bit is judged alone
read of ``STATUS`` on the edge of a clamp            returns the bit as before the edge; the next read returns
                                                     it set
read or clear of ``STATUS`` during a commit          waits like any other access until the core has finished
                                                     the commit (every unit loaded); clamps during the commit
                                                     set their bits
``STATUS`` clear held through a ``presetn`` pulse    performed once or twice (see *Resets and the APB
                                                     handshake*); the second has the effect of one clear at the
                                                     later edge, so a clamp before the transfer's ``pready``
                                                     may be cleared and one after it never is
===================================================  ==============================================================

Resets and the APB handshake
----------------------------

The APB handshake has four phases: (1) request high, not yet taken by the
core; (2) request high, the core performing the access; (3) request and
acknowledge high, waiting for the slave; (4) request low, acknowledge still
high. The outcomes below hold for a reset pulse of any length in any phase.

======================================  ================================================================
event                                   outcome
======================================  ================================================================
``rst_n`` low alone                     every ``clk`` register is reset (identity filter, ``D_k`` = 8);
                                        ``in_valid`` is ignored and ``dac_valid`` is low; a transfer in
                                        progress ends with ``pslverr`` high on the first ``pclk`` edge
                                        at which the slave sees the core in reset, and one started
                                        while it sees the reset ends likewise; either leaves no lasting
                                        effect; an access whose acknowledge the slave takes on that
                                        same edge may instead complete normally, a read with its
                                        original data (the reset leaves the response unchanged) and a
                                        write as in phase 4 below
``rst_n`` released                      the core flushes its request synchroniser for two cycles and
                                        answers a request still high with an error acknowledge,
                                        performing nothing; the slave sees the core out of reset on the
                                        third ``pclk`` edge after ``rst_n`` rises; a transfer whose
                                        access phase starts before that edge ends with ``pslverr``, and
                                        the next one is served normally
``rst_n`` low in phase 4                the slave has already completed the transfer with ``pready``;
                                        the reset then returns the written register to its reset value
``presetn`` low alone                   the slave returns to idle and drops its request; a transfer that
                                        the core has already taken completes inside the core (a commit
                                        then takes effect) but is never acknowledged; one not yet taken
                                        is lost; whether the core took it depends on the phase of the
                                        two clocks, so a write in phase 1 may be lost or performed; the
                                        next transfer is served normally
``presetn`` released                    the slave leaves reset on the second ``pclk`` edge; a transfer
                                        already in its access phase is then served, so a transfer that
                                        the master holds through the reset is performed again (a commit
                                        loads the same set twice) and acknowledged once
both resets                             both sides restart from idle
stray acknowledge                       an acknowledge whose tag does not match the current transfer is
                                        ignored
======================================  ================================================================

Memory self-test
----------------

Release 1.5 adds a self-test of the four history SRAMs (*Goldeneye-DPD
specification*, section *Release 1.5: memory self-test*). Any write to
``MBIST_CTRL`` starts it, and ``MBIST_STATUS`` reports its progress and
result. The test runs at the ``clk`` period, for 10,245 clocks from the edge
``S`` on which the core performs the write to the edge ``E = S + 10,245`` on
which done is set, and the filter keeps running.

=====  ==========  ======================================================================
bit    name        meaning
=====  ==========  ======================================================================
0      running     a test runs; set at ``S``, cleared at ``E``
1      done        a test has ended since the last start; set at ``E``
5:2    fail        one bit per SRAM (bit 2 + ``k`` for tap ``k``): a read of that SRAM
                   miscompared in the last test; sticky until the next start
14:6   address     word address of the first miscompare
17:15  element     March element (0 to 5) of the first miscompare
18     background  background of the first miscompare: 0 solid, 1 checkerboard
=====  ==========  ======================================================================

Bits 31:19 read as 0. Bits 18:2 read as 0 until a miscompare and are cleared at
the next start. A read returns the register as it stood before the edge on
which the core performs it. A write to ``MBIST_CTRL`` performed while running
is set is ignored and ends normally, without ``pslverr``. ``MBIST_CTRL`` reads
as 0, and a write to ``MBIST_STATUS`` ends with ``pslverr``.

Output during a test
~~~~~~~~~~~~~~~~~~~~

The reflection taps see no history while a test runs. The output word that
appears on ``dac_data`` right after edge ``S + 7`` (its input word sampled at
``S - 3``) is the first with zero from all four taps. After the test the
history restarts as after a sync strobe whose tagged word is the one sampled at
``E - 4``, which appears right after edge ``E + 6``. A tap of delay ``D_k`` then
contributes to output sample ``n`` only if sample ``n - D_k`` is a sample of
that word or a later one. The last word with zero from all four taps is
therefore the one that appears right after edge ``E + 5 + floor(D_min / 2)``,
where ``D_min`` is the shortest delay in force (edge ``E + 9`` for
``D_min`` = 8). Every other word is filtered as usual: the stage states and
the FIR are not cleared, and the latency stays 10 cycles. A reflection gain of
zero of course also gives a zero tap.

Events during a test
~~~~~~~~~~~~~~~~~~~~

=======================================  ====================================================================
event                                    outcome
=======================================  ====================================================================
``rst_n`` asserted alone                 the test stops at once, every ``*_BIST_EN`` falls with every
                                         enable, and ``MBIST_STATUS`` reads 0; the history restarts as after
                                         any reset, which masks the undefined SRAM contents; an access in the
                                         first cycle after the reset ends is answered as after any ``rst_n``
                                         (*Resets and the APB handshake*), and a later start runs a full test
``presetn`` asserted alone               the test runs on and its status is kept, because it belongs to the
                                         ``clk`` domain; the first transfer after ``presetn`` is served as
                                         after any ``presetn`` and reads the status as it stands
write to ``MBIST_CTRL`` during a commit  waits in the access phase, like any other transfer, until the
                                         commit has loaded, then starts the test
write to ``MBIST_CTRL`` during a test    ignored; the running test goes on and its result is kept
commit during a test                     loads the new coefficients at its word as usual; new delays take
                                         effect for the reads after the test; the test goes on
sync strobe during a test                clears the states at its tagged word as usual; the test goes on; if
                                         the tagged word reaches the history after ``E``, the history
                                         restarts at that word instead
``test_mode`` raised                     every ``*_BIST_EN`` falls at once and stays low while ``test_mode``
                                         is high; the SRAM contents are undefined afterwards, and every
                                         register holds scan data, so you must assert ``rst_n`` and
                                         ``presetn`` before you lower ``test_mode``, as after any scan test
back-to-back tests                       a write performed at ``E + 1`` or later starts the next test
=======================================  ====================================================================
