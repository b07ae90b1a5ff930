Goldeneye-DPD design review
===========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The table keeps the fix and the test or run that covers it.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R1     serious   gain inside the loop: at a 0.5 us tail a 2%            unity-gain low-pass state with weights       model run R1 (settled step within 0.023%
                 correction needs a gain of 0.355 LSB, which rounds     ``w0``, ``w1``; gain ``A`` after the loop    of 1 + A); bench runs ``stream`` and
                 to 0                                                                                                ``workload``, bit-exact
R2     serious   two-sample stage with ``d2 = round(d*d)`` settles at   the two-sample recursion is the definition;  model run R2 (within the stated
                 18112/18114 where the one-sample filter gives 18079    recipe ``w1 = 1 - d2 - w0`` gives DC gain    tolerance over every ``d``); bench
                                                                        exactly one; tolerance stated in the spec    bit-exact comparison with the model
R3     serious   floor in the loop freezes a negative state: -8 LSB     gain after the loop scales the residue;      model run R3; bench run
                 idle output for 200,000 samples at ``d`` = 4095        bound stated in the spec; sync or reset      ``stream`` with case ``floor_residue``
                                                                        clears it                                    on RTL and on the routed netlist
R4     minor     Q1.9 echo gain: 0.3% echo set as 0.39%                 10-bit gain with LSB 2^-11                   model run R4 (residual 0.006%)
R5     serious   5 ns ``rst_n`` pulse after the core acknowledges:      core flushes its request synchroniser and    bench run ``r5``: 5 ns and 30 ns pulses
                 ``pready`` never rises, or a stale request is          error-acknowledges a request still high;     swept over every handshake phase, with
                 performed                                              slave sees ``rst_n`` and ends with           a ``pready`` watchdog and read-back
                                                                        ``pslverr``; transfer tag
R6     serious   ``presetn`` during a commit lets the commit's late     core records a dropped request and then      bench run ``r6``: commit, 5 ns
                 acknowledge complete the next transfer                 finishes without acknowledging; tag check    ``presetn`` pulse swept over the commit,
                                                                                                                     shadow write, read-back
R7     serious   SRAM input hold misses by 0.6 to 0.7 ns at slow and    SRAM clock branch built about 0.8 ns ahead   minimum-path reports after placement and
                 0.3 ns at fast on about 200 pins                       of the flops; delay cells close the rest     after the clock tree (run L1: +0.61 ns
                                                                                                                     slow, +0.23 ns fast before hold repair);
                                                                                                                     sign-off hold slack +0.064 ns (run S2)
=====  ========  =====================================================  ===========================================  ==========================================

Second review
-------------

A second reading of the plan against the requirements, after the first full
pass, worked three more cases through it. Two held and changed the design.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R8     serious   ``dac_valid`` followed ``in_valid``, so the tails and  ``dac_valid`` rises with the first valid     bench run ``stream`` with case
                 echo corrections that leave after the last valid       word after ``rst_n`` and stays high until    ``echo_tail`` (echo at 1,000 samples,
                 word (500 words later for an echo at 1,000 samples)    the next; the DAC takes every word while     10-word pulse, 770 idle words), valid
                 went out marked invalid, and a DAC that honours        it is high                                   and data compared on every line
                 valid drops them
R9     serious   ``rst_n`` falling after the slave's synchroniser has   the held response register has no reset;     own check ``make crossing`` (qualified
                 caught a read's acknowledge cleared the held read      the slave zeroes ``prdata`` with the same    data stable while their request or
                 data while ``pclk`` could be sampling it; with the     error flag that drives ``pslverr``; an       acknowledge can be seen, ``rst_n`` and
                 fall inside that edge's setup window the read could    access whose acknowledge the slave takes     ``presetn`` swept in 0.25 ns steps);
                 end with zero data and no error                        at the edge where it first sees the reset    bench run ``reset_races`` (``rst_n``
                                                                        may complete with its original data          swept over a read in 0.5 ns steps)
