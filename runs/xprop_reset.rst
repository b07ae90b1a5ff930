Four-state run X1, outputs after reset
======================================

Command ``make xprop``, which runs ``tests/xprop/xprop_tb.sv`` in the simulator in four states on the
RTL and on the final routed netlist ``build/flow/final.v``, with the kit's cell and SRAM models and
without specify blocks. Every register and memory word starts unknown. Every input is driven to a
known value from time 0 in mode ``func``, with ``clk`` at 8.695 ns and ``pclk`` at 20 ns. After three
``clk`` cycles both resets are asserted together for 12 ``clk`` cycles and then released. Once the
synchronisers have let go, the testbench reads ``ID`` over APB at 293 ns, pulses ``dac_sync`` and
streams 64 random words. It samples ``dac_valid``, ``dac_data`` and every ``scan_out`` bit in the
middle of each ``clk`` cycle, and ``pready`` and ``pslverr`` in the middle of each ``pclk`` cycle
(``prdata`` too while ``pready`` is high), from the assertion of the resets for 400 ``clk`` cycles.
Any unknown bit fails.

Results
-------

==============  =======  ==========================================================
Design          Verdict  Unknown outputs from the reset on
==============  =======  ==========================================================
RTL             pass     none
Routed netlist  fail     ``scan_out`` bits 1, 2, 4, 5, 6 and 7
==============  =======  ==========================================================

Both read ``ID`` as 0x44504401 without an error, and ``dac_valid``, ``dac_data``, ``pready``,
``pslverr`` and ``prdata`` were known in every sample of both runs. Each run took under a second.

::

    xprop: rst_n and presetn released after 12 clk cycles, at 134.300 ns
    xprop: scan_out[1] unknown in 10 samples, first at 156.528 ns, last at 234.792 ns
    xprop: scan_out[2] unknown in 10 samples, first at 165.224 ns, last at 243.488 ns
    xprop: scan_out[4] unknown in 10 samples, first at 156.528 ns, last at 234.792 ns
    xprop: scan_out[5] unknown in 10 samples, first at 156.528 ns, last at 234.792 ns
    xprop: scan_out[6] unknown in 10 samples, first at 156.528 ns, last at 234.792 ns
    xprop: scan_out[7] unknown in 38 samples, first at 26.088 ns, last at 347.840 ns
    XPROP FAIL: 88 unknown samples or failed checks

The RTL ties ``scan_out`` low, so its pass says nothing about the chain ends.

Cause
-----

In mode ``func`` each ``scan_out`` shows the last flop of its chain, and six chains end on flops that
reset does not make known:

=====  ====================================  =============================================
Chain  Last flop                             Why it is unknown after reset
=====  ====================================  =============================================
1      ``u_history.capture[90]``             loads SRAM read data
2      ``u_history.previous_high[47]``       loads captured SRAM read data
4      ``u_history.capture[96]``             loads SRAM read data
5      ``u_history.capture[108]``            loads SRAM read data
6      ``u_history.capture[127]``            loads SRAM read data
7      ``u_apb.apb_wdata[10]``               APB hold register, which has no reset
=====  ====================================  =============================================

A dump of every scan flop in the same run showed which flops hold unknown values. At 130 ns, in reset,
only the 26 hold-register flops (``u_apb.apb_addr``, ``apb_wdata``, ``apb_write``, ``apb_tag``) did.
At 200 ns, ten cycles after the core left reset, 346 did: the hold register, the 128
``u_history.capture`` flops and 64 each of ``u_history.previous_high``, ``tap_even`` and ``tap_odd``,
which take the unread SRAM words before the fill counter masks them further on. The history flops were
known again by 250 ns and the hold register after the ``ID`` read captured it. From 400 ns on no flop
was unknown.

Fix, tried and open
-------------------

The stitching already keeps synchroniser first stages off the chain ends. A trial copy of the layout
settings, outside the repository, extended that list with ``*u_history.capture*``,
``*u_history.previous_high*``, ``*u_history.tap_even*``, ``*u_history.tap_odd*``,
``*u_apb.apb_addr*``, ``*u_apb.apb_wdata*``, ``*u_apb.apb_write*`` and ``*u_apb.apb_tag*`` and
stitched ``4_global_place`` again. Chains 1, 2, 4, 5, 6 and 7 then ended on ``u_history.read_address``,
``u_history.read_base``, ``u_reflect.echo_odd`` and ``u_apb.apb_req``, with the same lengths, and on
that netlist both checks passed:

::

    XPROP PASS
    scan-shift: /tmp/pt/trial/build/stitched.v listing exit 0, simulator exit 0, 1.2 s

======================  ===========================  ================
Netlist                 Chains ending on such flops  ``make xprop``
======================  ===========================  ================
Routed, first stitch    6 of 8                       fail, 88 samples
Trial stitch            0 of 8                       pass
Routed, changed stitch  0 of 8                       pass
======================  ===========================  ================

The layout settings were changed at commit 7ac1bdd, so that these flops no longer end a chain, and
the layout was run again. ``make xprop NETLIST=build/flow/final.v`` passed on that routed netlist at
commit 6856a16, with the chain lengths unchanged.

What was not checked
--------------------

Only one reset sequence was run, with both resets together and every input known. Resets of one
domain alone and unknown inputs were not simulated, and no output was checked before the resets were
asserted.
