Run 017: the low-power build, final layout and sign-off
=======================================================

Release 1.3 is this layout. It is run 016 with the gates that read the macros' read data padded by
two free sites on each side at global placement (``read_mux_padding``, Design review, finding
71). The layout was built with ``make lp-final`` at 8 threads from commit 7e256da, whose flow
files it uses, and a second build of the same commit in another folder gave the same final DEF
byte for byte. Its views are in ``views/release_1_3``.

Layout
------

The eight clock gates stand fixed 4.1 um from their macros' clock pins. The tree builder gave
them and the registers 520 buffers, and put a ``BUFx12f`` between each gate and its macro. Global
routing's first routes overflowed 4,701 tracks on 2,798 gcell edges (570 short of tracks), against
5,521 (905) in run 016, and the tightest area moved out of the ECC channel's hot band to (21.7,
20.5) to (23.9, 22.8) um at 92%. The router's passes left 1 track over the adjusted capacity, and
detailed routing ended with no violation. The power recovery at global routing took the estimated
worst slack to +20.9 ps and the SLVT cells from 5.0% to 4.2%. The ECO stage found nothing failing.

Hold buffers by the stage that added them (``runs/cell_breakdown_1ghz_lp.rst``, from ``make
lp-cell-breakdown`` on this layout, and ``runs/cell_breakdown_1ghz.rst`` for run 013's rebuild):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (run 013)
     - Release 1.3
   * - Clock tree
     - 1,445
     - 1,292
   * - Global routing
     - 875
     - 488
   * - ECO
     - 558
     - 0
   * - By class (``make lp-hold-classes``): scan, functional, macros, ports
     - 1,508, 960, 402, 8
     - 864, 621, 289, 6

The macro clock pins at SS (``make lp-macro-clock``, extracted wires of this layout):

::

    Macro                          Clock   Slew Driver       Gate     Gate    Launch min-max   Capture min-max  In skew Out skew
    u_ckpt.u_ram_t0_s0.u_macro     291.0   32.2 BUFx12f_R    ICGx4_R  215.2    281.8-293.1     276.8-294.5        9.2     -3.4
    u_ckpt.u_ram_t1_s0.u_macro     292.3   32.7 BUFx12f_R    ICGx4_R  215.3    281.8-293.1     276.8-287.9       10.5      4.4
    u_ckpt.u_ram_t1_s3.u_macro     294.0   32.3 BUFx12f_R    ICGx4_R  216.6    281.8-293.1     277.6-287.0       12.1      7.0

Over the eight macros the clock pins lie at 290.5 to 294.0 ps with 31.2 to 32.7 ps of
transition, 8.7 to 12.1 ps after the earliest register that launches their inputs and within
-4.1 to +7.0 ps of the latest register that takes their read data.

Sign-off
--------

``signoff run signoff/floralarch_fpu_1ghz_lp.toml --record`` gave SIGNOFF PASS with 30 checks
passed (antenna, levels, faults and record not applicable, the record being written by this
run). Its worst setup paths at SS:

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
   * - +36.2 ps
     - ``u_fma.nr_magnitude[147]``
     - ``u_fma.ck_result[54]``
   * - +36.8 ps
     - ``u_fma.nr_magnitude[147]``
     - ``u_fma.ck_round_parity[0]``
   * - +37.5 ps
     - ``u_ctl.m1_b[36]``
     - ``u_fma.m2_rows[491]``

The worst hold is +8.7 ps at FF, from ``u_recovery.restore_step[0]`` to ``u_cfg.corrected[12]``,
the same in shift, and +24.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 009)
     - Release 1.2 (run 013)
     - Release 1.3 (this run)
   * - Clock
     - 850 MHz
     - 1 GHz
     - 1 GHz
   * - Power on the workload
     - 47.70 mW
     - 54.81 mW
     - 36.86 mW
   * - Internal, switching, leakage
     - 28.64, 8.42, 1.05 mW
     - 33.01, 9.34, 1.094 mW
     - 15.10, 9.32, 1.080 mW
   * - Macros (Liberty and stated)
     - not sorted
     - 34.00 mW
     - 16.29 mW
   * - Clock tree class
     - not sorted
     - 2.45 mW
     - 2.38 mW
   * - Setup at SS, hold at SS and FF
     - +20.1, not read, +4.7 ps
     - +61.8, +25.9, +10.1 ps
     - +36.2, +24.0, +8.7 ps
   * - Static IR drop
     - 1.39%
     - 1.63%
     - 0.86% (6.0 mV)
   * - Placed cells, utilization
     - not read, 67.7%
     - 58,924, 63.9%
     - 57,434, 63.0%
   * - SLVT share (own check)
     - 0%
     - 6.1%
     - 4.2% (2,406)
   * - Clock latency, skew, slew (SS)
     - not read
     - 256 ps, 43.7 ps, 36.8 ps
     - 261 ps, 19.4 ps, 36.7 ps
   * - Wire length
     - 396,762 um
     - 345,410 um
     - 341,711 um
   * - Lines, branches, mutants, control mutants
     - 99.8%, 99.7%, 93.3%, 100%
     - 99.8%, 99.7%, 93.3%, 100%
     - 99.8%, 99.7%, 93.3%, 100%
   * - DRC
     - 0
     - 0
     - 0 (40,398 stock markers not judged)