=====  ========  =====================================================  ===========================================  ==========================================

The third case did not hold for this design. It had the slave see a core
reset only through a plain synchroniser, so that it dropped a request after
the core had left reset and the core then error-acknowledged that stale
request during the next transfer. Here the slave's view of ``rst_n`` asserts
at once and drops the request at once, and it holds the request low until the
third ``pclk`` edge after release, which comes after the core's flush at every
phase of the two clocks. The bench run ``reset_races`` replays the case's
timing and sweeps the reset over the handshake.

Review of release 1.1
---------------------

The clamp status change and its ECO plan were reviewed before the ECO script
was written, by a reviewer who had no part in the change and had only the
requirements, the specification's change and the ECO plan. The reviewer
worked a clear and a clamp on one edge, accesses during a commit, each reset
alone in every handshake phase, the first access after each reset, the scan
chain and the load on the DAC-side paths. Every customer-visible outcome held.
The faults below were in the ECO plan, its tests and its wording.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R10    serious   the plan let the new flip-flops take any clock leaf    the ECO stage taps only leaves of the        clock reports of run U1: the new flops
                 with room: on a clock gate's leaf a clamp with APB     ungated flip-flop tree of ``clk`` and        at 1.503 and 1.463 ns (slow), register
                 idle gets no edge and is lost; on the SRAM branch      skips any leaf that clocks an SRAM           mean 1.409; sign-off hold in ``shift``;
                 (0.8 ns early) shift-mode hold fails by about 0.5 ns                                                bench on the ECO netlist (``gatesim``)
R11    moderate  decode gates placed beside the status flops would      the decode gates sit at the tapped nets      run U1 path report: worst path through
                 hang about 1 mm (175 fF) on the saturation nets and    and drive the long wires themselves          a tapped net +2.70 ns (to a status
                 cost up to 1.5 ns of the 1.6 ns DAC-side slack                                                      flop); sign-off setup at the DAC ports
