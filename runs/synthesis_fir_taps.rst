Synthesis runs, first count and dense FIR tap count
===================================================

These runs size the block before its first layout. Each one synthesizes the
full design, with its four SRAMs, at the slow corner against
``constraints/func.sdc``:

.. code-block:: sh

   make synth FIR_TAPS=N SYNTH_DIR=build/synth/fir_taps_N

The RTL was not yet committed. Its files, in the order of ``design.json``,
have the SHA-256 prefix ``fef268c34ce2``. Every count below comes from
``dpd.cells.txt``. The estimated slack is the one that synthesis prints at
its end, from its estimate of the layout. The log lines behind this record
are kept with the tool scripts in ``tools/logs/synthesis_fir_taps.txt``.

First count
-----------

The first synthesis of the complete RTL, with the planned two taps, gave
28,034 cells, 27,395 of them without buffers and ties, and an estimated slack
of +0.22 ns. The RTL changed afterwards, and the same setting now gives
27,830 cells.

Tap count
---------

=========  ======  ===========  =========  ===============  ==============  =============  ===========
FIR_TAPS   Cells   Logic cells  Registers  Cell area (um2)  With SRAMs      Estimated      Ideal-clock
                                                            (um2)           slack (ns)     slack (ns)
=========  ======  ===========  =========  ===============  ==============  =============  ===========
1          26,011  25,467       1,772      317,749          920,350         +0.18          -0.96
2          27,830  27,236       1,856      338,356          940,957         +0.20          -1.17
3          29,701  29,056       1,940      359,848          962,449         +0.16          -1.17
4          31,528  30,721       2,024      380,180          982,781         +0.17          -1.23
=========  ======  ===========  =========  ===============  ==============  =============  ===========

Cells include the four SRAMs. Logic cells leave out buffers and ties. Each tap
adds about 1,850 cells, 84 registers and 21,000 um2. Four taps come nearest
to 34,000 cells, at 31,528 (7% below). Two taps, the planned count, are 18%
below. The counts are taken before scan replacement, clock tree synthesis and
repair, which all add cells.

Timing
------

The estimate of the layout meets the 8.695 ns clock at every tap count, with
0.16 to 0.20 ns to spare. Synthesis spends spare time on area, so many paths
end near that margin. With two taps, its latest path runs from
``u_iir2.out_commit`` to ``u_fir.term_even[42]``.

The path reports of the same run use ideal clocks, with wire loads by fanout
and no buffering, so they read worse than the estimate. Their worst paths
start at the commit and clear flags. Each of these flags selects the operands
of several products (shadow or working coefficients, zero or state), so it
drives many selects before layout buffers it:

=========  =========================================================  ==========
FIR_TAPS   Worst path in the reports                                  Slack (ns)
=========  =========================================================  ==========
1          ``u_iir2.clear1`` to ``u_iir2.state_even[24]``             -0.96
2          ``u_iir2.out_commit`` to ``u_fir.term_odd[21]``            -1.17
3          ``input_commit`` to ``u_iir1.even_term[23]``               -1.17
4          ``u_iir1.out_commit`` to ``u_iir2.even_term[23]``          -1.23
=========  =========================================================  ==========

The loop paths to the ``state`` registers of ``u_iir1`` and ``u_iir2`` read
-0.49 ns with two taps and -0.83 ns with four, from ``clear1`` in both cases.
The same two netlists timed by OpenSTA with the committed constraints, ideal
clocks and no wire load give the ``iir_loop`` group +2.56 ns (arrival 5.67 ns)
and +2.38 ns. Neither figure is a layout result. If the placed design misses
on these flags, copies of the flag registers for each operand group are the
fix in the RTL.

The SRAM paths are as planned. The read from ``B_CLK`` to ``B_DOUT`` takes
6.90 ns into ``u_history.capture`` (+1.32 ns). The SRAM inputs come straight
from registers (+7.57 ns). OpenSTA shows hold into ``A_DIN`` at -0.62 ns at
the slow corner with ideal clocks, which is the miss that the plan leaves to
the clock tree and hold repair.

Equivalence and constraints
---------------------------

The equivalence check proved the netlists for two and four taps equal to the
RTL, with ``scan_en`` held at 0. A copy of the two-tap netlist with one
``nand2`` changed to a ``nor2`` was found different, as it must be. The netlists for one and
three taps were not proved. The early sign-off run on the two-tap netlist
passed its ``sdc``, ``constrained`` and ``exceptions`` checks in both modes.

Warnings
--------

Synthesis warns about two places in the RTL. Neither changes a count above:

- The asynchronous clear of ``apb_req`` (``rtl/dpd_apb.sv``) is the AND of
  two reset synchroniser outputs on ``pclk``, which can pulse when one rises
  as the other falls.
- The reset bypass multiplexer in front of the register clears is built of
  gates, because the library has no AO222 cell. It can glitch only when
  ``test_mode`` and a reset change together. Instantiating a multiplexer cell
  there would remove the warning.

No layout was run, so every slack here is an estimate.
