Model run R2, two-sample stage against the one-sample filter
============================================================

Command ``python3 model/studies.py --mutants`` at commit 2ebebe8.

A stage with recipe coefficients is compared with the one-sample filter s[n] = d s[n-1] + (1-d) x[n]
in floating point with the same d, and y = x + A s unrounded, over 12 loop time constants of a step.
The table gives the four time constants (d = 3922 is also the design review's case) with a step of
16384. The sweep then checks every d against the bound 0.25% of abs(A X) + 3B + 1 LSB, with B as in
the specification's floor residue section.

====  ====  ==========  =========  ==============  ==============  ===========
d     d2    state diff  % of step  out diff A 0.1  out diff A 1.0  bound A 1.0
====  ====  ==========  =========  ==============  ==============  ===========
3922  3755  7.21        0.044      1.12            7.67            42.10
4061  4026  25.96       0.158      3.08            26.22           42.65
4078  4060  13.18       0.080      1.82            13.64           43.29
4087  4078  6.35        0.039      1.13            6.82            44.63
====  ====  ==========  =========  ==============  ==============  ===========

Over every d from 1 to 4095, steps of 16000, -16000, 16383, -16383, 1001, -1001, 15, -15 and A codes
2047, -2048, 205, the largest output difference is 0.844 of the bound (11.00 LSB against 13.04 LSB
at d = 4094, step 15, A code -2048). The largest state difference for steps of 16,000 or more is
0.206% of the step, at d = 4051. PASS.

The relative part of the bound comes from rounding d2, which moves the pole of the two-sample loop
by up to half an LSB. The absolute part comes from the floors of the loop product and of the two
input products, each of which loses less than one state LSB per word, so the loop can settle up to 3
x 4096/(4096 - d2) state LSBs low (3B at the output), and from the output rounding. At the design
review's case the difference is now 0.044% of the step, where the earlier form with the gain inside
the loop was 2% of the correction.

Other step heights and gains were not swept, and the bound is for step responses only.
