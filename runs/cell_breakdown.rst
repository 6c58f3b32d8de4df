Cell breakdown
==============

Written by ``flow/cell_breakdown.py`` (``make cell-breakdown``) from the synthesized netlist
``build/floralarch_fpu/1_synth.v`` and the DEF of each layout stage, the last being
``build/floralarch_fpu/final.def``. A cell of the netlist keeps its name through layout, and a cell
that layout adds belongs to the first stage whose DEF holds it. Cells are told apart by instance
name and by the LEF class of their master.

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
     - 42,523
     - every instance of the synthesized netlist but the macros
   * - synthesis cells removed
     - global placement
     - -221
     - netlist names absent from this stage on (127 INV, 94 BUF)
   * - synthesis cells removed
     - detailed placement
     - -1
     - netlist names absent from this stage on (1 TIELO)
   * - synthesis cells removed
     - clock tree
     - -59
     - netlist names absent from this stage on (59 INV)
   * - port buffers
     - global placement
     - +397
     - name ``(input|output)\d+``
   * - repair buffers and inverters
     - global placement
     - +9,357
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
     - +58
     - name ``(rebuffer|load_slew)\d+``
   * - tie cells split off by repair
     - detailed placement
     - +424
     - LEF class CORE TIEHIGH or TIELOW, new in layout
   * - clock tree buffers
     - clock tree
     - +555
     - name ``clkbuf_\w+``
   * - hold buffers
     - clock tree
     - +934
     - name ``hold\d+``
   * - repair buffers and inverters
     - clock tree
     - +760
     - name ``(rebuffer|load_slew)\d+``
   * - hold buffers
     - global route
     - +924
     - name ``hold\d+``
   * - placed cells
     - build/floralarch_fpu/final.def
     - 55,664
     - all but macros, taps, end caps, decap and filler

Synthesis cells changed in layout
---------------------------------

Each cell of the netlist that stays in the final DEF, by how its master changed.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - unchanged
     - 29,156
   * - flops swapped to scan flops
     - 5,972
   * - gates moved to another threshold
     - 2,699
   * - flops swapped to scan flops, then sized or moved to LVT
     - 2,016
   * - gates sized
     - 1,740
   * - gates sized and moved to another threshold
     - 566
   * - clock gates sized
     - 93

Hold buffers by class
---------------------

From ``build/floralarch_fpu/reports/hold_classes.rpt``, whose total equals the hold buffers above.

.. list-table::
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - Worst hold (ps)
   * - scan
     - 912
     - 946
     - 9.7
   * - functional
     - 346
     - 802
     - 15.2
   * - macros
     - 90
     - 103
     - 14.2
   * - ports
     - 4
     - 7
     - 35.4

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
     - 29,264
     - 4,206.8
   * - end caps (row ends)
     - 1,532
     - 44.7
   * - filler cells
     - 31,491
     - 654.2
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
     - 42,523
     -
   * - global placement
     - 53,078
     - +10,555
   * - scan stitching
     - 53,086
     - +8
   * - error_hold tree
     - 53,086
     - +0
   * - detailed placement
     - 53,493
     - +407
   * - clock tree
     - 54,740
     - +1,247
   * - global route
     - 55,664
     - +924
   * - detailed route
     - 55,664
     - +0
   * - ECO
     - 55,664
     - +0
   * - fill
     - 55,664
     - +0
