002: update buffer of 12 entries
================================

The same flow as run 001 with ``UB_DEPTH`` at 12 and the result register's gate enable
taking the hold, at commit c7b064b.

Synthesis gave 42,014 cells, 7,898 of them registers. The die came to 147.5 x 98.3 um
(core 144.2 x 96.1 um) at 54.0% utilization with scan flops and taps. After detailed
placement the design held 44,830 logic cells (87.2% RVT, 12.8% LVT, no SLVT) and 2,323 taps,
at 56.3% utilization, or about 47,150 placed cells with taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (11 entries)
     - Run 002 (12 entries)
   * - Synthesized cells
     - 40,840
     - 42,014
   * - Placed logic cells
     - 43,962
     - 44,830
   * - WNS at SS (ps)
     - +59.8
     - +51.2
   * - Worst error-to-hold path slack (ps)
     - +177.6
     - +136.1
   * - Utilization after placement
     - 56.2%
     - 56.3%

The worst error-to-hold path runs from ``u_flags.flags[7]`` to ``ce_in`` of
``u_ckpt.u_ram_t0_s2.u_macro``, the macro furthest from the flags::

    u_ckpt.u_ram_t0_s2.u_macro/ce_in (fakeram_32x46) 1091.00  954.86  136.14 (MET)

An intermediate build of the same RTL without the result-gate change placed with a WNS of
-9.96 ps, on the product residue reduction in AD (a chain of eleven full adders from
``m2_residue_b[0]`` to ``ad_product_window[0]``). The slack of this path moves by a few tens
of picoseconds from one placement to the next, so it is the first path to watch after the
clock tree.

The stitched netlist of this run was proved equal to the RTL (scan_en held at 0, the scan
outputs left out, the eight macros compared at their pins).

Not run: routing, the clock tree, hold timing and sign-off.