R12    moderate  the plan said the change adds no crossing, but the     the specification names the new qualified    sign-off ``crossings`` (qualified
                 clear's write data and address come from the           paths; the perform strobe gates the write    ``u_apb.apb_addr``, 1,222 crossings);
                 ``pclk`` hold register                                 data one gate ahead of the status logic      ``constrained``; ``make crossing``
R13    moderate  no test could tell a clear that beats a same-edge      bench sweeps one clamp over 16 edges         ``test=registers``; faults
                 clamp from a correct clear one edge later              around a read and a clear: each clamp must   ``status_clear_wins``,
                                                                        be seen by the read or kept by the clear,    ``status_read_sees_same_edge``
                                                                        never both and never neither
R14    moderate  a decode that ignores the direction clears on a read   reads of ``STATUS`` with write data of all   ``test=registers``; faults
                 with write data bits 1:0 set                           ones; writes of 0 and of other bits          ``status_read_clears``,
                                                                                                                     ``status_any_write_clears``
R15    moderate  no vectors at the clamp limits, so a decode that       words exactly at +32,767 and -32,768 set     ``test=registers``; faults
                 counts an exact +32,767 or misses a rounded-up value   nothing; the smallest clamp of each kind     ``status_high_limit_counted``,
                 passes                                                 in either sample sets its bit                ``status_low_limit_counted``,
                                                                                                                     ``status_odd_sample_ignored``
R16    moderate  the plan named neither the chain nor its new length,   the flops join chain 3 (279, now 281);       ``make scan-shift`` on the ECO netlist:
                 and a periodic flush pattern passes whether or not     the shift check walks a single one through   lengths traced from the netlist and
                 the flops are stitched                                 each chain and holds it to the traced        measured; ``scan-shift-fault``
                                                                        length
R17    moderate  "the core reset" named no net: a tap ahead of the      the flops take the reset tree of the         four-state run and scan shift on the
                 ``test_mode`` bypass resets them in mid-shift, and a   acknowledge register, after the bypass       ECO netlist; ``test=apb_reset`` (fault
                 tap on the ``pclk`` side clears ``STATUS`` with                                                     ``status_cleared_by_presetn``),
                 ``presetn``                                                                                         ``test=core_reset``
R18    moderate  release 1.0's response bits 31:2 for 0x00C were        none in the edit; all 32 bits are proved     equivalence of the ECO netlist with the
                 never required to be zero, so an edit of bits 1:0      equal to the patched RTL                     reference and of the reference with the
                 alone could leave stray bits                                                                        patched RTL; ``test=registers``
R19    minor     wording: "since it last looked" (reading does not      reworded in *Goldeneye-DPD interface*,       --
                 clear), a commit cut by ``presetn`` is never           section *Clamp status*, and its rows of
                 acknowledged, a held clear may be performed once or    *Where requests meet*; sync strobe and
                 twice, and nothing said what ``STATUS`` leaves out     stage saturation stated
=====  ========  =====================================================  ===========================================  ==========================================

Two outcomes are stated but not tested: a clear of ``STATUS`` that the master
holds through a ``presetn`` pulse, and an access to ``STATUS`` during a
commit. Both follow from rules that release 1.0's runs ``apb_reset`` and
``r6`` test on the shadow registers.

Review of the 125 MHz grade
---------------------------

The specification's section on the 125 MHz grade and the plan were reviewed
before the grade's flow was changed, by a reviewer who had no part in the
grade's plan and had only the requirements, that section and the plan. The
reviewer recomputed every ``clk`` budget at 8.0 ns, the SRAM read at slow and
the SRAM input hold at fast from the kit's Liberty, the loop with its scan
flip-flop and derates, the DAC-side paths against the clock insertion, shift
mode, ``pclk``, the exceptions, the drop at the higher power and the chip
placing either grade in one slot. Every budget closed on the plan's figures.
The faults below were in what the plan left unstated and in its arithmetic.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R20    serious   the DAC budgets count from the mean register clock     the specification states that the chip       routed clock reports of run G2: mean
                 arrival (1.409 ns at slow); a chip that times the      balances ``clk`` against the block's         1.362 ns (slow) and 0.562 ns (fast),
                 block from its ``clk`` pin sees ``dac_data`` at        insertion, which the timing models carry,    0.047 and 0.026 ns earlier than release
                 -0.468 ns at 8.0 ns, while release 1.1 still passed    and holds the grade's mean insertion         1.1's; integration notes, section
                 (+0.227 ns), so one slot would not serve both grades   within 0.15 ns of release 1.1's              *Clocks and resets*
R21    minor     the SRAM read formula used 6.90 ns of access (the      the formula is rewritten from the Liberty:   run S13: worst read +1.113 ns at slow
                 table's largest value is 6.86 ns, about 6.62 ns at a   6.62 ns (6.95 ns derated), scan setup        (``B_DOUT[13]`` of SRAM 2), SRAM input
                 capture flop), a plain flop's setup (0.1 ns against    0.32 ns, lead 0.748 ns, +1.20 ns; the        hold +0.146 ns at fast
                 0.32 ns for the scan flop) and did not add up          grade is held to the measured +0.771 ns
R22    minor     pins copied from release 1.1's routed layout cannot    the pins are copied from release 1.0's       CI step ``ci-g125`` from a clean
                 be had in CI, which stops at global placement, nor     floorplan, which release 1.1 kept; sign-off  checkout; sign-off ``frozen`` in run
                 early in a clean build                                 holds them to release 1.1's routed layout    S13 (0 changes); ``same_slot.py`` on
                                                                                                                     the two abstracts
