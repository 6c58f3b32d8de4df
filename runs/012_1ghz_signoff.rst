Run 012: the grade with the macro view scaled to its corners
============================================================

Run 011 met 1,000 ps at the first layout and failed sign-off only on the workload's period.
This run mends that, takes in two findings of the plan's review (Design review, findings 44 and
45), and removes cells that drive nothing. Its whole sign-off passed, and the hand-off read-back
that followed found a macro clock pin over the clock transition limit, which run 013 mends. The
layout was built from commit 6cfc1be with ``make grade-final`` and stands in commit ffa79e5 with
its views.

Changes
-------

* The grade's design.json states the 1.0 ns clock, and every run of the bench and of the upset
  bench takes ``+period_ns=1``, so that the power workload runs at the signed-off period.
* The checkpoint macros have a typical view only. Their paths now take the kit's own scaling
  of a gate from TT to each corner: late delays 1.40 x 1.05, setup checks 1.40, early delays
  0.76 x 0.95, in both modes (the grade's macro constraints). The ratios are those of
  ``NAND2x1``, ``INVx1`` and ``BUFx2`` at 20 ps and 2.88 fF. The macro's read now counts 320.5 ps
  at SS instead of 240 ps.
* Cells that drive nothing after repair are removed at placement and global route. None was
  found in this layout's stages, and the dead-cell check counts 0 on its netlist, against one
  repair buffer in run 011.

Synthesis gave 43,293 cells with the new macro view. The router's timing after detailed routing
was setup +53.0 ps and hold +9.2 ps at FF, the first routes overflowed 5,359 tracks on 2,984
edges (625 short of tracks), and detailed routing ended with no violation.

Sign-off
--------

``signoff run signoff/floralarch_fpu_1ghz.toml --record`` (folder ``so_1ghz_w2``) gave SIGNOFF
PASS with 30 checks passed (antenna, levels, faults and record not applicable, the record being
written by this run). The worst paths at SS, as sign-off gives them:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +58.2 ps
     - ``u_ckpt.u_ram_t0_s1.u_macro`` (read data, 320.5 ps)
     - ``u_ckpt.uncorrectable_q``
   * - +64.8 ps
     - ``u_fma.nr_magnitude[27]``
     - ``u_fma.ck_round_parity[0]``
   * - +68.5 ps
     - ``u_fma.nr_magnitude[27]``
     - ``u_fma.ck_status_pairs[0]``
   * - +77.9 ps
     - ``u_ctl.m1_fmt``
     - ``u_fma.m2_aligned[51]``

::

    0.0049 ^ clk (in)
    0.2995 ^ u_ckpt.u_ram_t0_s1.u_macro/clk (fakeram_32x46)
    0.6200 ^ u_ckpt.u_ram_t0_s1.u_macro/rd_out[16] (fakeram_32x46)
    ...
    1.1691 ^ u_ckpt.uncorrectable_q$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)
    1.2273   data required time
    0.0582   slack (MET)

The worst hold is +8.8 ps at FF, from a UB entry to ``u_ctl.ck_answer[10]``, and the same in the
shift mode.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 at 850 MHz (run 009)
     - Release 1.2 at 1 GHz (this run)
   * - Setup, SS
     - +20.1 ps
     - +58.2 ps
   * - Hold, FF
     - +4.7 ps
     - +8.8 ps
   * - Power (macros at 1.2 and 1.42 mW)
     - 47.70 mW
     - 54.84 mW
   * - Leakage (TT)
     - 1.047 mW
     - 1.084 mW
   * - Static IR drop
     - 1.39%
     - 1.63% (11.4 mV)
   * - Placed cells, cell area
     - 61,893, 8,876.9 um2
     - 58,753, 8,363.1 um2
   * - Utilization
     - 67.7%
     - 64.0%
   * - RVT, LVT, SLVT (own check)
     - no SLVT
     - 77.7%, 17.8%, 4.6%
   * - Hold buffers (scan, functional, macros, ports)
     - not counted by class
     - 1,086, 1,016, 452, 13
   * - Clock latency, skew, slew (SS)
     - 269 ps, 25.9 ps, 42.2 ps
     - 256 ps, 34.7 ps, 36.4 ps
   * - Wire length
     - 396,762 um
     - 349,195 um
   * - Lines, branches, mutants, control mutants
     - 99.8%, 99.7%, 86.7%, 100%
     - 99.8%, 99.7%, 93.3%, 100%
   * - DRC
     - 0 (43,772 stock markers)
     - 0 (41,163 stock markers)

The power rose by 15%, of which 1.76 mW is the macros' stated power. The rest follows the clock,
at 17.6% more cycles a second, less the ECO's extra cells. The leakage rose by 37 uW, most of it
the 2,677 SLVT cells.

Own checks
----------

``make own-checks-1ghz`` on this layout passed every check:

* scan shift through 8 chains of 1,016 or 1,017 flops, 8,131 flops in all, 0 wrong bits;
* SLVT share 4.6% of 58,753 placed logic cells, with RVT 77.7% and LVT 17.8%;
* error to hold at 1,000 ps: every one of the 30 groups reached and met in one cycle with no
  exception, 2,669 endpoints from 14 flag registers, worst setup +114.5 ps at SS (an FPR
  register), +373.5 ps at TT and +513.6 ps at FF, worst hold +22.9 ps at FF;
* 0 dead cells (997 unused full-adder carries of used cells, listed apart);
* four-state reset, the upset bench (50 planted cases, 16 write cases with and without
  upsets, 0 failed) and the retire-in-rollback proof on the grade's sources;
* the campaign's 13 gate-level injections on the routed netlist, all recovered;
* the hand-off read-back: 435 LEF pins, Liberty within 0.81 ps at SS, TT and FF, both SDCs read
  clean.

The read-back passed, but it listed one pin over a limit in each mode, which it leaves to
sign-off's electrical check:

::

    u_ckpt.u_ram_t1_s3.u_macro/clk         70.00   74.93   -4.93 (VIOLATED)

Sign-off's electrical check passed the same layout. Timed again from sign-off's own SS
parasitics in the open timer, the pin has 75.8 ps, and that timer's check of the limits lists
no violator either. The 70 ps clock limit is the specification's (Budgets), so the pin is a
fault of this layout. Its clock buffer sat beside the nearest free leaf of the tree, 64.4 um
away, and drove the whole wire to the macro's clock pin. Run 013 mends it. A release run of this
layout was started and stopped when the fault was found.
