Run 021: the compact build's floorplan
======================================

The compact build (release 1.5, specification, Release 1.5) takes release 1.4's function into a die
of 140.508 x 93.69 um. Its first layouts decided the width of the ECC channel, the step of the
macros in a column and the shape of the planned scan-enable tree. Each was built with ``make
compact-final`` at 8 threads and judged at global routing from the first routes' overflow, the
router's tightest area and the worst paths, before its detailed route was looked at. Release 1.3's
layout (run 017) is the reference: in its 10% larger die the first routes overflowed 4,701 tracks on
2,798 gcell edges, and the tightest area was in the ECC channel at 92%.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - First routes: tracks over, on gcell edges
     - Tightest area at global routing
     - Result
   * - A
     - Release 1.3's floorplan in the new die: channel 12.96 um, macros 12.28 um apart, spares
       covering control registers to 8 um, scan-enable leaves of 24 on ``BUFx4``
     - 7,209 on 4,091
     - (28.5, 27.4) to (30.8, 29.6) um, 100%, thread 1's pin edge
     - Routed with no violation. Setup +25.9 ps and hold +9.6 ps in ``signoff run --only
       slack,electrical``. Two clock gates 4.35 and 4.68 um from their macros, against the
       floorplan check's 4.0 um, and 8 control registers up to 8.9 um from a group.
   * - B
     - Channel 15.12 um
     - 6,229 on 3,589
     - (23.9, 22.8) to (26.2, 25.1) um, 100%, the channel's middle
     - Final congestion on 6 gcells against 19.
   * - C
     - B with the spares kept off the rows of the macros' clock pins and covering to 7 um
     - 5,402 on 3,089
     - (23.9, 31.9) to (26.2, 34.2) um, 99%
     - Stopped at global routing: setup -36.3 ps, from ``scan_en`` to the test enable of a clock gate,
       and nine scan-enable pins at 120.0 to 122.7 ps of slew.
   * - D
     - C with the macros 12.288 um apart, on the M4 tracks, scan-enable leaves of 16 on ``BUFx8``,
       and the clock gates' test enables left on the port's net
     - 4,757 on 2,702
     - (30.8, 16.0) to (33.1, 18.2) um, 93%, thread 1's pin edge
     - Routed with no violation; the layout of run 023.

Causes and fixes
----------------

In layout A the router's last congestion lay on the middle of the ECC channel, at x = 21.7 um, where
the channel's cells stand between the pin strips. The review of the plan showed that the
horizontal tracks across a slice row do not grow with the channel, so a wider channel takes its
cells and the vertical routes apart and nothing more. B gave 14% fewer overflowing tracks, and the
channel stayed the tightest area.

The floorplan check (``make compact-check-floorplan``) failed A on two macro clock gates: fixed
spare cells stood on the sites beside the clock pins of ``u_ram_t1_s1`` and ``u_ram_t1_s3``, where
placement fixes each gate, so the gates slid west. The spare plan now keeps out of each clock pin's
row to 7 um from the macro. The same layout left 8 control registers beyond 8 um of a group,
because the registers of the last placement moved from the first one's places, so the plan covers
them to 7 um.

C stopped at global routing. The planned tree took every load of ``scan_en``, the test enables of
the 101 clock gates too, whose setup is taken at the gate's clock, 170 ps ahead of the registers',
and the tree is kept from repair:

::

    The worst path runs from scan_en to u_fma.u_gate_m2.u_icg/SE, with slack -34.949.
    u_fma.u_gate_m2.u_icg/SE              120.00  122.72   -2.72 (VIOLATED)
    Error: global_route.tcl, 46 setup misses by 36.3 ps after global routing, more than routing can make up

D leaves those 101 pins on the port's net with the tree's root, for repair to buffer, and its leaves
drive 16 loads on ``BUFx8``. The review also found the upper three macros of each column 0.024 to
0.040 um off the M4 tracks at the step of 12.28 um that every release so far has used. D steps them
by 256 tracks, and its first routes fell by another 12%, to release 1.3's figure in a die 10% smaller.

What was not checked
--------------------

Layouts B and C were not routed in detail, and only A had a partial sign-off run. The first routes of
each layout are the router's, with the same layer adjustment; no layout was repeated with another
seed.
