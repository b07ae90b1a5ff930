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
