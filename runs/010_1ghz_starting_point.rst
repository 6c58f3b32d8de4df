Run 010: starting point of the 1 GHz grade
==========================================

The 1 GHz grade (release 1.2) is a new layout from synthesis, but its closure starts from what
the 850 MHz layouts give at the new period. We timed the routed databases of releases 1.0 and
1.1 at 1,000 ps with the grade's functional constraints, with no repair, and classed every
failing endpoint by path class. The figures given for the grade's starting point on the 1.0
layout (WNS -107 ps, TNS -32.1 ns, 650 failing endpoints, worst at
``u_fma.ad_addend_window[1]``, ``u_fma.ad_addend_residue[0]``, ``u_fma.m2_rows[280]``,
``u_fma.m2_aligned[47]`` and ``u_cfg.fir_checkers[11]``) were reproduced exactly. The 1.1
layout starts 58 ps further back.

How it was timed
----------------

``make grade-start THREADS=4`` runs ``flow/time_at_period.tcl`` in
the router on each layout and writes ``release_1_0.rpt`` and ``release_1_1.rpt`` into
``build/floralarch_fpu_1ghz_start/``. The run was made on commit 143e686 with the script and the
make include of this record added.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Constraints
     - ``constraints/1ghz/func.sdc``: 1,000 ps, port budgets at the same shares of the period
       as at 850 MHz, 35 ps setup uncertainty, 5% derates (10% on the macros)
   * - Clock
     - propagated through the built tree (``::clock_tree_built`` set)
   * - Scan enable
     - held low, as in sign-off's functional mode
   * - Libraries
     - RVT and LVT at SS, with the macro's view (the Makefile's ``SLOW_LIBS``, 11 files)
   * - Parasitics
     - the router's extraction written by each ECO stage
   * - Repair
     - none

Both ECO stages wrote the SPEF files that were timed. The 1.0 ECO stage found nothing failing
at 850 MHz and kept the routed database, so ``5_3_eco.odb`` equals ``5_2_route.odb`` and its
``5_3_eco.spef`` equals ``5_2_route.spef``, byte for byte; its log reads "eco: parasitics
extracted", not sign-off's SPEF. The 1.1 stage wrote ``7_1_eco.spef`` from its last extraction
after the third repair round and the save. The script stops if the SPEF leaves a loaded net
without parasitics. In both layouts 993 full-adder carry outputs have none, and none of them
drives a load.

.. list-table::
   :header-rows: 1

   * - Layout
     - Database (sha256, first 16)
     - SPEF (sha256, first 16)
   * - Release 1.0
     - ``build/floralarch_fpu/5_3_eco.odb`` (43c121faa58adf5d)
     - ``5_3_eco.spef`` (65988224024690cd)
   * - Release 1.1
     - ``build/floralarch_fpu_eco/7_1_eco.odb`` (d20ff034490b5d5b)
     - ``7_1_eco.spef`` (b03f73724b61a91c)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at 850 MHz, same extraction (ECO stage log)
     - +68.7 ps
     - +10.3 ps
   * - WNS at 1,000 ps
     - -107.3 ps
     - -165.7 ps
   * - TNS at 1,000 ps
     - -32,061.1 ps
     - -44,426.7 ps
   * - Failing endpoints
     - 650 of 16,174
     - 1,041 of 16,460

The worst slack of each layout falls by exactly the 176 ps between the two periods, so the
worst paths are register to register and the port budgets do not set it. From the 1.1 report:

::

    WNS            -165.7 ps
    TNS            -44426.7 ps
    failing        1041 of 16460
       -165.7  normalize    u_fma.ck_round_parity[0]$_DFF_P_/D               u_fma.nr_shift[0]$_DFF_P_/QN
       -163.8  normalize    u_fma.ck_status_pairs[0]$_DFF_P_/D               u_fma.nr_shift[0]$_DFF_P_/QN
       -159.1  normalize    u_fma.ck_pair_parity[16]$_DFF_P_/D               u_fma.nr_shift[0]$_DFF_P_/QN

The scan enable matters a little. Left free, as the layout stages leave it, the 1.0 layout
gives 649 failing endpoints and -32,041.0 ps, with the same WNS and worst five, and the
scan-enable paths add 8,081 endpoints that all pass.

