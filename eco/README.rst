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
