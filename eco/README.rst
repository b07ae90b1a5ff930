Release 1.1 change
==================

Release 1.1 adds the ``STATUS`` register (*Goldeneye-DPD specification*,
section *Release 1.1: clamp status*). Release 1.0 is signed off and handed
off, so its RTL, tests and layout scripts stay as they are, and ``make``
still rebuilds its database. The change to the RTL, the reference model and
the tests lives in ``status.patch``:

=========================================  ====================================================
file                                       change
=========================================  ====================================================
``rtl/dpd_output.sv``, ``rtl/dpd.sv``      clamp flags of the word that edge 10 loads
``rtl/dpd_regs.sv``                        ``STATUS`` at 0x00C, ``ID`` revision 2
``model/``, ``tests/cases/``               clamp flags and ``STATUS`` in the model and vectors
``tb/``, ``design.json``                   bench runs for ``STATUS``
``tests/faults/``                          deliberate faults in the status logic
``tests/xprop/``, ``tests/crossing/``      ``ID`` revision 2, ``STATUS`` known after reset
=========================================  ====================================================

``make eco-source`` copies the tracked files into ``build/eco/src``, applies
the patch there (it must apply exactly, with no offset or fuzz) and writes
``build/eco/design.json``, which points sign-off at the copy's files.
``make eco`` synthesizes the copy, which gives the reference netlist, and runs
the ECO stage (``flow/eco_status.tcl``) on release 1.0's routed database,
then the final stages, GDS and views into ``build/eco/flow``. The ECO has its
own sign-off configuration, ``signoff/dpd_eco.toml``.

To change the patch, apply it to a copy, edit the copy and write the
difference against a clean copy of the tracked files with ``git diff
--no-index``. Then take the two folder names out of the header lines, so that
the paths read ``a/`` and ``b/`` (for ``patch -p1``). ``make eco-source`` must
apply the result exactly, and its RTL hunks must stay as they were.

Release 1.5 change
==================

Release 1.5 adds the memory self-test (*Goldeneye-DPD specification*,
section *Release 1.5: memory self-test*). Its change to the RTL, the model and
the tests lives in ``mbist.patch``, which applies after ``status.patch`` to
the copy that the clamp status patch gives:

=========================================  ====================================================
file                                       change
=========================================  ====================================================
``rtl/dpd_mbist.sv`` (new)                 March sequencer, BIST registers, compare and status
``rtl/dpd_sram.sv``                        BIST inputs driven, BIST clocks on ``clk``,
                                           functional enables held low around a test
``rtl/dpd_history.sv``                     test window and restart, capture registers shared
``rtl/dpd_regs.sv``, ``rtl/dpd.sv``        ``MBIST_CTRL``, ``MBIST_STATUS``, ``ID`` revision 3
``model/``, ``tests/cases/``               zero-tap window and restart in the model and vectors
``tb/``, ``design.json``                   bench runs for the self-test
``tests/mbist/``                           memory checker with planted SRAM faults
``tests/faults/``                          deliberate faults in the self-test, release 1.1's
                                           faults moved to the changed lines
``tests/xprop/``, ``tests/crossing/``      ``ID`` revision 3, BIST pins known after reset
=========================================  ====================================================

``make mbist-source`` applies both patches in order, each exactly, into
``build/mbist/src`` and writes ``build/mbist/design.json`` and the faults in
``build/mbist/faults``. ``make mbist`` lays the copy out anew from synthesis
(``FLOW_VARIANT=mbist``), and ``signoff/dpd_mbist.toml`` signs it off. To
change the patch, apply both patches to a copy, edit it and write the
difference against a copy with ``status.patch`` alone, as above.
