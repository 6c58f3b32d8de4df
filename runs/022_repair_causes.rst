Run 022: repair buffering by cause
==================================

Release 1.3 (run 017) placed 12,450 repair cells at global placement (named ``rebuffer``: 4,901
buffers and 7,549 inverters, 843 um2) beside 346 port buffers, against 43,179 synthesized cells,
and kept 11,830 repair and port buffers to the end, which drew 4.28 mW on the workload. Timing-driven
placement takes out most of synthesis's own buffers and builds its trees again, so the count is the
placer's.

Method
------

``flow/repair_causes.tcl`` traces every repair cell of a placed database back to the net of the
synthesized netlist that it serves, and ``flow/repair_causes.py`` sorts them. The cause of a net is
what it broke in a placement of the same database without repair (the stage's own global placement,
run with its repair off, then ``repair_design`` and ``repair_timing -setup`` apart): fanout over 32,
slew over 120 ps, capacitance over 60 fF, a tie cell, or no limit at all, which leaves timing. Each
was run at 4 threads on the layout's own pre-placement database, and the rerun of release 1.3's stage
gave its 12,450 cells and +20.4 ps exactly.

Before
------

Release 1.3 at global placement:

.. list-table::
   :header-rows: 1

   * - Cause of the net
     - Nets
     - Buffers
     - Inverters
     - Area, um2
   * - Fanout over 32
     - 381
     - 2,625
     - 899
     - 328.1
   * - Slew over 120 ps
     - 1,175
     - 990
     - 1,419
     - 163.0
   * - Capacitance over 60 fF
     - 1
     - 5
     - 0
     - 0.4
   * - A tie cell
     - 1
     - 16
     - 51
     - 6.1
   * - No limit broken (timing)
     - 3,715
     - 1,265
     - 5,180
     - 345.0

The nets with the most repair cells: ``scan_en`` with 8,232 scan enables (901 cells, 87 um2),
``u_ports.rf_data[40]``, the issue register's format bit, with 2,166 loads once placement had taken
out synthesis's tree (235), the one ``TIELO`` of 416 loads (67), and some 25 entry and register
selects of the update buffer and the FPR copy of 200 to 250 loads each (20 to 35 each). Of all repair
cells, 7,200 serve nets of 1 to 8 loads, most of them ``INVx1`` that timing repair put in.

Fixes tried
-----------

Each on release 1.3's sources and stage, at global placement:

.. list-table::
   :header-rows: 1

   * - Try
     - Repair cells
     - Placed area, um2
     - Worst slack
   * - Release 1.3 as built
     - 12,450
     - 7,974.0
     - +20.4 ps
   * - Synthesis with the limits of fanout 32, 120 ps and 60 fF
     - 11,922
     - 8,019.2
     - -11.8 ps
   * - The same, keeping synthesis's own trees
     - 11,781
     - 8,028.8
     - +26.8 ps
   * - Placement pricing area higher against period (half the default)
     - 12,356
     - 7,966.2
     - +28.7 ps
   * - Placement's first repair pass only
     - 11,690
     - 7,933.5
     - -86.0 ps

Synthesis's limits halve the fanout class but grow the timing class more, and the synthesized netlist
grows by 125 to 138 um2. The placer's settings move the count by less than a seed does. None was
taken.

Synthesis reads only the constraints' own folder and ``/opt/signoff``, so it never read
``constraints/electrical.sdc`` (the uncertainty, the derates, the port drive and load) and times a
looser clock than layout. A compact build whose synthesis read it placed 11,728 repair cells with
-22.4 ps after detailed placement, against 11,577 and -7.5 ps without it, so the released synthesis
stays as it is, and this is listed.

What the compact build takes
----------------------------

- The scan enable gets a planned tree, built over the spare stage's first placement and kept from
  repair (specification, Release 1.5, Repair buffering).
- Every tie cell is split to one a load before placement, with a gap that keeps repair from merging
  them again. Layout D of run 021 named the RVT tie cells for the split, where synthesis had used LVT
  ones, so nothing was split and the one tie cell of 416 loads took 81 repair cells.

After
-----

Layout D of run 021 at global placement, by the same method (its own placement without repair for
the causes):

.. list-table::
   :header-rows: 1

   * - Cause of the net
     - Release 1.3
     - Compact build
   * - Fanout over 32
     - 3,524 cells, 328.1 um2
     - 2,499 cells, 220.6 um2
   * - Slew over 120 ps
     - 2,409 cells, 163.0 um2
     - 2,410 cells, 162.5 um2
   * - Capacitance over 60 fF
     - 5 cells, 0.4 um2
     - 16 cells, 1.7 um2
   * - A tie cell
     - 67 cells, 6.1 um2
     - 81 cells, 7.4 um2
   * - No limit broken (timing)
     - 6,445 cells, 345.0 um2
     - 6,470 cells, 341.0 um2
   * - All repair cells
     - 12,450 cells, 842.6 um2
     - 11,476 cells, 733.2 um2

The scan enable's 901 repair cells became 537 planned buffers, which are not repair cells. The
format bit's net kept 254 cells and the selects theirs: they are paths of the cycle, where a tree
kept from repair would take their timing out of repair's hands. The timing class is as large as
before in a denser die. The final layout's figures are in run 023.
