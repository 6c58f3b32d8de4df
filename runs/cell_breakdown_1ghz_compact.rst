Cell breakdown
==============

Written by ``flow/cell_breakdown.py`` (``make cell-breakdown``) from the synthesized netlist
``build/floralarch_fpu_1ghz_compact/1_synth.v`` and the DEF of each layout stage, the last being
``build/floralarch_fpu_1ghz_compact/final.def``. A cell of the netlist keeps its name through
layout, and a cell that layout adds belongs to the first stage whose DEF holds it. Cells are told
apart by instance name and by the LEF class of their master.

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
     - 43,340
     - every instance of the synthesized netlist but the macros
   * - synthesis cells removed
     - spares and planned trees
     - -2
     - netlist names absent from this stage on (1 TIELO, 1 TIEHI)
   * - synthesis cells removed
     - global placement
     - -275
     - netlist names absent from this stage on (204 INV, 71 BUF)
   * - synthesis cells removed
     - clock tree
     - -914
     - netlist names absent from this stage on (164 AO32, 154 INV, 66 XOR2, 64 OR2, 63 AND2, 59 XNOR2, 43 FA, 40 AND3, 32 AO21, 29 OR4, 27 AND4, 24 OR3, 20 OAI21, 16 NOR2, 15 NAND2, 15 AND5, 13 OA21, 12 OAI22, 11 OR5, 9 AOI21, 9 AO221, 7 OA222, 7 OA211, 4 OA33, 4 AO222, 3 MAJ, 2 OA22, 1 AO33, 1 AO22)
   * - synthesis cells removed
     - global route
     - -136
     - netlist names absent from this stage on (39 INV, 23 XOR2, 14 XNOR2, 11 AO32, 10 AO21, 8 OR2, 8 OA21, 8 AND2, 7 AND3, 4 AND4, 1 OR3, 1 OA211, 1 AOI21, 1 AO221)
   * - planned scan-enable tree buffers
     - spares and planned trees
     - +537
     - name ``tree_scan_en_\w+``
   * - spare cells
     - spares and planned trees
     - +1,438
     - name ``spare_\w+``
   * - tie cells split off by repair
     - spares and planned trees
     - +425
     - LEF class CORE TIEHIGH or TIELOW, new in layout
   * - port buffers
     - global placement
     - +341
     - name ``(input|output)\d+``
   * - repair buffers and inverters
     - global placement
     - +9,583
     - name ``(rebuffer|load_slew)\d+``
   * - scan-in port buffers
     - scan stitching
     - +8
     - name ``scan_in_buffer_\d+``
   * - error_hold tree buffers
     - error_hold tree
     - +10
     - name ``hold_\d+_\w+``
   * - repair buffers and inverters
     - detailed placement
     - +55
     - name ``(rebuffer|load_slew)\d+``
   * - clock tree buffers
     - clock tree
     - +474
     - name ``clkbuf_\w+``
   * - hold buffers
     - clock tree
     - +1,144
     - name ``hold\d+``
   * - other cells new in layout
     - clock tree
     - +944
     - no known name: remap14769, remap14770, remap14771, remap14772, remap14773
   * - repair buffers and inverters
     - clock tree
     - +767
     - name ``(rebuffer|load_slew)\d+``
   * - hold buffers
     - global route
     - +670
     - name ``hold\d+``
   * - other cells new in layout
     - global route
     - +154
     - no known name: remap14769, remap14770, remap14771, remap14772, remap14773
   * - repair buffers and inverters
     - global route
     - +216
     - name ``(rebuffer|load_slew)\d+``
   * - placed cells
     - build/floralarch_fpu_1ghz_compact/final.def
     - 58,779
     - all but macros, taps, end caps, decap and filler

Synthesis cells changed in layout
---------------------------------

Each cell of the netlist that stays in the final DEF, by how its master changed.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - unchanged
     - 25,098
   * - gates moved to another threshold
     - 6,054
   * - flops swapped to scan flops
     - 5,887
   * - flops swapped to scan flops, then sized or moved to LVT
     - 2,245
   * - gates sized
     - 1,697
   * - gates sized and moved to another threshold
     - 931
   * - clock gates sized
     - 101

Hold buffers by class
---------------------

From ``build/floralarch_fpu_1ghz_compact/reports/hold_classes.rst``, whose total equals the hold buffers above.

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - Worst hold (ps)
   * - scan
     - 830
     - 912
     - 9.5
   * - functional
     - 350
     - 743
     - 13.1
   * - macros
     - 109
     - 147
     - 13.3
   * - ports
     - 5
     - 12
     - 28.3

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
     - 20,914
     - 2,584.0
   * - end caps (row ends)
     - 1,496
     - 43.6
   * - filler cells
     - 28,968
     - 596.7
   * - well taps
     - 746
     - 21.8

Placed cells at each stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Change
   * - scan swap
     - 43,340
     -
   * - spares and planned trees
     - 45,746
     - +2,406
   * - global placement
     - 57,185
     - +11,439
   * - scan stitching
     - 57,185
     - +0
   * - error_hold tree
     - 57,189
     - +4
   * - detailed placement
     - 57,268
     - +79
   * - clock tree
     - 58,237
     - +969
   * - global route
     - 58,779
     - +542
   * - detailed route
     - 58,779
     - +0
   * - ECO
     - 58,779
     - +0
   * - fill
     - 58,779
     - +0
