Run E1: RC corners of the hand-off parasitics
=============================================

Run E1 chose the parasitics that the hand-off views and the flow's final
timing read at the slow and fast corners. It used the routed layout of run L3
(``build/flow/final.odb``, unchanged since commit 19c74e9) and the scripts of
commit b6e9e33. Until then, the timing models at both corners were written
from one nominal extraction, while sign-off times the slow corner with maximum
RC and the fast corner with minimum RC.

Rules compared
--------------

The kit ships two sets of extraction rules: the nominal rules that the layout
flow and sign-off use (the same file as the platform's ``rcx_patterns.rules``),
and rules for minimum, nominal and maximum RC that were derived for another
extractor. Each set was run on the final layout with ``flow/extract.tcl``, and
the capacitance summed over every net:

==============================================  ==============  ==================
rules                                           total C (pF)    against nominal
==============================================  ==============  ==================
nominal (flow), this layout                     198.5           1.00
nominal (sign-off's own extraction)             190.9           0.96
kit's derived rules, minimum RC                 429.4           2.16
kit's derived rules, nominal                    487.5           2.46
kit's derived rules, maximum RC                 543.9           2.74
==============================================  ==============  ==================

The derived rules give Metal2 a coupling of 0.46 fF/um to a neighbour at the
minimum spacing of 0.21 um, against 0.118 fF/um in the nominal rules. A
parallel-plate estimate for Metal2 (0.49 um thick) at that spacing is about
0.08 fF/um before fringe, so the derived rules are some four times too high.
Their minimum-RC set also gives more capacitance than the nominal one of the
other set.

Timing with each
----------------

``flow/final_timing.tcl`` in mode ``func``, one corner a session, with
``TIMING_SPEF`` set to each file (reports in ``build/study_rc``):

================================  ==============  ============  ============  ==================
parasitics                        slow setup      slow          fast hold     slow slew and
                                  (ns)            ``iir_loop``  (ns)          load violations
================================  ==============  ============  ============  ==================
nominal at both corners           +1.033          +1.250        +0.096        0, 0
nominal C x 1.12 and x 0.88       +0.892          +1.101        +0.093        0, 0
derived maximum and minimum       -3.439          -1.113        +0.094        89, 39
================================  ==============  ============  ============  ==================

The derived rules would miss the clock by 3.4 ns at a layout that sign-off
passes, and their minimum set would give the fast model more wire load than
sign-off's fast corner, which makes hold at the chip look better than it is.

Decision
--------

The hand-off parasitics are the flow's nominal extraction with every
capacitance scaled by 1.12 for maximum RC and by 0.88 for minimum RC, and
nominal resistance. This is the corner model of sign-off's timing, which
scales its own nominal extraction the same way. ``scripts/scale_spef.py``
writes ``final_max.spef`` and ``final_min.spef``; the final timing, the routed
clock and SRAM hold reports and the timing models read the one of their
corner. The derived rule files were not used. Nothing here checks either rule
set against a field solver or silicon.
