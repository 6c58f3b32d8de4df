003: first routed layout and whole sign-off
===========================================

The first pass through the clock tree, routing, ECO, fill and GDS, at commit e281443 for
the layout (RTL of commit 0e1f804), followed by whole sign-off runs in both modes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Detailed placement
     - -29.6 / -29.6
     - not timed
     - not timed
     - ideal clock
   * - Clock tree and repair
     - +46.1 / 0
     - +13.5
     - +10.0
     - 2,268 hold buffers
   * - Global route and repair
     - +35.2 / 0
     - +19.8
     - +10.4
     - 708 more hold buffers, no overflow after three extra rounds (3,163 tracks at first)
   * - Detailed route
     - +44.2 / 0
     - +18.0
     - +7.6
     - 0 router markers
   * - ECO round
     - +44.2 / 0
     - +18.0
     - +7.6
     - nothing to repair, so no change

The whole flow from synthesis to GDS and the hand-off views takes about 2.5 minutes on eight
threads.

First sign-off run: fail
------------------------

The first whole run failed on every check that reads the final netlist::

    ERROR: Cannot add cell `\hold_10_fpr_ports' because a signal with the same name was
    already created

and ``parasitics`` found 23 nets without parasitics (``hold_10_fpr_ports`` and its leaves).
The hold-net buffer tree had named each new net like the buffer driving it, and 23 of these
pairs survived the repairs, so the written netlist declared a wire and a cell of one name.
The tree's nets now carry an ``_out`` suffix. Setup (+58.8 ps) and hold (+8.6 ps at FF),
DRC, LVS, routing and clocks already passed in that run.

Second sign-off run: pass
-------------------------

After the fix the whole run (``signoff run signoff/floralarch_fpu.toml --record``, 24
minutes) ended::

    SIGNOFF PASS floralarch_fpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of func and shift at SS, TT, FF
     - +58.8 ps (func, SS)
   * - Hold slack, worst
     - +8.6 ps (FF)
   * - Clock skew, latency at SS, clock slew
     - 25.8 ps, 257 ps, 30.7 ps
   * - Port register skew
     - 7.2 ps
   * - Router violations, DRC violations
     - 0, 0 (40,740 markers in 13 rules that stock blocks break too)
   * - Placed cells, utilization
     - 48,259, 58.4%
   * - Die
     - 147.6 x 98.3 um
   * - Wire length
     - 328,727 um on M2 to M7
   * - Power at the workload
     - 45.2 mW
   * - Coverage, mutants
     - 99.8% lines, 99.7% branches; 27 of 30 and 20 of 20 caught

The static IR drop check fed each rail over its M9 pin shapes (8 for VDD, 9 for VSS), which
is where the core's grid connects to the block, and passed against the 3% limit. The macros'
power is the 1.2 mW each that the limits state, so power and drop are estimates.
Paths through the macros rest on their typical-only timing view with a 10% derate, so they
are estimates too.

The project's own checks (``make own-checks``) passed on the same layout: eight chains of
987 and 988 flops shifted without error, no control output unknown after reset, SLVT 0% of
cells, and the error-to-hold path met with 156.9 ps at SS and 649.7 ps at FF, with no
exception on any of its 2,639 endpoints::

    1      156.9     1226.7     1383.6  u_flags.flags[9]$_SDFF_PP0_/QN  u_ckpt.u_ram_t1_s3.u_macro/ce_in

``make signoff`` from a clean checkout of commit 92604c6 then rebuilt every stage from
synthesis, ran the whole sign-off and the own checks in one call (42 minutes), and ended in
SIGNOFF PASS with every figure equal to runs/signoff.csv (the record check passed), and
``own checks passed``.