R23    minor     both grades hand off a cell ``dpd`` with equal         each grade's views sit in a folder and a     library names ``dpd125_slow`` and
                 abstracts, so the GDS of one and the models of the     manifest of their own, and the timing        ``dpd125_fast`` in the grade's views;
                 other pass the chip's timing unflagged                 models' library is named for the grade       the grade's manifest
R24    minor     wording: the plan's 0.695 ns subtraction is from       the specification quotes release 1.1's       --
                 release 1.1's slacks (run S10), not release 1.0's,     slacks and places the long wire between
                 and the specification put the history memories in      the SRAM capture registers and the final
                 the middle of the channel, where the SRAMs sit in      sum
                 the corners
=====  ========  =====================================================  ===========================================  ==========================================

The reviewer also noted that the kit's fast SRAM model is characterised at
-55 C, against -40 C for the standard cells, so the fast corner's SRAM
figures come from that model.

Release 1.3: the testbench at any period, two STATUS cases, the views
-----------------------------------------------------------------------

A reviewer with no part in the change had the requirements, the testbench's
guide, the changes to the testbench and to the release 1.1 patch (whose
testbench part holds the two new ``STATUS`` cases) and the change to the
views' extraction with its record (run V1). The reviewer worked cases
through them: hunk-by-hunk for a check that became weaker (none found), every
drive time against both clocks' edges at 7.5, 8.0, 8.695 and 10 ns and in
sweeps between, the old offsets against the new guard (the old 7.6 ns
release at 8.0 ns is reported 0.400 ns before clk edge 886), the new cases
against *Goldeneye-DPD interface*, and the views' figures against sign-off's.
The faults below were shown; the testbench rows were fixed at commit
59c3411 and the views rows at 7406b8a.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R25    serious   the ``test_mode`` rounds' ``rst_n`` assertion at       every ``rst_n`` change goes through one      ``make bench-periods`` at 7.8 and
                 0.36 of the period was not moved off ``pclk`` edges:   function that moves it off both clocks'      9.03 ns (in CI's list); ``core_reset``
                 the guard failed ``core_reset`` at 7.80 ns (0.008 ns   edges                                        at every 0.01 ns from 7.5 to 10 ns,
                 from ``pclk`` edge 409) and 9.03 ns                                                                 251 of 251 on both testbenches
