Run T1: bit map of the history SRAM
===================================

Run T1 read the physical bit map of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` from
the kit's own netlist and layout (IHP SG13G2 0.3.0), because the self-test's
checkerboard is defined by the cells' places. The scripts of the study read
the kit's files in place and were kept outside the repository. The map they
found is written in *Goldeneye-DPD specification*, section *Backgrounds and
the bit map*, and ``scripts/checkerboard_map.py`` scores a pattern against it.

What was read
-------------

* Netlist: the row register and decoder (``ROWREG7``, ``ROWDEC7``) evaluated
  as logic for all 128 row addresses. Row address ``a[8:2]`` drives exactly
  word line ``a[8:2]``. The column decoder (``COLDEC2``) decodes ``a[1:0]``
  one-hot into four selects, the other four tied low, so each bit has four
  columns. The datasheet's "column mux 2" counts these two address bits.
* Netlist: each column slice's bit lines traced to the array. Bit ``b`` of
  the right half (``b`` >= 16) takes columns ``64 + 4(b - 16) + a[1:0]``, and
  bit ``b`` of the left half takes columns ``4b + 3 - a[1:0]`` (a mirror
  image). 1,956 bit-cell connections showed no true and complement swap, and
  the address and data input registers pass data uninverted.
* Layout: two 128 x 64 matrices, one mirrored, with the row decoders and
  drivers between them (118.6 um apart). Rows lie in address order, row 0
  next to the column circuits, at a 1.23 um pitch with a tap strip every 16
  rows. The labels of the decoder outputs, the word-line drivers, the column
  circuits' bit lines and the ``B_DOUT`` pins line up with the cells as the
  netlist says.

Result
------

========================  ==========================  ==========================
pattern on every bit      opposite pairs in a row     opposite pairs in a column
========================  ==========================  ==========================
``a[0] XOR a[1]`` (plan)  8,192 of 16,128             0 of 16,256
``a[0] XOR a[2]``         16,128 of 16,128            16,256 of 16,256
========================  ==========================  ==========================

The plan's pattern assumed a column mux of 2. On the real map it gives
stripes two columns wide, and every cell equals the cells above and below.
``a[0] XOR a[2]`` is a physical checkerboard and was taken.
``python3 scripts/checkerboard_map.py a0^a1`` exits 1 and ``a0^a2`` exits 0.

What was not checked
--------------------

The word-line link from the drivers into the array and the bit-line link from
the column circuits were matched by layer and position, not extracted. Only
the lowest band of 16 rows was extracted; the other seven rest on the labels'
heights. Neither LVS nor a circuit simulation of the macro was run.
