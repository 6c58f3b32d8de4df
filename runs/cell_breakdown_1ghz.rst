Cell breakdown
==============

Written by ``flow/cell_breakdown.py`` (``make cell-breakdown``) from the synthesized netlist
``build/floralarch_fpu_1ghz/1_synth.v`` and the DEF of each layout stage, the last being
``build/floralarch_fpu_1ghz/final.def``. A cell of the netlist keeps its name through layout, and a
cell that layout adds belongs to the first stage whose DEF holds it. Cells are told apart by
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
     - 43,293
     - every instance of the synthesized netlist but the macros
   * - synthesis cells removed
     - global placement
     - -257
     - netlist names absent from this stage on (203 INV, 54 BUF)
   * - synthesis cells removed
     - detailed placement
     - -1
     - netlist names absent from this stage on (1 TIELO)
   * - synthesis cells removed
     - clock tree
     - -991
     - netlist names absent from this stage on (256 AO32, 154 INV, 68 XOR2, 64 AND2, 62 XNOR2, 50 FA, 46 AND3, 44 AO21, 40 OR2, 32 AO221, 21 OR4, 20 AND4, 18 OR3, 17 NAND2, 14 OA21, 13 OR5, 13 NOR2, 12 AND5, 11 AOI21, 9 AO33, 8 OAI22, 6 OAI21, 5 OA211, 5 AO222, 2 OA222, 1 OA22)
   * - synthesis cells removed
     - global route
     - -146
     - netlist names absent from this stage on (28 INV, 25 XOR2, 20 AO32, 19 XNOR2, 13 AO21, 10 AND2, 7 OR2, 5 OA21, 4 NOR2, 4 FA, 2 OAI21, 2 AO221, 2 AND3, 1 OR5, 1 OA211, 1 AOI21, 1 AO22, 1 AND5)
   * - port buffers
     - global placement
     - +344
     - name ``(input|output)\d+``
   * - repair buffers and inverters
     - global placement
     - +10,530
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
     - +47
     - name ``(rebuffer|load_slew)\d+``
   * - tie cells split off by repair
     - detailed placement
     - +424
     - LEF class CORE TIEHIGH or TIELOW, new in layout
   * - clock tree buffers
     - clock tree
     - +484
     - name ``clkbuf_\w+``
   * - hold buffers
     - clock tree
     - +1,445
     - name ``hold\d+``
   * - other cells new in layout
     - clock tree
     - +1,070
     - no known name: remap16178, remap16179, remap16180, remap16181, remap16182
   * - repair buffers and inverters
     - clock tree
     - +853
     - name ``(rebuffer|load_slew)\d+``
   * - hold buffers
     - global route
     - +875
     - name ``hold\d+``
   * - other cells new in layout
     - global route
     - +182
     - no known name: remap16178, remap16179, remap16180, remap16181, remap16182
   * - repair buffers and inverters
     - global route
     - +199
     - name ``(rebuffer|load_slew)\d+``
   * - hold buffers
     - ECO
     - +558
     - name ``hold\d+``
   * - repair buffers and inverters
     - ECO
     - +2
     - name ``(rebuffer|load_slew)\d+``
   * - placed cells
     - build/floralarch_fpu_1ghz/final.def
     - 58,924
     - all but macros, taps, end caps, decap and filler

Synthesis cells changed in layout
---------------------------------

Each cell of the netlist that stays in the final DEF, by how its master changed.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - unchanged
     - 26,020
   * - flops swapped to scan flops
     - 5,779
   * - gates moved to another threshold
     - 5,724
   * - flops swapped to scan flops, then sized or moved to LVT
     - 2,352
   * - gates sized
     - 1,229
   * - gates sized and moved to another threshold
     - 701
   * - clock gates sized
     - 93

Hold buffers by class
---------------------

From ``build/floralarch_fpu_1ghz/reports/hold_classes.rst``, whose total equals the hold buffers above.

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - Worst hold (ps)
   * - scan
     - 1,370
     - 1,508
     - 11.1
   * - functional
     - 422
     - 960
     - 14.2
   * - macros
     - 191
     - 402
     - 19.5
   * - ports
     - 4
     - 8
     - 39.7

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
     - 28,803
     - 4,012.0
   * - end caps (row ends)
     - 1,532
     - 44.7
   * - filler cells
     - 32,189
     - 668.0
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
     - 43,293
     -
   * - global placement
     - 55,798
     - +12,505
   * - scan stitching
     - 55,805
     - +7
   * - error_hold tree
     - 55,810
     - +5
   * - detailed placement
     - 56,223
     - +413
   * - clock tree
     - 57,557
     - +1,334
   * - global route
     - 58,364
     - +807
   * - detailed route
     - 58,364
     - +0
   * - ECO
     - 58,924
     - +560
   * - fill
     - 58,924
     - +0