By path class
-------------

An endpoint is classed by its register, and where that register names no class, by the start
of its worst path. Paths from an input port or to an output port, and paths to or from a
checkpoint macro, take their own classes first. The checkers class holds ``u_flags.*``,
``u_cfg.fir_*`` and the pipeline's ``*_parity_error`` registers, and every path that starts at a
flag register, since the flags drive ``error_hold``.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 48

   * - Class
     - 1.0 failing
     - 1.0 worst (ps)
     - 1.1 failing
     - 1.1 worst (ps)
     - What it needs
   * - Multiplier tree
     - 285
     - -105.9
     - 294
     - -108.4
     - Almost all ``m2_rows`` from the format select ``u_ctl.m1_fmt``. Seven buffers and
       inverters of its fan-out take 271 ps of the worst path, and its 16 logic gates are
       all RVT: copies of the select register, and LVT or SLVT gates.
   * - Aligner and addend
     - 178
     - -107.3
     - 178
     - -106.7
     - ``m2_aligned`` (162) from the operand register ``u_ctl.m1_b`` and the format select,
       and the addend window and residue from ``m2_shift`` through five full adders and a
       majority chain. 15 of the worst path's 25 gates are already LVT, so SLVT and shallower
       window logic.
   * - Normalize and round
     - 124
     - -101.3
     - 158
     - -165.7
     - The worst path is LVT throughout (29 gates in 1.0, 35 in 1.1), so SLVT alone will not
       cover it. In 1.1 the pair, status and rounding parities from ``nr_shift[0]`` (37
       endpoints) go through the parity trees copied whole from the 850 MHz synthesis. The
       grade synthesizes afresh, so these trees can be regrouped for the period.
   * - Checkers and error_hold
     - 5
     - -102.4
     - 84
     - -125.0
     - In 1.0 the FIR bits from the UB entry checks. In 1.1 mostly FPR register bits and their
       clock gates fed from ``u_flags.flags`` (79), the one-cycle error-to-hold paths that may
       take no exception, on gates that are nearly all LVT already: a shorter ``error_hold``
       tree from the flag fence.
   * - Port paths
     - 0
     - +118.3
     - 0
     - +112.1
     - Nothing. The scaled budgets hold.
   * - Macro paths
     - 5
     - -95.4
     - 5
     - -100.9
     - ECC decode from ``rd_out`` to ``uncorrectable_q`` and ``corrected_q`` after the macro's
       240 ps clock-to-output (typical view, 10% derate). A faster decoder; the figure is
       an estimate, as the macro has no SS view.
   * - Other
     - 53
     - -91.7
     - 322
     - -131.8
     - In 1.1, 206 FPR register bits fed from the overlay address (``u_recovery.ovl_addr``)
       and the UB entries' thread copies and valid bits, 26 C2 check bits
       (``u_ub.c2_check_q``), and configuration and recovery registers. In 1.0, FPR bits (31),
       ``u_cfg.masked`` (16) and a few more, ``u_recovery.checkstop`` the worst.

Every class but the ports also pays for the clock tree. On each worst path the launch
register's clock arrives at 288 to 309 ps (late derate) and the capture register's at 238 to
251 ps (early derate), and pessimism removal gives back only 11 to 19 ps, so 22 to 49 ps of
each path is lost between the two leaves. A tree with less insertion delay below the clock gates would
recover part of it in every class.

What failed or went unchecked
-----------------------------

* Setup only, at SS only, on the router's extraction. Hold, the FF and TT corners and sign-off's
  own extraction were not timed, and sign-off was not run.
* SLVT cells were not tried. The needs in the class table are read from the worst path of
  each class, not measured by a repair.
* The class rules follow register names. A path from a flag register into a macro enable is
  counted with the macros, and one into an output port with the ports.
* ``grade-start`` rebuilds neither database. It times the files as they stand, so ``make final
  eco-final`` must run first. ``make grade-start-selftest`` was seen to stop the script on a
  missing SPEF and on the 1.0 SPEF read onto the 1.1 database. A copy of the script whose macro
  rule matched nothing stopped on the empty class; that case is not in the selftest.
