Run 015: power recovery at global routing
=========================================

Run 014 met the power goal and missed the leakage bound. This run gives the slack that global
routing leaves back to power with ``repair_timing -recover_power``, in smaller cells and higher
thresholds, and was the layout that the plan's review read. Built with ``make lp-final`` from
commit 1c9eef9.

Trial at the setup margin
-------------------------

With the recovery aiming at the repair's own 40 ps, it resized no cell: the worst slack at global
routing was 58.9 ps, and 40 ps plus the repair's allowance for the wires to come left nothing. The
hold round after it then padded 975 endpoints that met hold narrowly with 548 more buffers. The
recovery margin became a setting of its own (``recover_power_margin``), and the hold round after
the recovery mends only the ends that miss.

Recovery margin of 10 ps
------------------------

A trial on run 014's global-route database in a session outside the flow gave 3,917 SLVT cells at
a 20 ps margin and 3,492 at 5 ps. The flow took 10 ps. At global routing 7,737 cells were resized,
5,115 of them in threshold, and the estimated worst slack went from +58.9 to +20.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 015
   * - Power (sign-off, ``so_lp_power3``)
     - 37.60 mW
     - 37.38 mW
   * - Leakage
     - 1.1267 mW
     - 1.0939 mW
   * - SLVT cells in the final DEF
     - 6,525
     - 3,656 (6.2%)
   * - Setup at SS (sign-off's timing reports, ``so_lp_timing3``)
     - not run
     - +31.2 ps
   * - Hold at FF
     - not run
     - +9.5 ps

Leakage met release 1.2's 1.094 mW by 0.05 uW, and power fell by 0.22 mW. The review of the plan
(Design review, findings 55 to 70) read this layout and found that repair had made the macro
clock gates SLVT and two of them ``ICGx2``, that the legalizer had moved two gates 11 um from
their pins, and that the tree had 410 buffers more than without the gates. Run 016 mends these.
