Run V1: the via resistance of the hand-off parasitics
=====================================================

Run V1 looked for the cause of the gap between the 125 MHz grade's fast
timing model and sign-off's timing at ``in_data`` (release 1.2, runs S13 and
S14: ``in_data[10]`` hold 0.101 ns under sign-off's figure, against the view
check's tolerance of 0.099 ns), fixed it, and rebuilt the views of all three
configurations from the unchanged layouts. It read the routed layouts and
sign-off output of run S14 (``build/signoff/dpd125`` and
``build/signoff/dpd-eco``, both from final DEFs equal to this run's) and a
timing-only sign-off run of release 1.0 (``signoff run signoff/dpd.toml
--only slack --out build/so_v1_dpd``). The fix is in ``flow/final.tcl`` at the
commit that adds this record.

Where the two timings part
--------------------------

The same layout, the same fast libraries, constraints and derates, and
OpenROAD's timer for both, with the grade's parasitics from sign-off's own
extraction (A), from the flow's extraction as handed off until now (B), and
from the flow's extraction with the fix (C). Clock arrival at the reference
register ``u_history.tap_even[22]`` on the minimum-delay path, without the
derate, and the hold slack at ``in_data[10]``:

=====  ==============================================  ==============  ===================
case   parasitics                                      arrival (ns)    in_data[10] hold
=====  ==============================================  ==============  ===================
A      sign-off's extraction, minimum RC               0.5828          +0.1054
B      the flow's extraction, C x 0.88 (release 1.2)   0.5367          +0.1171
C      the flow's extraction with the LEF's vias       0.5843          +0.1074
=====  ==============================================  ==============  ===================

The capacitance of the clock nets agrees to 1% between A and B (the buffer
``clkbuf_2_0__f_clk`` drives 0.1913 pF in both), but the delay of the wire
from that buffer to ``clkbuf_3_2_0_clk`` is 0.1154 ns in A and 0.0868 ns in
B. The resistance summed over each net's segments:

======================  ===============  =================  ==============
net                     flow, release    sign-off (ohms)    flow, fixed
                        1.2 (ohms)                          (ohms)
======================  ===============  =================  ==============
``in_data[10]``         9.6              45.6               45.6
``clk``                 17.1             125.6              125.1
``clknet_1_0_0_clk``    249.7            394.3              393.7
``clknet_2_0__f_clk``   612.9            1,191.3            1,188.9
``clknet_3_2_0_clk``    167.0            401.7              401.0
======================  ===============  =================  ==============

``in_data[10]`` runs 11 um on Metal3 and 1.3 um on Metal2 with one Via2 and
one Via1: about 6 ohms of wire, and 40 ohms of vias at the technology LEF's
20 ohms a cut. The flow's final stage sources the platform's RC settings
before it extracts, and these set the cut layers to a tenth of the LEF's
values: 2 ohms a cut on Via1 to Via4, 0.4 on TopVia1 and 0.22 on TopVia2
(the log of the fixed stage prints each value that it replaces), which gives
the 9.6 ohms above. Sign-off's extraction sets each cut layer to the LEF's
value (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2 2.2 ohms) before it
extracts. The rules, the corner scaling (C x 1.12 and x 0.88, nominal R) and
the reference register were the same on both sides; only the vias differed.

Fix
---

``flow/final.tcl`` reads each cut layer's resistance from the technology
LEF and sets it in the database before the extraction, after the database,
DEF and netlist are written (``flow/cut_resistance.tcl``; the study script
``flow/extract.tcl`` of run E1 takes it too). The written database therefore
still holds the platform's values, and anything that extracts from it must
set the LEF's values again, as these two scripts do. Release 1.0's ECO stage
(``flow/eco.tcl``) still extracts with the platform's values to find the hold
misses that it repairs; it is left as it is, because changing it would change
release 1.0's layout, and sign-off judges the result with its own extraction
(the stage's log gave +0.087 ns of fast hold where the final stage now gives
+0.085 ns). The layouts are untouched: the final DEFs of
all three configurations rebuilt in this run are byte-identical to run S14's
(``613faf428de0...``, ``f58223c1a1f3...``, ``745ce37c27aa...``). Of the
hand-off views, the two Liberty models and the two SPEF files of each
configuration change; the GDS, abstract, netlist and both SDC files are
byte-identical to run S14's. The release run's manifests list the new files.

The flow's own final timing now agrees with sign-off's at the fast corner:
worst hold in ``func`` +0.085 ns (release 1.0, sign-off +0.084), +0.085 ns
(release 1.1, +0.084) and +0.070 ns (grade, +0.069), where the old
parasitics gave +0.093, +0.094 and +0.077 ns. Its slow setup moved by 1 to
16 ps (+0.891, +0.890, +0.742 ns).

View check
----------

``make views-check`` (``scripts/check_views.py``, unchanged, its tolerance
unchanged) against sign-off's timing of the same layouts. Worst margin of
each configuration at the fast corner's ``in_data`` hold, the figure that
failed before (the model's hold minus sign-off's, which the check requires
to lie within the tolerance):

=============  ==================  ======================  ================================
config         before (S14)        this run                tolerance
=============  ==================  ======================  ================================
release 1.0    88% of tolerance    0.042 ns (43%)          0.097 ns
release 1.1    88% of tolerance    0.042 ns (43%)          0.097 ns
grade          0.101 ns, FAIL      0.040 ns (39%)          0.102 ns
=============  ==================  ======================  ================================

Every other figure of the three checks passed as well. The largest share of
its tolerance is the slow ``dac_sync`` hold of releases 1.0 and 1.1 (0.106
and 0.105 ns against 0.196 ns, 54%) and the grade's slow ``in_data`` hold
(0.095 ns against 0.205 ns, 46%).
What is left of the gap is the model's lack of derates: with the 5%
derates of the constraints, case C differs from sign-off by 2 ps of slack at
``in_data[10]`` (+0.1074 against +0.1054 ns), and the timing model, which is
written without derates, sits 0.040 ns under sign-off's figure, within the
0.081 ns that the derates alone allow there.

Not done: no field solver or silicon check of either extraction; the
via resistance of the technology LEF is taken as given.
