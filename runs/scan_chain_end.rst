Run P3, the scan chain's last flop in the floorplan and scan check
===================================================================

The specification (*Clocks and modes*) says that no chain ends on the first
stage of a synchroniser, and ``scripts/check_floorplan.tcl`` holds every placed
layout to it. Its list of forbidden last flops held the pattern ``*stage\[0\]*``
without braces, so list parsing removed the backslashes and ``string match``
received ``*stage[0]*``, in which ``[0]`` is a character class. It matched the
text ``stage0`` and never ``stage[0]``, so a chain that ended on the first stage
of any of the three reset synchronisers (``u_rst_clk``, ``u_rst_pclk``,
``u_rst_core_pclk``) passed. The rule had never been seen to fail, because the
check's earlier bad-input run (P2) changed only an SRAM.

The pattern is now braced, as the scan stitch's list in ``flow/settings.tcl``
already was. No other script passes a pattern with brackets through a Tcl list
to ``string match``.

The bad input
-------------

``tests/scan/end_chain_on_stage.tcl`` copies a placed DEF and moves
``u_rst_clk.stage[0]`` to the end of its own chain: its successor takes its
scan input, it takes the old last flop's scan output, and the chain's
``scan_out`` port moves to its output. Every flop stays in one chain on one
clock, so the copy breaks no other rule of the check. ``make
check-floorplan-fault`` requires the check to fail on it with exactly one
violation, the one that names the flop.

Runs
----

The placed layouts were rebuilt from committed files by ``make ci`` at commit
3299f53 (15.8 minutes, every step passed). The check as it was at 3299f53 was
then run on each copy, and the mended check at commit 914b37f on each copy and
on each unmodified placed layout.

=============  =====  ==========================  ==========================  ==================
Configuration  Chain  Check at 3299f53, copy      Check at 914b37f, copy      914b37f, placed
=============  =====  ==========================  ==========================  ==================
``dpd``        3      passed (make exit 2)        1 violation (make exit 0)   passed
``dpd125``     2      passed (make exit 2)        1 violation (make exit 0)   passed
``dpd-mbist``  2      passed (make exit 2)        1 violation (make exit 0)   passed
=============  =====  ==========================  ==========================  ==================

At 3299f53, on the copy of ``dpd``:

::

    ok    scan: chain 3 on clk, 279 flops, scan_in[3] to scan_out[3], last u_rst_clk.stage[0]$_DFF_PN0_
    check_floorplan: passed
    check-floorplan-fault: FAIL, the check passed a chain that ends on u_rst_clk.stage[0]$_DFF_PN0_

At 914b37f:

::

    end_chain_on_stage: u_rst_clk.stage[0]$_DFF_PN0_ is followed by u_regs.core_ack$_DFFE_PP0P_, and u_iir2.out_word[16]$_DFF_PP0_ ends the chain at scan_out[3]
    FAIL  scan: chain 3 ends on the synchroniser stage u_rst_clk.stage[0]$_DFF_PN0_
    check_floorplan: 1 violations
    check-floorplan-fault: the check failed the chain that ends on u_rst_clk.stage[0]$_DFF_PN0_, as it must

The unmodified layouts end their chains where they did before, and each check
passed as it had. The mended check was not run on the ECO and decap
configurations, which the flow does not place; they keep the chains of the
layouts that they edit. Only ``u_rst_clk.stage[0]`` was moved; the other two
reset synchronisers rest on the same pattern.

CI from a clean clone at commit d3155bc, with an empty ``HOME`` (run B9),
passed in 873 s (14.6 minutes) on an idle machine, the bad-layout run
included:

::

    make --no-print-directory check-floorplan-fault
    check_floorplan: 1 violations
    check-floorplan-fault: the check failed the chain that ends on u_rst_clk.stage[0]$_DFF_PN0_, as it must
    ci: every step passed
