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