R26    serious   the patched ``core_reset``'s round with ``STATUS``     the round retries its set-up, up to 32       ``make bench-periods`` at 8.54 and
                 traffic failed its own precondition at 8.54, 8.56      accesses, until a clamp of each kind is      8.56 ns (in CI's list); dense sweep,
                 and 8.59 ns ("``STATUS`` bit 0 is not surely set       surely loaded before the assertion; the      251 of 251
                 before the reset"), since the clamps and the last      check itself is unchanged
                 clear move with the period
R27    minor     with no data source running, the guard let ``rst_n``   ``reset_races`` moves each pulse edge off    the guard rejects the 11 changes again
                 change exactly on a ``clk`` edge: 11 times in          both clocks' edges (a pulse may grow by      when the move is taken out; every run
                 ``reset_races`` at 7.5 ns, which left the order to     0.04 ns), and the guard rejects ``rst_n``    passes at nine periods
                 the simulator                                          within 0.02 ns of a ``clk`` edge always
R28    minor     the guard's message for ``rst_n`` against ``pclk``     the message names the window that applied    bench runs with the guard's fault planted
                 named the 0.5/0.4 ns window, not the 0.02 ns one       (``make bench-guard-check``)
                 that applied
R29    minor     the held ``STATUS`` clear's and the commit case's      both pulses are placed whole, 5 ns wide      ``apb_reset`` and ``r6`` logs at nine
                 ``presetn`` pulses were 6.3 ns wide, not the 5 ns      at every period                              periods
                 that the guide states
R30    minor     the ``test_mode`` rounds released ``rst_n`` at two     four ``test_mode`` rounds, at the same       ``core_reset`` at nine periods
                 points of the period, the others at four               four points as the other rounds
R31    minor     the held-clear case accepted a clear that kept every   clamps loaded up to the first ``clk`` edge   ``apb_reset`` at nine periods; a copy
                 clamp from the first edge on, although the slave       after the slave can raise its request        that moves the bound 4 edges later
                 performs the held transfer again once it leaves        again must be cleared                        fails
                 reset
R32    minor     the views' record and comment gave the platform's      corrected from the final stage's log (2      log of the final stage, run S16
                 via resistance as 0.002 ohms; the final stage's log    ohms a cut on Via1 to Via4)
                 prints 2 ohms a cut
R33    minor     the extraction study script and release 1.0's ECO      one procedure sets the LEF's values for      run V1; the ECO stage is recorded
                 stage still extract with the platform's via            the final stage and the study script; the    as an exception in the run's record
                 resistance                                             ECO stage keeps the platform's, since its
                                                                        repairs made release 1.0's layout
=====  ========  =====================================================  ===========================================  ==========================================

Two faults were found by the engineers before the review and are not rows
here: the patched stream runs did not find their clamp flags under
sign-off, which runs the testbench from the repository's root, so their
``STATUS`` checks against the flags did not run (fixed: the testbench finds
its cases beside itself and fails a stream case without flags); and a
mutant of the core's read-data register survived at 8.0 ns, where ``clk``
and ``pclk`` lock 5 to 2 (fixed: the patched testbench runs ``pclk`` at
19.92 ns, within 1% of its period, so that the two clocks drift across each
other).

Release 1.4: decap cells in release 1.1 and the 125 MHz grade
---------------------------------------------------------------

A reviewer with no part in the change had the requirements, the decap stage
and its settings, the two sign-off configurations and the new section
*Power integrity* of *Goldeneye-DPD specification* with its check. The
reviewer worked cases through them: a decap beside each kind of neighbour
(the library's Metal1 closest to a cell edge is ``sg13g2_and2_1``'s pin A at
0.105 um, leaving 0.235 um to a decap's finger), beside another decap in both
orders (0.26 to 0.34 um), fillers, tie cells, the SRAM halos (the nearest
decap is 20.11 um from each SRAM) and the row ends; sites under the router's
Via1 (all 121,483 are seen; the router draws no Metal1 wire, and its patches
are on Metal2 to Metal4); the stage's spacing against the technology LEF and
the kit's rules M1.b and M1.e (conservative in every case tried); a Metal1
separation check of its own on both GDS files (no gap below 0.22 um but the
decaps' own rails meeting their neighbours'; the check itself fails on a
line planted 0.15 um and 0.20 um from a finger); the router's checker on a
decap moved 120 nm towards an ``sg13g2_and2_1`` (one Metal Spacing marker);
the budget's arithmetic at both periods (every figure reproduced, and the
decap capacitance by a simulation of its own: 17.07 and 33.77 fF at the slow
corner); and the start cells, nets and special nets against the start
databases (unchanged). The faults below were shown.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R34    serious   the budget assumed the decap spread with the logic,    the check also gives the decap in the        the check's output in the release
                 but half of it (1,030 pF) lies in tiles under 10%      75.6 um tile of the logic that it serves,    run (1,011 pF, 22%, and 1,044 pF, 24%
                 row use, and only 1,011 pF of 4,557 pF sits in the     counted up to the tile's share by cell       for the grade); the specification and
                 tile whose logic it serves; the droop of about 51 mV   area; the specification and the open         the open items name it
                 was therefore too low                                  items say that the droop is a lower bound
R35    serious   a layout with no decap passed the budget step: a       an open shortfall passes only while the      a DEF without decap and a copy of the
                 listed shortfall needed only its key, and the          placed figure holds the open item's          check with the decap_8 figure 100 times
                 self-test only failed a DEF without decap, so a        (``--floor-pf``); the self-test compares     too low both fail (0 pF and 126.6 pF
                 decap_8 figure 100 times too low still passed          the counts with the DEF's text and turns     below 2,057.9 pF), run H2
                                                                        the verdict at 0.999 and 1.001 times the
                                                                        placed figure
R36    serious   the netlist that kept the decap cells had no supply    written with every cell's supply pins and    the views of the release run; the
                 pins and was not handed off, so 127,958 devices of     handed off as ``dpd_lvs.v``; the             integration notes' hand-off table
                 the GDS were in no handed-off netlist, and the         integration notes say which netlist serves
                 integration notes still said the rows hold no decap    which check
R37    minor     the stage's spacing query never refused a site, and    probes at the rule's edge: an obstacle       run H2: a copy of the stage with the
                 its probes overlapped shapes, so they passed with      0.01 um inside M1.b and M1.e beside a        narrow spacing at 0.10 um fails the
                 both spacings at 0.10 um; the stock fill's record      narrow and a wide finger must be refused,    edge probe; the stock fill's record is
                 named run C1, which is the scan shift run              0.01 um outside passed, with the rule        run H1
                                                                        values written apart from the query's
=====  ========  =====================================================  ===========================================  ==========================================

Two figures of the new section were corrected as well: the core is
1,946,793 um2, and the simulated decap capacitance is 74% of the oxide
figure at the typical corner and 70% at the slow one.

Release 1.5: memory self-test
-----------------------------

The plan's section on the memory self-test was reviewed before any design
work by a reviewer who had not written it, against the rest of the plan, the
kit's SRAM datasheet, model and Liberty, and the released RTL. The plan
carried the fixes of findings M1 to M6 before the specification was written.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
M1     serious   port B reading word ``a + 1`` on the edge on which     one port operation per clock in March        bench run ``mbist``: coupling faults
                 port A writes word ``a``: a 0-to-1 write into word     order (read ``a``, write ``a``, read         between neighbouring words in both
                 100 that forces bit 7 of word 101 escapes, and at      ``a + 1``), one address register per SRAM    directions, each caught with its
                 the change from element 2 to 3 both ports address      for both BIST address inputs, 10,245         address and element; the assertion that
                 word 511 on one edge, a false failure in every run     clocks                                       the ports never address one word on one
                                                                                                                     edge; ``FIGURE mbist_cycles``
M2     minor     the capture registers load ``B_DOUT`` on every edge,   compare inputs ANDed with a compare enable   sign-off's power check at the workload
                 so 128 XOR gates and four OR trees toggle with the     that is high only for a test read            (run S25: 59.15 mW, of which 0.016 mW
                 cascade data in function, about 0.1 mW                                                              in the self-test's named cells)
M3     minor     the plan named the early SRAM branch as the cause of   the cause is the macro's hold against a      sign-off's hold at every BIST input in
                 the BIST input hold, inviting BIST registers on that   flip-flop's clock-to-output; BIST            ``func`` and ``shift`` (runs S23, S26);
                 branch, which fail hold in ``shift`` by 0.6 to 0.7 ns  registers take leaves of the ordinary        the flow's report of the 216 BIST inputs
                                                                        register tree                                and its clock check (no BIST register
                                                                                                                     on the SRAM branch)
M4     minor     ``test_mode`` rising mid-test drops ``*_BIST_EN``      ``test_mode`` forces every ``*_BIST_EN``     bench run ``mbist_resets``: ``test_mode``
                 with BIST enables high; after shift the controller     low at the macro pins; the chip asserts      mid-test, shift, ``rst_n``, a passing
                 holds scan data that lowering ``test_mode`` would      ``rst_n`` before lowering ``test_mode``      test; the four-state reset run with no
                 apply to the macros                                                                                 BIST input unknown
M5     minor     the checkerboard ``(a + b) mod 2`` by logical bit is   the pattern follows the bit map read from    run T1 and ``scripts/checkerboard_map.py``
                 no physical checkerboard with a column mux of 2        the kit's netlist and layout: the column     (``a0^a1`` fails, ``a0^a2`` passes);
                                                                        mux is 4, so ``a[0] XOR a[2]`` on every      bench run ``mbist`` checks the written
                                                                        bit (the plan's ``a[0] XOR a[1]`` assumed    pattern against the map
                                                                        a mux of 2 and gives stripes, run T1)
M6     minor     an open on SRAM 2's functional write address bit 3     the specification states what the test       bench run ``mbist_stream`` with a fault
                 passes the self-test and scan shift, and tap 2 then    covers; the integration notes give the       on a functional address bit planted in
                 reads wrong words                                      chip a stream check with echo taps at        the SRAM wrapper: the self-test passes
                                                                        delays that exercise every address bit       and the stream check fails
=====  ========  =====================================================  ===========================================  ==========================================

A reviewer who had written neither the RTL nor the testbench then had the
specification's new section, the interface, the patch and the testbench, and
worked cases through them: each row of the event table at its worst edge
(``rst_n`` and ``presetn`` alone mid-test with an access in the first cycle
after each, a start during a commit, during a test, at ``E`` and at
``E + 1``, a commit and sync strobes tagging words just before, at and after
the restart word, ``test_mode`` mid-test), the March's element changes and
the ``*_BIST_EN`` rule at ``S + 2`` and ``S + 10,244`` and back to back, the
compare's alignment up to the last read, the window's first and last word at
``D_min`` of 8 and 9, the status fields, every planted fault and the memory
fault injection. The RTL matched the specification in every case. The faults
below were shown.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R38    serious   the memory checker still wrote its expectation with    the checker follows the specification's      ``make mbist-memory-check`` on the clean
                 the plan's ``a[0] XOR a[1]``, so it failed the         bit map, ``a[0] XOR a[2]``                   copy: 13 of 13 runs pass, 54 complete
                 correct design with 1,280 errors per SRAM                                                           tests in March order, 0 pin errors
R39    serious   a ``*_BIST_EN`` switched one edge early passed every   the five faults that only the checker sees   the faults check of ``dpd-mbist``: each
                 sign-off bench run, and the memory checker, which      are sign-off faults whose command runs the   of the five fails the checker with its
                 alone sees the pins, ran nowhere automatically         checker; ``mbist-memory-check`` is one of    message, and the command passes on a
                                                                        the configuration's own checks               clean copy
R40    minor     no planted fault first failed at element 4 or 5 or     nine more planted faults: the three other    ``+test=mbist_faults``: every field of
                 in the checkerboard pass, so a status with bits 17     idempotent coupling kinds, and faults that   51 planted faults equals the checker's
                 and 18 stuck at 0 survived every run                   act from the checkerboard pass on            own March run (bits 17 and 18 seen set
                                                                                                                     and clear)
R41    minor     no run started a test exactly at ``E`` or ``E + 1``    the checker forces a start on ``E`` (must    ``+test=mbist_faults``: the start at ``E``
                                                                        be ignored) and on ``E + 1`` (must start)    is ignored, the one at ``E + 1`` runs a
                                                                                                                     full test with the switch rule held
R42    minor     the specification's cost paragraph had no power        the power figure from sign-off's workload    sign-off's power check of ``dpd-mbist``
                 figure                                                 run is stated
=====  ========  =====================================================  ===========================================  ==========================================

Two faults of the port-level runs were found after the review. A start that
did not clear the fail fields, and a BIST select that ignored ``test_mode``,
survived as mutants, so ``mbist_resets`` raises ``test_mode`` alone for 800
clocks inside element 1 and checks the failing status and the clean test
that follows. The same run failed on the routed netlist, because a scan shift
loads the APB slave's flip-flops, ``pready`` among them, while the bus
monitor was watching; the monitor now rests during the shift.
