Model run R1, settled step of a correction stage
================================================

Command ``python3 model/studies.py --mutants`` at commit 2ebebe8.

A step X of 16384 or 16383 on both samples of every word goes through stage 1 (recipe coefficients)
with stage 2 and the FIR at their reset values, for 20 loop time constants. The settled even and odd
outputs are compared with (1 + A) X for the A code and for the nominal A.

====  ========  ======  ======  =====  =======  =====  =====  =========  =====================
d     tau (us)  A code  A (%)   X      (1+A) X  even   odd    error (%)  against nominal A (%)
====  ========  ======  ======  =====  =======  =====  =====  =========  =====================
3922  0.10      20      0.977   16384  16544.0  16544  16544  0.0000     0.0232
3922  0.10      20      0.977   16383  16543.0  16543  16543  0.0001     0.0231
3922  0.10      41      2.002   16384  16712.0  16712  16712  0.0000     0.0019
3922  0.10      41      2.002   16383  16711.0  16711  16711  0.0001     0.0020
3922  0.10      205     10.010  16384  18024.0  18024  18024  0.0000     0.0089
3922  0.10      205     10.010  16383  18022.9  18023  18023  0.0006     0.0094
4061  0.51      20      0.977   16384  16544.0  16544  16544  0.0000     0.0232
4061  0.51      20      0.977   16383  16543.0  16543  16543  0.0001     0.0231
4061  0.51      41      2.002   16384  16712.0  16712  16712  0.0000     0.0019
4061  0.51      41      2.002   16383  16711.0  16711  16711  0.0001     0.0020
4061  0.51      205     10.010  16384  18024.0  18024  18024  0.0000     0.0089
4061  0.51      205     10.010  16383  18022.9  18023  18023  0.0006     0.0094
4078  0.99      20      0.977   16384  16544.0  16544  16544  0.0000     0.0232
4078  0.99      20      0.977   16383  16543.0  16543  16543  0.0001     0.0231
4078  0.99      41      2.002   16384  16712.0  16712  16712  0.0000     0.0019
4078  0.99      41      2.002   16383  16711.0  16711  16711  0.0001     0.0020
4078  0.99      205     10.010  16384  18024.0  18024  18024  0.0000     0.0089
4078  0.99      205     10.010  16383  18022.9  18023  18023  0.0006     0.0094
4087  1.98      20      0.977   16384  16544.0  16544  16544  0.0000     0.0232
4087  1.98      20      0.977   16383  16543.0  16543  16543  0.0001     0.0231
4087  1.98      41      2.002   16384  16712.0  16712  16712  0.0000     0.0019
4087  1.98      41      2.002   16383  16711.0  16711  16711  0.0001     0.0020
4087  1.98      205     10.010  16384  18024.0  18024  18024  0.0000     0.0089
4087  1.98      205     10.010  16383  18022.9  18023  18023  0.0006     0.0094
====  ========  ======  ======  =====  =======  =====  =====  =========  =====================

The largest settled error is 0.0232% of the target, against a limit of 0.1%. Against the A code the
even and odd outputs settle within 0.10 LSB, and the remaining error comes from coding 1% as 20/2048
(0.977%). PASS.

A step that is not a multiple of 16 settles lower by up to 3B (see R2), which stays far below the
limit for these gains and time constants. Larger gains at longer time constants were not part of
this run.

A model with a deliberate fault must fail at least one study, so ``--mutants`` runs R1, R3 and R4
again on faulty models. The mutant ``floor-rounding`` (a replaced ``round_half_up``) passes this
study. The mutant ``recipe-weight`` (a replaced ``recipe``) fails this study.
