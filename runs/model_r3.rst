Model run R3, floor residue after a negative pulse
==================================================

Command ``python3 model/studies.py --mutants`` at commit 2ebebe8.

Stage 1 (recipe coefficients) takes a pulse (amplitude x words) and then 20,000 idle words, with
stage 2 and the FIR at their reset values. The run records when the state stops changing, the frozen
output, the largest output after that point and the largest output over the whole idle stretch.

====  ======  =============  =====  ====================  =====  ======  ===========  =========  =====
d     A code  pulse (words)  B      idle words to freeze  state  output  frozen peak  idle peak  check
====  ======  =============  =====  ====================  =====  ======  ===========  =========  =====
4078  205     -16384 x 2000  0.044  1258                  -113   0       0            1633       pass
4078  205     -16384 x 3     0.044  845                   -113   0       0            43         pass
4078  205     -3000 x 40     0.044  928                   -113   0       0            89         pass
4078  205     16384 x 3      0.044  844                   0      0       0            43         pass
4078  2047    -16384 x 2000  0.444  1258                  -113   0       0            16304      pass
4078  2047    -16384 x 3     0.444  845                   -113   0       0            426        pass
4078  2047    -3000 x 40     0.444  928                   -113   0       0            888        pass
4078  2047    16384 x 3      0.444  844                   0      0       0            426        pass
4078  -2048   -16384 x 2000  0.444  1258                  -113   0       0            16312      pass
4078  -2048   -16384 x 3     0.444  845                   -113   0       0            426        pass
4078  -2048   -3000 x 40     0.444  928                   -113   0       0            889        pass
4078  -2048   16384 x 3      0.444  844                   0      0       0            426        pass
4092  205     -16384 x 2000  0.200  4895                  -511   0       0            1606       pass
4092  205     -16384 x 3     0.200  2270                  -511   0       0            10         pass
4092  205     -3000 x 40     0.200  2711                  -511   0       0            23         pass
4092  205     16384 x 3      0.200  2280                  0      0       0            10         pass
4092  2047    -16384 x 2000  1.999  4895                  -511   -2      2            16033      pass
4092  2047    -16384 x 3     1.999  2270                  -511   -2      2            96         pass
4092  2047    -3000 x 40     1.999  2711                  -511   -2      2            225        pass
4092  2047    16384 x 3      1.999  2280                  0      0       0            96         pass
4092  -2048   -16384 x 2000  2.000  4895                  -511   2       2            16041      pass
4092  -2048   -16384 x 3     2.000  2270                  -511   2       2            96         pass
4092  -2048   -3000 x 40     2.000  2711                  -511   2       2            226        pass
4092  -2048   16384 x 3      2.000  2280                  0      0       0            96         pass
4095  205     -16384 x 2000  0.801  15826                 -2047  -1      1            1023       pass
4095  205     -16384 x 3     0.801  3071                  -2047  -1      1            2          pass
4095  205     -3000 x 40     0.801  5100                  -2047  -1      1            6          pass
4095  205     16384 x 3      0.801  3753                  0      0       0            2          pass
4095  2047    -16384 x 2000  7.996  15826                 -2047  -8      8            10210      pass
4095  2047    -16384 x 3     7.996  3071                  -2047  -8      8            24         pass
4095  2047    -3000 x 40     7.996  5100                  -2047  -8      8            58         pass
4095  2047    16384 x 3      7.996  3753                  0      0       0            24         pass
4095  -2048   -16384 x 2000  8.000  15826                 -2047  8       8            10215      pass
4095  -2048   -16384 x 3     8.000  3071                  -2047  8       8            24         pass
4095  -2048   -3000 x 40     8.000  5100                  -2047  8       8            58         pass
4095  -2048   16384 x 3      8.000  3753                  0      0       0            24         pass
====  ======  =============  =====  ====================  =====  ======  ===========  =========  =====

The check is abs(y) <= B + 0.5 once the state has stopped changing, y = 0 where B < 0.49, and a zero
state after a positive pulse. Every run passes. PASS.

With A code 2047 the largest frozen output is 0, 2, 8 LSB at d = 4078, 4092, 4095 (B = 0.444, 1.999,
7.996). The bound holds only once the state has stopped changing, since the tail itself is far
larger (idle peak) and the last part of it decays by one state LSB per word. From a long full-scale
pulse the state froze after 15826 idle words at d = 4095.

Stage 2 was the identity in every run. In the cascade the frozen output of stage 1 is a constant
input to stage 2 and the FIR, which scale it by their DC gains, and this was not run.

A model with a deliberate fault must fail at least one study, so ``--mutants`` runs R1, R3 and R4
again on faulty models. The mutant ``floor-rounding`` (a replaced ``round_half_up``) fails this
study. The mutant ``recipe-weight`` (a replaced ``recipe``) passes this study.
