Run 018: the first spare-cell base
==================================

The first base put 1,031 RVT spares in 69 groups on free sites of release 1.3's routed database
before fill (``5_3_eco.odb``), with every cell of release 1.3 locked, routed their nets
incrementally and filled the block again. It met its stage checks, and its whole sign-off run
failed on the clock checks and on the missing record. The review of the plan then found that it
had moved release 1.3's clock timing. Run 019 replaced it, and its scripts replaced this run's, which
were not committed.

Layout
------

The 65 spare flops were clocked from the nearest free-running leaf. The first tries broke the
clock transition limit on leaves driven by a ``BUFx2`` (87.2 ps at SS on ``clknet_leaf_29_clk``
with four spare flops), so the stage moved spare flops from a leaf that broke a limit to the next
leaf on their list, in seven rounds of 37 moves. ``clknet_leaf_8_clk``, which also clocks the FMA
stage clock gates, ended with seven spare flops. Splicing a spare ahead of a flop whose scan input
net also carried logic took 5.7 ps from release 1.3's worst setup path, so only flops with a scan
input net of their own took a spare. The new scan links ran from the free-running clock into gated
registers and missed hold by up to 78 ps, which took 138 hold buffers.

Sign-off
--------

``signoff run signoff/floralarch_fpu_1ghz_lp_spares.toml`` (2,432 s), 28 passed::

    FAIL  clocks       8 of 10 items passed, 2432 s
            fail port_skew/func/SS/clk: 0.072675 ns (at most 0.05), spare_g004_sdfh/CLK at 0.1932, mean 0.2659; 1 of 344 port registers over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for floralarch_fpu_1ghz_lp_spares: run once with --record, and commit it

``spare_g004_sdfh`` had been spliced ahead of the first flop of chain 5, so ``scan_in[5]`` fed it
and sign-off took it for a port register, clocked 73 ps ahead of the others. The record error is
the first run of a new configuration. Setup was +36.4 ps at SS and hold +4.7 ps at FF (release 1.3:
+36.2 and +8.7 ps), and power 37.01 mW.

Review
------

Against release 1.3, at SS, the clock arrival of 4,747 of the 8,240 clock pins moved by more than
2 ps and of 1,294 by more than 10 ps, by up to 20.2 ps. The clock gates on ``clknet_leaf_8_clk``
went from 26.0 to 62.2 ps of transition, and the worst clock pin from 54.5 to 67.0 ps against the
own check's 70 ps. The stage's hold at SS fell from 23.3 to 12.9 ps. The first ECO on this base
drew its 27 to 35 spares from 11 groups up to 24 um away, because each group had one AO21
(Design review, findings 76 and 77).

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - Release 1.3
     - Run 018
   * - Setup / hold at SS
     - 24.9 / 23.3 ps
     - 24.9 / 12.9 ps
   * - Setup / hold at FF
     - 279.8 / 7.9 ps
     - 296.7 / 5.2 ps
   * - Clock pins moved by over 5 ps at SS
     - none
     - 4,176 of 8,232
   * - Hold buffers added
     - none
     - 138

Run 019 clocks the spare flops through buffers of their own, splices them where their chain
neighbours share their clock, keeps them off the chains' first places, and doubles the AND-OR cells
of each group in LVT.
