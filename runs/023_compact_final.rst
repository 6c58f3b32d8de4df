Run 023: the compact build, final layout and sign-off
=====================================================

Release 1.5 is this layout: release 1.4's function in a die of 140.508 x 93.69 um, with the
floorplan of run 021, the planned scan-enable tree and split tie cells of run 022, spares designed in,
and the power recovery on the routed wires. ``make compact-final`` built it at 8 threads, and a second
build of the same files in another folder gave the same final DEF byte for byte. Its views are in
``views/release_1_5``.

Power
-----

The two routed layouts before it passed every check that their sign-off runs reached but power:

.. list-table::
   :header-rows: 1

   * - Layout
     - Power on the workload
     - Leakage
     - Cause
   * - D of run 021 (tie cells not split)
     - 37.04 mW
     - 1.112 mW
     - The power recovery at global routing took all its steps back, and 9.1% of the cells stayed
       SLVT. The leakage bound of 1.094 mW failed too.
   * - F (tie cells split)
     - 37.12 mW
     - 1.080 mW
     - The clock tree drew 2.58 mW against release 1.4's 2.38 mW: for this placement the tree builder
       took 20 ``BUFx24`` and 27 ``BUFx16f``, for 12.4 ps of skew against the limit of 30 ps.

Both ran over the limit of 37.0 mW by less than the slack that they kept: F had +29.4 ps of setup at
sign-off where the recovery at global routing had stopped at an estimated +20.5 ps. A tree built from
cells up to ``BUFx12f`` (813 buffers, 27,474 um of wire) drew 2% more at the slow corner's estimate,
and larger sink clusters more again, so the tree was left to the builder. The ECO stage now gives the
slack beyond 10 ps on the extracted wires back to power (``eco_recover_power``): it resized 4,325
cells, added none and routed 8,567 nets again with no violation, and took setup from +29.4 to +18.3 ps.

.. list-table:: Power by class, mW, from sign-off's instance report by ``flow/power_classes.py``
   :header-rows: 1

   * - Class
     - Release 1.4 (run 020)
     - F
     - Run 023
   * - Macros, Liberty and stated
     - 16.292
     - 16.289
     - 16.289
   * - Clock gates and tree
     - 2.501
     - 2.714
     - 2.717
   * - Registers
     - 6.316
     - 6.332
     - 6.312
   * - Hold buffers
     - 0.279
     - 0.267
     - 0.267
   * - Repair and port buffers
     - 4.285
     - 4.178
     - 4.011
   * - Spare cells
     - 0.045
     - 0.056
     - 0.056
   * - Logic
     - 7.295
     - 7.280
     - 7.219
   * - Total
     - 37.013
     - 37.116
     - 36.871

Sign-off
--------

``signoff run signoff/floralarch_fpu_1ghz_compact.toml --record`` gave SIGNOFF PASS with 29 checks
passed (frozen, antenna, levels and faults not applicable, and record written by this run), and wrote
its 16 figures to ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS floralarch_fpu_1ghz_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run --release`` on the same layout then gave SIGNOFF PASS with 30 checks passed and the
record 18 of 18 within its bounds:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS floralarch_fpu_1ghz_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The worst setup path at SS runs from ``u_fma.m2_residue_a[4]`` to ``u_fma.ad_product_window[1]``
with +18.3 ps. Hold is +27.4 ps at SS and +9.3 ps at FF, the same in shift. The port registers' clock
skew is 5.5 ps at SS, and the clock pins' worst transition 36.0 ps at TT.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 ECO (run 020)
     - Release 1.5 (run 023)
   * - Die, area
     - 148.284 x 98.82 um, 14,653 um2
     - 140.508 x 93.69 um, 13,164 um2
   * - Utilization (floorplan start, with taps; sign-off's cell area over the core)
     - 54.7%; 59.6%
     - 61.2%; 66.7%
   * - Placed cells
     - 58,536, with 1,068 spares, 11,830 repair and port buffers and 1,785 hold buffers
     - 58,779: 43,340 of synthesis less 1,327 taken out, 1,438 spares, 537 planned scan-enable
       buffers, 425 tie cells, 10,962 repair and port buffers, 1,824 hold buffers
   * - Repair cells at global placement
     - 12,450 (release 1.3's placement)
     - 11,366
   * - Power on the workload
     - 37.01 mW, leakage 1.081 mW
     - 36.87 mW, leakage 1.071 mW
   * - Wire length
     - 344,846 um
     - 337,485 um
   * - Setup at SS; hold at SS and FF
     - +34.5 ps; +21.7 and +7.6 ps
     - +18.3 ps; +27.4 and +9.3 ps
   * - Static IR drop, VDD and VSS
     - 0.86%
     - 0.92% and 0.86%
   * - First routes (release 1.3 for 1.4)
     - 4,701 tracks over on 2,798 gcell edges, tightest 92% in the ECC channel
     - 5,217 tracks over on 3,057 gcell edges, tightest 95% at (18.2, 76.4) um, west of the update
       buffer
   * - Clock tree
     - 520 buffers, skew 17.2 ps at the build
     - 474 buffers, skew 12.4 ps at the build
   * - Spares
     - 1,068 in 69 groups; 153 control registers 8 to 18.7 um from a group
     - 1,438 in 93 groups, 43 flops on the tree and the chains; 4 control registers 8.0 to 8.3 um from
       a group, the rest within 8 um
   * - Clock and port skew
     - 30.6 and 20.1 ps (the base)
     - 15.4 and 8.6 ps

The own checks (``make own-checks-1ghz-compact``) on this layout:

- scan shift through every chain: 8 chains hold all 8,175 flops, the 43 spare flops among them;
- four-state reset, upsets (50, 16 and 16 cases) and the retire-in-rollback proof: passed;
- SLVT share 3.2%; clock transition at SS within 70 ps, worst 56.7 ps; no dead cell, with the 1,438
  spares listed apart;
- error to hold in one cycle with no exception: +105.7, +371.1 and +516.8 ps at SS, TT and FF over
  2,690 endpoints in 40 groups, the commit write register and the commit selects among them;
- leakage 1.0707 mW against the bound of 1.094 mW;
- the gate-level campaign on the routed netlist: 13 injections recovered, and the masked checker-10
  case recovered (error to replay 23 cycles);
- the hand-off read back, the abstract's pins on release 1.0's edges and layers in its order, the
  spare report (4 of 2,021 control registers at 8.0 to 8.3 um from a group), and the selftests of the
  outline and of the abstract's check.

What was not checked
--------------------

The layout was built once more at the same thread count in another folder, not in a clean clone;
``make signoff`` builds it from a clean checkout (run 024). No second seed was tried.
