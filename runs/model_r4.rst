Model run R4, residual of a corrected echo
==========================================

Command ``python3 model/studies.py --mutants`` at commit 2ebebe8.

A pulse of 16384 for 40 samples passes a channel with an echo at 100 samples, rounded to 16 bits,
and the block corrects it with one reflection tap at D = 100 and r = -round(echo x 2048). The
residual is the largest output error against the clean pulse. The 9-bit gain of the first plan is
shown for comparison with codes that are multiples of 4.

========  =============  ======  =======  ==========  ==============  ============  =====
echo (%)  gain format    r code  r (%)    echo (LSB)  residual (LSB)  residual (%)  check
========  =============  ======  =======  ==========  ==============  ============  =====
0.3       10-bit, 2^-11  -6      -0.2930  49          1               0.0061        pass
0.3       9-bit, 2^-9    -8      -0.3906  49          15              0.0916        -
0.1       10-bit, 2^-11  -2      -0.0977  16          0               0.0000        pass
0.1       9-bit, 2^-9    -4      -0.1953  16          16              0.0977        -
========  =============  ======  =======  ==========  ==============  ============  =====

The residual must stay within half a gain LSB of the pulse plus one output LSB (5 LSB for a pulse of
16384). With the 10-bit gain a 0.3% echo leaves 1 LSB (0.0061%), and a 0.1% echo is corrected to 0
LSB. The 9-bit gain leaves 15 LSB and 16 LSB. PASS.

Only an even delay and one tap were run, and the echo of the correction itself (at 200 samples,
below a quarter of an LSB) is part of the measured residual.

A model with a deliberate fault must fail at least one study, so ``--mutants`` runs R1, R3 and R4
again on faulty models. The mutant ``floor-rounding`` (a replaced ``round_half_up``) passes this
study. The mutant ``recipe-weight`` (a replaced ``recipe``) passes this study.