Power by class, from sign-off's ``power/instances.tsv`` of this run by ``flow/power_classes.py``
(mW; cells in brackets):

::

    Class                          Cells   Internal  Switching    Leakage      Total
    macros, Liberty                    8      3.848      0.052      1.031      4.932
    macros, stated                     8     11.360      0.000      0.000     11.360
    clock gates                      101      0.080      0.039      0.003      0.122
    clock tree buffers               520      0.790      1.586      0.000      2.376
    registers                       8131      5.697      0.614      0.005      6.316
    hold buffers                    1785      0.178      0.098      0.000      0.276
    repair and port buffers        11830      1.013      3.250      0.020      4.283
    logic                          35067      3.493      3.680      0.020      7.193
    Total                                    26.459      9.319      1.080     36.858

    Leakage by flavour, mW: L 0.0104, R 0.0061, SL 0.0319, macro 1.0312

Against release 1.2 the macros' Liberty power fell by 17.71 mW, the hold buffers by 0.11 mW,
the clock tree by 0.07 mW, and the repair buffers and logic by 0.04 mW. Leakage fell by 14 uW,
all of it in the SLVT cells (46.5 to 31.9 uW). The static drop fell with the macros' current,
since the worst point of 1.2 was at a macro.

Own checks
----------

``make own-checks-1ghz-lp`` on this layout passed: scan shift through 8 chains of 8,131 flops;
SLVT 4.2%; error to hold at 1.0 ns +134.6, +388.9 and +524.8 ps at SS, TT and FF over 2,677
endpoints in 38 groups, the eight gate enables at +164.2 ps or more at SS, no exception; 0 dead
cells; every clock pin within 70 ps at SS (worst 58.3 ps at a tree buffer, macros 32.7 ps);
four-state reset; the upset bench (50 planted upsets and the write-back cases); the
retire-in-rollback proof; 13 gate-level injections recovered; the hand-off read-back (435 pins,
Liberty within 0.68 ps, no pin over a limit); the abstract's outline, pins and pin order equal
release 1.0's; the macro model's flips; and leakage 1.0796 mW against 1.094 mW from this run's
power report. The leakage check failed once in the first pass, which ran before the sign-off had
written its report, and passed when run after it.

Release
-------

``signoff run signoff/floralarch_fpu_1ghz_lp.toml --release`` (folder ``so_lp_release``) on the
same layout, with the locked limits compared, gave SIGNOFF PASS with 31 checks passed and the
record 18 of 18 within 2% of this run's. Sign-off's rtl check passed in both runs with 3 of its
24,931 compare points (``u_fma.ck_norm_parity[0]``, ``[1]`` and ``u_fma.ck_round_parity[0]``)
resting on 20,000 random cycles instead of a proof; the clean rebuild of release 1.0 shows the
same for 4 of 24,494 points, among them the same parity registers. Its equiv check, which proves
the final netlist equal to the synthesized one, gave no such note.

``.ci/run`` in a clean clone of commit f345697 with an empty HOME, alone on the machine, passed in
1,029 s (17 min 9 s), with the build's flow through global placement, its proof and its early
sign-off in it (``ci-lp``).

``make signoff`` from a clean checkout of commit f345697 rebuilt releases 1.0, 1.1, 1.2 and this
build from synthesis in 168 minutes. The four final DEF files equal byte for byte those built on
this machine before the flow changes of this release (1.0, 1.1 and 1.2) and this run's (1.3). Each
configuration gave SIGNOFF PASS with its record compared (30, 31, 31 and 31 checks), every set of
own checks passed, and the checkout was left with no file changed.
