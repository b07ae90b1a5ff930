Goldeneye-DPD design review
===========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case.
The table keeps the fix and the test or run that covers it; a test that has
not landed yet is marked *open*.

=====  ========  =====================================================  ===========================================  ==========================================
id     severity  failing case                                           fix                                          covered by
=====  ========  =====================================================  ===========================================  ==========================================
R1     serious   gain inside the loop: at a 0.5 us tail a 2%            unity-gain low-pass state with weights       model run R1; bench runs with the model's
                 correction needs a gain of 0.355 LSB, which rounds     ``w0``, ``w1``; gain ``A`` after the loop    coefficient sets (*open*)
                 to 0
R2     serious   two-sample stage with ``d2 = round(d*d)`` settles at   the two-sample recursion is the definition;  model run R2; bench bit-exact comparison
                 18112/18114 where the one-sample filter gives 18079    recipe ``w1 = 1 - d2 - w0`` gives DC gain    (*open*)
                                                                        exactly one; tolerance stated in the spec
R3     serious   floor in the loop freezes a negative state: -8 LSB     gain after the loop scales the residue;      model run R3; bench run on RTL (*open*)
                 idle output for 200,000 samples at ``d`` = 4095        bound stated in the spec; sync or reset
                                                                        clears it
R4     minor     Q1.9 echo gain: 0.3% echo set as 0.39%                 10-bit gain with LSB 2^-11                   model run R4
R5     serious   5 ns ``rst_n`` pulse after the core acknowledges:      core flushes its request synchroniser and    bench runs with 5 ns and 30 ns pulses in
                 ``pready`` never rises, or a stale request is          error-acknowledges a request still high;     each handshake phase (*open*)
                 performed                                              slave sees ``rst_n`` and ends with
                                                                        ``pslverr``; transfer tag
R6     serious   ``presetn`` during a commit lets the commit's late     core records a dropped request and then      bench run: commit, ``presetn`` pulse,
                 acknowledge complete the next transfer                 finishes without acknowledging; tag check    shadow write, read-back (*open*)
R7     serious   SRAM input hold misses by 0.6 to 0.7 ns at slow and    SRAM clock branch built about 0.8 ns ahead   minimum-path report after placement and
                 0.3 ns at fast on about 200 pins                       of the flops; delay cells close the rest     after the clock tree; sign-off hold slack
                                                                                                                     (*open*)
=====  ========  =====================================================  ===========================================  ==========================================
