Run 013: final layout of the 1 GHz grade
========================================

Run 012 passed sign-off, and its hand-off read-back then listed the clock pin of
``u_ckpt.u_ram_t1_s3`` at 74.9 ps at SS against the specification's 70 ps clock limit. This run
mends that and a second fault that the mended layout showed, and signs the grade off. The layout
was built from commit 054f88d with ``make grade-final`` (clock tree on), its views are in that
commit, and its sign-off record is in commit 2e06254.

Causes and fixes
----------------

Each macro's clock pin is driven by a ``BUFx12f`` of its own, hung on the input net of the
nearest free leaf of the tree. In the grade's tree the nearest free leaf of ``u_ram_t1_s3`` was
64.4 um away, where no macro of 1.0 was farther than 28.6 um from its leaf.
The buffer stood beside the leaf and drove the whole wire to the macro's large clock pin. A
buffer whose leaf lies beyond 30 um (``macro_clock_reach`` in the grade's settings) now stands
halfway to the macro, which splits the wire between its input and its output:

::

    macro clock: u_ckpt.u_ram_t0_s3.u_macro by ... from clknet_5_7__f_clk, 38.4 um away, halfway
    macro clock: u_ckpt.u_ram_t1_s2.u_macro by ... from clknet_5_3__f_clk, 43.0 um away, halfway
    macro clock: u_ckpt.u_ram_t1_s3.u_macro by ... from clknet_5_18__f_clk, 64.4 um away, halfway

With that change alone the read-back found no clock pin over 70 ps, but four data pins over 120 ps,
two full-adder sum outputs and the repair buffers that they drive (125.1 and 127.1 ps). Repair at
global route had met them on estimated wires, and the ECO stage judged only setup and hold on the
extracted ones. In the grade the ECO stage now also counts pins over a transition, capacitance or
fanout limit, and repairs the design when there are any (``eco_electrical``):

::

    eco: parasitics extracted
    eco: 4 pins over an electrical limit
    eco: 560 cells added, 1172 nets routed again

Its repair round also repairs hold with its 5 ps margin, which gave most of the 560 cells. The
detailed route of the changed nets ended with no violation. Both changes are settings of the
grade, and releases 1.0 and 1.1 rebuild byte for byte with the changed scripts.

Sign-off
--------

``signoff run signoff/floralarch_fpu_1ghz.toml --record`` (folder ``so_1ghz_w3``) gave SIGNOFF
PASS, 30 passed, with antenna, levels, faults and record not applicable. The read-back of the
hand-off finds no pin over a limit in either mode. The worst setup paths at SS, as sign-off gives
them:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +61.8 ps
     - ``u_ckpt.u_ram_t0_s0.u_macro`` (read data)
     - ``u_ckpt.corrected_q[0]``
   * - +62.6 ps
     - ``u_ckpt.u_ram_t0_s1.u_macro`` (read data)
     - ``u_ckpt.uncorrectable_q``
   * - +65.2 ps
     - ``u_fma.nr_magnitude[14]``
     - ``u_fma.ck_round_parity[0]``
   * - +66.2 ps
     - ``u_fma.nr_magnitude[29]``
     - ``u_fma.ck_norm_parity[0]``

The worst hold is +10.1 ps at FF, from ``u_fma.ad_carry[23]`` to ``u_fma.ad_sum[20]``, and the same
in the shift mode.

.. list-table:: Runs 012 and 013
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - Setup, func SS
     - +58.2 ps
     - +61.8 ps
   * - Hold, func SS, TT, FF
     - +16.7, +15.2, +8.8 ps
     - +25.9, +17.4, +10.1 ps
   * - Pins over a limit (read-back)
     - 1 (macro clock pin, 74.9 ps)
     - 0
   * - Power, leakage (TT)
     - 54.84 mW, 1.084 mW
     - 54.81 mW, 1.094 mW
   * - Static IR drop
     - 1.63%
     - 1.63% (11.4 mV)
   * - Placed cells, cell area, utilization
     - 58,753, 8,363.1 um2, 64.0%
     - 58,924, 8,340.8 um2, 63.9%
   * - RVT, LVT, SLVT (own check)
     - 77.7%, 17.8%, 4.6%
     - 77.5%, 16.4%, 6.1%
   * - Hold buffers (scan, functional, macros, ports)
     - 1,086, 1,016, 452, 13
     - 1,508, 960, 402, 8
   * - Clock latency, skew, slew (SS)
     - 256 ps, 34.7 ps, 36.4 ps
     - 256 ps, 43.7 ps, 36.8 ps
   * - First routes, tightest area
     - 5,359 tracks (625 edges short), not read
     - 4,554 tracks (544 edges short), 96% at (21.7, 25.1) um
   * - Wire length
     - 349,195 um
     - 345,410 um
   * - Lines, branches, mutants, control mutants
     - 99.8%, 99.7%, 93.3%, 100%
     - 99.8%, 99.7%, 93.3%, 100%
   * - DRC
     - 0 (41,163 stock markers)
     - 0 (40,673 stock markers)

Against release 1.1 at 850 MHz (run 009: 47.70 mW with 1.047 mW of leakage, 67.7% utilization),
the grade draws 54.81 mW, 15% more, of which 1.76 mW is the macros' higher stated power, and leaks
1.094 mW, 47 uW more, most of it in the 3,573 SLVT cells.

Own checks
----------

``make own-checks-1ghz`` on this layout passed every check:

* scan shift through 8 chains, 8,131 flops, 0 wrong bits;
* SLVT share 6.1% of 58,924 placed logic cells, with RVT 77.5% and LVT 16.4%;
* error to hold at 1,000 ps: 30 groups, 2,669 endpoints from 14 flag registers, every group
  reached and met in one cycle with no exception; worst setup +135.8 ps at SS, +368.1 ps at TT
  and +500.0 ps at FF (each at the enable of ``u_ram_t0_s3``), worst hold +23.7 ps at FF; the FPR
  clock gates have +164.5 ps and the UB entry gates +253.9 ps at SS;
* 0 dead cells;
* four-state reset, the upset bench (50, 16 and 16 cases, 0 failed) and the retire-in-rollback
  proof on the grade's sources;
* the campaign's 13 gate-level injections on the routed netlist, all recovered;
* the hand-off read-back: 435 of 435 LEF pins, Liberty within 0.80 ps at SS, TT and FF, both SDCs
  read clean with no pin over a limit.

Release run
-----------

``signoff run signoff/floralarch_fpu_1ghz.toml --release`` on the same layout and views (folder
``so_1ghz_rel2``, commit 2e06254) gave SIGNOFF PASS with 31 checks passed, among them the lock
of the limits and the record, whose 18 figures lie within 2% of this run's.

Clean checkout
--------------

``make signoff`` from a clean checkout of commit 2e06254 beside the locked files rebuilt the
layouts of releases 1.0, 1.1 and 1.2 from synthesis, with final DEF files equal byte for byte to
those signed off, and gave SIGNOFF PASS for each configuration (30, 31 and 31 passed, the last
two with their records compared), with every set of own checks passed, in 122 minutes. The
abstract check of the grade came after that commit and was run on its own.

