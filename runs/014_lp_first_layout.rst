Run 014: power by class of release 1.2, and the first low-power layout
=====================================================================

Release 1.2 draws 54.81 mW on the workload against the low-power build's goal of 47.7 mW. This run
sorts that power into classes and builds the first layout with a clock gate in front of each
checkpoint macro. Both layouts were built from commit e48ff59 on a new machine, release 1.2 with
``make grade-final`` and the build with ``make lp-final``, at 8 threads. Power is
``signoff run ... --only power`` (folders ``so_1ghz_power`` and ``so_lp_power``), sorted by
``flow/power_classes.py``.

Release 1.2 rebuilt
-------------------

The rebuilt grade's routed picture equals the committed one, and its power check gave 54.808 mW,
run 013's figure. Its classes are in the specification (Release 1.3, Power of release 1.2 by
class). The macros' clock pins draw 21.52 mW of the 54.81. On the workload, ``ce_in`` is high
in 40.4% and 41.6% of the cycles for slice 0 of threads 0 and 1, 25.2% and 26.7% for slice 1 and
1.9% for slices 2 and 3. 7,709 of the 8,131 registers are behind clock gates already.

First low-power layout
----------------------

``lp/rtl.patch`` gates each macro's clock with its chip enable. The first layout placed each gate
beside its macro's clock pin after global placement and left it to the legalizer and to repair.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.2
     - Run 014
   * - Macros, Liberty
     - 22.64
     - 4.93
   * - Macros, stated
     - 11.36
     - 11.36
   * - Clock tree buffers
     - 2.45 (484)
     - 2.70 (842)
   * - Registers
     - 6.36
     - 6.37
   * - Hold buffers
     - 0.38 (2,883)
     - 0.33 (2,064)
   * - Repair and port buffers, logic
     - 11.51
     - 11.81
   * - Total
     - 54.81
     - 37.60
   * - Leakage
     - 1.094
     - 1.127

The macros' Liberty power fell by 17.71 mW, as the plan estimated from the enable rates, and the
build met 47.7 mW by 10.1 mW. Leakage rose to 1.127 mW, above release 1.2's 1.094 mW. SLVT cells
went from 7.9% of the cells after placement to 9.4% after the tree and 11.2% after global
routing (6,525 in the final DEF, 80 uW of leakage against 47 uW in 1.2). The repair after the
tree and at global routing aims at 40 ps of setup and swapped a thousand cells to SLVT on paths
that met. The tree had 842 buffers against 476 in release 1.2. The ECO stage found nothing failing.
Setup was +65.1 ps and hold +9.5 ps at FF in the router's extracted timing.

Not run: the whole sign-off and the own checks. The layout was replaced by runs 015 and 016.
