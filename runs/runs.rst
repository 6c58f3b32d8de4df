Runs
====

Every run that decided something, with its figures. Timing is at SS (0.63 V, 100 C) with the
1176 ps clock (1,000 ps from run 010 on, for the 1 GHz grade), 35 ps setup uncertainty and 5% derates, from parasitics estimated at placement
and an ideal clock until the tree is built. For placed runs the cells are the logic cells
and the area is the placer's movable area (cells and taps, no macros). For a sign-off run
both are sign-off's figures (placed_cells and cell_area_um2, without fill and taps), and the
timing is sign-off's, from extracted parasitics over every mode and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `001 <001_first_placement.rst>`_
     - 2aba1b3
     - detailed placement
     - +59.8
     - 0
     - not timed
     - 0 (trial global route)
     - not run
     - 43,962
     - not recorded
   * - `002 <002_ub_depth_12.rst>`_
     - c7b064b
     - detailed placement
     - +51.2
     - 0
     - not timed
     - not run
     - not run
     - 44,830
     - 7,176
   * - `003 <003_first_routed_signoff.rst>`_
     - e281443
     - GDS, whole sign-off (SIGNOFF PASS)
     - +58.8
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 48,259
     - 7,498
   * - `004 <004_second_review_fixes.rst>`_
     - a74359e
     - GDS, whole sign-off (SIGNOFF PASS)
     - +61.4
     - 0
     - +8.3 (FF)
     - 1 track on 1 edge, free tracks left
     - 0
     - 48,483
     - 7,562
   * - `005 <005_closure.rst>`_
     - be347f8
     - GDS, whole sign-off with record (mutants did not start, see the run)
     - +78.1
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 55,664
     - 8,160
   * - `008 <008_release_1_1_eco.rst>`_
     - a652108
     - ECO of release 1.1 on the 1.0 database, GDS, whole sign-off with record (see the run)
     - +30.6
     - 0
     - +5.1 (FF)
     - 0 (incremental routes)
     - 0
     - 5,882 added to 1.0
     - 14,653 (die, unchanged)
   * - `009 <009_release_1_1_signoff.rst>`_
     - 15f31ff
     - ECO of release 1.1 with the parity trees copied whole, GDS, whole sign-off with record
       (SIGNOFF PASS) and release run
     - +20.1
     - 0
     - +4.7 (FF)
     - 0 (incremental routes)
     - 0
     - 6,229 added to 1.0
     - 14,653 (die, unchanged)
   * - `010 <010_1ghz_starting_point.rst>`_
     - 1c67fff
     - the routed layouts of 1.0 and 1.1 timed at 1,000 ps, no repair
     - -107.3 (1.0), -165.7 (1.1)
     - -32,061 (1.0), -44,427 (1.1)
     - not timed
     - not run
     - not run
     - 650 and 1,041 failing endpoints
     - not recorded
   * - `011 <011_1ghz_first_layout.rst>`_
     - 143e686
     - 1 GHz grade, GDS, whole sign-off with record (failed on the workload's period)
     - +64.5
     - 0
     - +9.4 (FF)
     - 0 (2 tracks over the adjusted capacity, with free tracks)
     - 0
     - 58,984
     - 8,325
   * - `012 <012_1ghz_signoff.rst>`_
     - ffa79e5
     - 1 GHz grade with the scaled macro view, GDS, whole sign-off with record (SIGNOFF PASS;
       the read-back then found a macro clock pin at 74.9 ps)
     - +58.2
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 58,753
     - 8,363
   * - `013 <013_1ghz_final.rst>`_
     - 054f88d
     - 1 GHz grade, final layout, GDS, whole sign-off with record (SIGNOFF PASS) and release run
     - +61.8
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 58,924
     - 8,341

   * - `014 <014_lp_first_layout.rst>`_
     - e48ff59
     - low-power build, first layout, power check
     - +65.1 (router)
     - 0
     - +9.5 (FF, router)
     - 0
     - 0
     - not read
     - not read
   * - `015 <015_lp_power_recovery.rst>`_
     - 1c9eef9
     - low-power build with power recovery, power and timing checks
     - +31.2
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - not read
     - not read
   * - `016 <016_lp_review_fixes.rst>`_
     - 7e256da less the read padding
     - low-power build after the review, power and timing checks
     - +39.3
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - not read
     - not read
   * - `017 <017_lp_final.rst>`_
     - 7e256da
     - low-power build, final layout, GDS, whole sign-off with record (SIGNOFF PASS)
     - +36.2
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 57,434
     - 8,224
   * - `018 <018_spares_first_base.rst>`_
     - not committed (first spare scripts)
     - spare-cell base, GDS, whole sign-off (SIGNOFF FAIL: port skew at a spare flop, no record)
     - +36.4
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 58,603
     - 8,375
   * - `019 <019_spares_base.rst>`_
     - 6531692
     - spare-cell base, GDS, whole sign-off with record (SIGNOFF PASS)
     - +36.0
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 58,536
     - 8,361
   * - `020 <020_metal_eco.rst>`_
     - 6531692
     - metal-only ECO, GDS, whole sign-off with record (SIGNOFF PASS)
     - +34.5
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 58,536
     - 8,361
   * - `021 <021_compact_floorplan.rst>`_ A
     - not committed (first compact settings)
     - compact build, GDS; sign-off of slack and electrical limits only
     - +25.9
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - not counted
     - not counted
   * - `021 <021_compact_floorplan.rst>`_ C
     - not committed
     - global route, stopped: setup missed at the estimate
     - -36.3 (estimate)
     - -35.1 (estimate)
     - not timed
     - 5,402 first, 0 after the passes
     - not routed
     - not counted
     - not counted
   * - `021 <021_compact_floorplan.rst>`_ D
     - not committed
     - compact build, GDS, whole sign-off stopped after power (37.04 mW, over 37.0)
     - passed
     - 0
     - passed
     - 4,757 first, 0 after the passes
     - 0
     - not counted
     - not counted
   * - `021 <021_compact_floorplan.rst>`_ F
     - not committed
     - compact build, GDS, whole sign-off stopped after power (37.12 mW, over 37.0)
     - +29.4
     - 0
     - +9.3 (FF)
     - 5,217 first, 0 after the passes
     - 0
     - 58,779
     - not counted
   * - `022 <022_repair_causes.rst>`_
     - 035a466 (scripts)
     - release 1.3's global placement again, traced by cause, and five tries
     - +20.4
     - 0
     - not timed
     - not routed
     - not routed
     - 12,450 repair cells
     - 7,974
   * - `023 <023_compact_final.rst>`_
     - 035a466
     - compact build, GDS, whole sign-off with record (SIGNOFF PASS)
     - +18.3
     - 0
     - +9.3 (FF)
     - 5,217 first, 0 after the passes
     - 0
     - 58,779
     - 8,384
   * - `026 <026_repairs.rst>`_ (1.5)
     - d0f7fa7
     - release 1.5 with the repairs, laid out anew, whole sign-off with record (SIGNOFF PASS) and release run
     - +18.7
     - 0
     - +8.8 (FF)
     - 8,048 first, 0 after the passes
     - 0
     - 58,572
     - 8,355
   * - `026 <026_repairs.rst>`_ (1.0.1)
     - cc9f336
     - reset repair as an ECO on release 1.0, macros scaled, whole sign-off with record (SIGNOFF PASS) and release run
     - +13.0
     - 0
     - +9.1 (FF)
     - 0 in the incremental routes; a whole re-route in a trial: 5,552 first, 2 at the end
     - 0
     - 55,678
     - 8,161
   * - `027 <027_injection_mend.rst>`_ (1.5)
     - 880beda
     - release 1.5 with the injection mend, laid out anew with a 45 ps clock skew limit, whole sign-off with record (SIGNOFF PASS) and release run
     - +19.1
     - 0
     - +9.2 (FF)
     - 5,945 first, 4 after the passes
     - 0
     - 59,022
     - 8,382
   * - `027 <027_injection_mend.rst>`_ (1.0.1)
     - e7a8094
     - injection mend as an ECO on release 1.0.1's reset edit, macros scaled, whole sign-off with record (SIGNOFF PASS) and release run
     - +13.0
     - 0
     - +9.2 (FF)
     - 0 in the incremental routes; a whole re-route in a trial: 5,651 first, 1 at the end
     - 0
     - 55,830
     - 8,182

Run 006 (error injection, error to hold at three corners and the hand-off views) is on the
layout of run 005 and has no row of its own: `006 <006_error_injection.rst>`_.

Release 1.0 (`007 <007_release_1_0.rst>`_) is the layout of run 005, passed by a release
sign-off run with the locked limits compared.

Release 1.1 (`009 <009_release_1_1_signoff.rst>`_) is the ECO layout of run 009, passed by a
release sign-off run of the ECO configuration with the locked limits compared.

Release 1.2 (`013 <013_1ghz_final.rst>`_) is the 1 GHz grade's layout of run 013. Runs 010 to 013
are timed at 1,000 ps with the grade's constraints.

Release 1.3 (`017 <017_lp_final.rst>`_) is the low-power build's layout of run 017. Runs 014 to
017 are timed at 1,000 ps with the grade's constraints.

Release 1.4 is the spare-cell base of run 019 (`019 <019_spares_base.rst>`_), built on run 017's routed
database, and the metal-only ECO of run 020 (`020 <020_metal_eco.rst>`_) on it. Run 018 is the first
base, which the review and its sign-off replaced.

Release 1.5 is the compact build of run 027 (`027 <027_injection_mend.rst>`_), laid out anew with the
injection mend; its earlier layouts are those of run 026 (`026 <026_repairs.rst>`_) and run 023
(`023 <023_compact_final.rst>`_), to which runs 021 and 022 led. Release 1.0.1 is the injection edit
of run 027 on the reset edit of run 026, itself on release 1.0's layout. Runs 024 (`024 <024_make_signoff.rst>`_),
025 (`025 <025_make_signoff.rst>`_) and 028 (`028 <028_make_signoff.rst>`_) hold the runs of ``make
signoff`` from clean checkouts.
