Run 016: the review's fixes
===========================

This layout takes in the fixes of findings 55 to 68 (Design review, Release 1.3). Each macro's
clock gate is an RVT ``ICGx4`` fixed before global placement on free sites of the row at its
clock pin, past the pin strip, and kept from repair. Repair after the tree aims at 25 ps instead
of 40 ps, and the hold rounds after the recovery and in the ECO mend only the ends that miss.
Built with ``make lp-final`` from commit 7e256da less the read multiplexer padding (the working
tree of that time).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 015
     - Run 016
   * - Clock tree buffers (CTS-0018)
     - 842
     - 479
   * - Tree latency, skew at the tree stage
     - 281.8 to 291.3 ps, 9.6 ps
     - 260.6 to 273.4 ps, 12.8 ps
   * - SLVT cells after the tree, final
     - 9.4%, 6.2%
     - 9.5%, 5.5% (3,153)
   * - Power (sign-off, ``so_lp_power4``)
     - 37.38 mW
     - 37.03 mW
   * - Leakage
     - 1.0939 mW
     - 1.0860 mW (SLVT 37.6 uW)
   * - Clock tree class
     - 2.81 mW
     - 2.53 mW
   * - Hold buffers
     - 2,064
     - 1,746 (0.22 mW)
   * - Setup at SS, hold at SS and FF (sign-off's timing reports, ``so_lp_timing4``)
     - +31.2 ps, not read, +9.5 ps
     - +39.3, +19.9, +9.1 ps
   * - First routes
     - 5,592 tracks, 803 edges short, 102%
     - 5,521 tracks, 905 edges short, 96% at (22.8, 28.5) um

The gates now drive their macros through one ``BUFx12f`` each, which the tree builder adds
below them. The first routes still overflowed most in the ECC channel, at the height of the gap
between slices 1 and 2. A study on this layout's databases (Design review, finding 71) traced it
to the check-read multiplexer and tried three placement changes at global routing; run 017 takes
the one that helped at both placement seeds.

Sign-off's clocks check of this layout was stopped unfinished, to free the machine for run 017.
