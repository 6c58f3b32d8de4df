Run 011: first layout of the 1 GHz grade
========================================

The grade was synthesized anew from the patched sources of release 1.1 at 1,000 ps, with the
SLVT cells beside the RVT and LVT ones, and laid out in the die, pins and pin order of release
1.0 (``make grade-final`` at commit 143e686). Run 010 had shown the 850 MHz layouts 107 and
166 ps short at the new period. The fresh synthesis closed that gap in one pass, and the layout
met setup and hold at every corner at the first try. The whole sign-off then failed only on
power, because the workload still ran the bench at 850 MHz.

Flow
----

Synthesis estimated the 1,000 ps clock met with 6 ps to spare, with 43,735 cells of which 8,131
are registers. Its worst path ran from a UB entry tag to the masked-fire flag. The timing at
each stage, from the router's own reports at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold, FF (ps)
     - SLVT cells
   * - Detailed placement
     - -16.5
     - not timed
     - 4,011 (7.1%)
   * - Clock tree
     - +40.6
     - +8.3
     - 4,600 (7.9%)
   * - Global route
     - +52.3
     - +10.2
     - 2,715 (4.6%)
   * - Detailed route
     - +54.7
     - +9.9
     - 2,715 (4.6%)

The ECO stage found nothing failing and kept the routed database. Global routing of the first
routes overflowed 5,425 tracks on 3,092 gcell edges (659 edges short of tracks), against
5,479 for release 1.0 and 8,331 for the whole re-route of the 1.1 placement. The router's passes
took it to 2 tracks on 2 edges over the adjusted capacity, both with free tracks, and detailed
routing ended with no violation. The tightest area was (21.7, 23.9) to (23.9, 26.2) um at 96%,
in the ECC channel between the two macro columns, where the last two congested edges also lay,
in the 1.08 um gap between slices 1 and 2 of thread 1.

Two floorplan changes were tried against that area, each in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Change
     - First routes
     - Tightest area
     - Setup (router)
   * - None
     - 5,425 tracks, 659 edges short
     - 96% at (21.7, 23.9) um
     - +54.7 ps
   * - Stack gap 2.16 um, halo 1.08 um (no rows in the gap)
     - 5,599 tracks, 500 edges short
     - 96% at (20.5, 33.1) um
     - +49.4 ps
   * - ECC channel 15.12 um instead of 12.96 um
     - not reached
     - not reached
     - the tree stage found no free leaf for the clock of ``u_ram_t1_s2``
   
A wider gap moved the tightest area along the channel and left it at 96%, so the gaps are not
its cause. The channel itself holds the ECC logic and the M4 pins of all eight macros. With no
overflow left over real capacity and a clean detailed route, the floorplan was kept as in release 1.0.
A wider gap with rows in it was also tried, and the detailed placement check stopped it, because
two end-cap cells lay under the pin strips' partial blockage.

Sign-off
--------

``signoff run --only slack,electrical`` passed with setup +64.5 ps and hold +9.4 ps. The whole
run (``signoff run --record``, folder ``so_1ghz_w1``) passed 28 checks and failed two:

::

    FAIL  power        2 of 3 items passed
            fail period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func
            signs it off at 1 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed

The bench takes its period from ``+period_ns`` and defaults to 1.1765 ns. The grade's
design.json now states the 1.0 ns clock, and every run of the bench and of the upset bench
passes ``+period_ns=1`` (run 012). The other figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
   * - Setup, func SS
     - +64.5 ps
   * - Hold, func SS and FF (shift the same)
     - +22.7 ps, +9.4 ps
   * - Placed cells, cell area, utilization
     - 58,984, 8,325.0 um2, 63.8%
   * - Clock latency, skew, slew
     - 249 ps, 25.9 ps, 37.9 ps
   * - Lines, branches
     - 99.8%, 99.7%
   * - Mutants, control mutants
     - 93.3%, 100%
   * - DRC
     - 0 (40,498 stock markers)

Unchecked in this run: the own checks ran on the layout of run 012 only. The hold buffers of this
layout by class were scan 1,037, functional 690, macros 413 and ports 14 (``make
grade-hold-classes``). One repair buffer of this layout drove nothing, which the layout stages
now remove (run 012).
