Cell breakdown
==============

Written by ``flow/cell_breakdown.py`` (``make cell-breakdown``) from the synthesized netlist
``build/floralarch_fpu_1ghz_lp/1_synth.v`` and the DEF of each layout stage, the last being
``build/floralarch_fpu_1ghz_lp/final.def``. A cell of the netlist keeps its name through layout, and
a cell that layout adds belongs to the first stage whose DEF holds it. Cells are told apart by
instance name and by the LEF class of their master.

Placed cells by origin
----------------------

.. list-table::
   :header-rows: 1

   * - Origin
     - Stage
     - Cells
     - Counted as
   * - synthesis
     - netlist
     - 43,179
     - every instance of the synthesized netlist but the macros
   * - synthesis cells removed
     - global placement
     - -283
     - netlist names absent from this stage on (219 INV, 64 BUF)
   * - synthesis cells removed
     - detailed placement
     - -1
     - netlist names absent from this stage on (1 TIELO)
   * - synthesis cells removed
     - clock tree
     - -937
     - netlist names absent from this stage on (198 INV, 119 AO32, 82 AND2, 80 XOR2, 75 XNOR2, 55 FA, 51 OR2, 37 AO221, 34 AND3, 31 AO21, 30 AND4, 19 OA21, 17 NOR2, 17 AND5, 16 OR5, 13 NAND2, 11 OAI22, 10 AOI21, 9 OR4, 9 OR3, 8 AO33, 6 OA211, 5 OAI21, 2 OA222, 1 OA33, 1 AOI22, 1 AO222)
   * - synthesis cells removed
     - global route
     - -314
     - netlist names absent from this stage on (62 INV, 33 OAI22, 29 XOR2, 28 AO32, 28 AO21, 25 OA21, 21 OR2, 18 XNOR2, 15 AND2, 11 OR4, 8 OAI21, 8 NOR2, 6 AO221, 6 AND4, 5 AND3, 4 OR3, 3 NAND2, 1 OR5, 1 OA211, 1 MAJ, 1 FA)
   * - port buffers
     - global placement
     - +346
     - name ``(input|output)\d+``
   * - repair buffers and inverters
     - global placement
     - +10,107
     - name ``(rebuffer|load_slew)\d+``
   * - scan-in port buffers
     - scan stitching
     - +8
     - name ``scan_in_buffer_\d+``
   * - error_hold tree buffers
     - error_hold tree
     - +5
     - name ``hold_\d+_\w+``
   * - repair buffers and inverters
     - detailed placement
     - +65
     - name ``(rebuffer|load_slew)\d+``
   * - tie cells split off by repair
     - detailed placement
     - +424
     - LEF class CORE TIEHIGH or TIELOW, new in layout
   * - clock tree buffers
     - clock tree
     - +520
     - name ``clkbuf_\w+``
   * - hold buffers
     - clock tree
     - +1,292
     - name ``hold\d+``
   * - other cells new in layout
     - clock tree
     - +807
     - no known name: remap16844, remap16845, remap16846, remap16847, remap16848
   * - repair buffers and inverters
     - clock tree
     - +1,110
     - name ``(rebuffer|load_slew)\d+``
   * - hold buffers
     - global route
     - +488
     - name ``hold\d+``
   * - other cells new in layout
     - global route
     - +416
     - no known name: remap16844, remap16845, remap16846, remap16847, remap16848
   * - repair buffers and inverters
     - global route
     - +202
     - name ``(rebuffer|load_slew)\d+``
   * - placed cells
     - build/floralarch_fpu_1ghz_lp/final.def
     - 57,434
     - all but macros, taps, end caps, decap and filler

Synthesis cells changed in layout
---------------------------------

Each cell of the netlist that stays in the final DEF, by how its master changed.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - unchanged
     - 25,655
   * - flops swapped to scan flops
     - 5,859
   * - gates moved to another threshold
     - 5,411
   * - flops swapped to scan flops, then sized or moved to LVT
     - 2,272
   * - gates sized
     - 1,558
   * - gates sized and moved to another threshold
     - 788
   * - clock gates sized
     - 101

Hold buffers by class
---------------------

From ``build/floralarch_fpu_1ghz_lp/reports/hold_classes.rst``, whose total equals the hold buffers above.

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - Worst hold (ps)
   * - scan
     - 800
     - 864
     - 8.0
   * - functional
     - 286
     - 621
     - 11.9
   * - macros
     - 167
     - 289
     - 22.0
   * - ports
     - 3
     - 6
     - 32.8

Cells outside the placed count
------------------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - checkpoint macros
     - 8
     - 544.8
   * - decap cells
     - 29,029
     - 4,132.3
   * - end caps (row ends)
     - 1,532
     - 44.7
   * - filler cells
     - 32,076
     - 664.8
   * - well taps
     - 800
     - 23.3

Placed cells at each stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Change
   * - scan swap
     - 43,179
     -
   * - global placement
     - 55,692
     - +12,513
   * - scan stitching
     - 55,700
     - +8
   * - error_hold tree
     - 55,708
     - +8
   * - detailed placement
     - 56,169
     - +461
   * - clock tree
     - 57,135
     - +966
   * - global route
     - 57,434
     - +299
   * - detailed route
     - 57,434
     - +0
   * - ECO
     - 57,434
     - +0
   * - fill
     - 57,434
     - +0
