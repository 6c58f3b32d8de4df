Run 019: the spare-cell base
============================

Release 1.4's base is this layout, built with ``make spares-final`` at 8 threads from release 1.3's
routed database before fill (run 017's ``5_3_eco.odb``). It answers the review of run 018 (Design
review, findings 75 to 77 and 87): an LVT mix with two AO21 and two AO31 a group, spare flops in every
second control group clocked by buffers of their own, and scan splices chosen by clock arrival. Two
rebuilds of the same commit gave the same final DEF byte for byte.

Layout
------

The plan put 69 groups on the 12 and 24 um grids, 65 of them control groups, with 1,068 spares and
33 spare flops. Eleven free-running branch nets (nets that drive leaf buffers only, with no clock
gate below) have spare flops under them, up to four each. Each gets a ``BUFx4f`` beside its driver,
and the drive buffers under one net share one ``BUFx4`` tap on it, so the 16 clock buffers add one
0.53 fF pin to each of five nets and none to a leaf. The first tries, with a clock buffer on a leaf,
moved the leaf's sinks by 2 to 5.5 ps, since the free-running leaves are driven by ``BUFx2`` cells.

Each spare flop is spliced ahead of the chain flop, among the 48 nearest with a scan input net of its
own, whose clock arrival at FF best matches its own and its predecessor's. That left 14 new links
short of hold at the 5 ps margin of release 1.3's repair, and hold at FF then came out at 5.4 ps, so
the stage repairs its links to 8 ps, with 18 hold buffers (run 018: 138). The incremental routes of
the spare, clock and hold nets had no overflow (tightest area 14%) and detailed routing no violation.

The stage's figures against release 1.3, by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Run 018
     - Run 019
   * - Setup / hold at SS
     - 24.9 / 23.3 ps
     - 24.9 / 12.9 ps
     - 24.5 / 23.2 ps
   * - Setup / hold at FF
     - 279.8 / 7.9 ps
     - 296.7 / 5.2 ps
     - 279.2 / 8.3 ps
   * - Clock arrival of release 1.3's 8,240 clock pins at SS
     -
     - up to +20.2 ps
     - at most 1.68 ps, median 0.06 ps
   * - Worst clock transition of release 1.3's pins at SS
     - 54.5 ps
     - 67.0 ps
     - 54.5 ps
   * - Spares, clock buffers, hold buffers
     -
     - 1,031, none, 138
     - 1,068, 16, 18
   * - Leakage of the added cells at TT (Liberty, mean of states)
     -
     - 0.18 uW
     - 1.51 uW

The spare flops' own clocks are 10.6 ps ahead of to 27.3 ps behind their chain neighbours at SS, and
the worst of their clock pins has 63.8 ps of transition, within the 70 ps of the own check.

Sign-off
--------

``signoff run signoff/floralarch_fpu_1ghz_lp_spares.toml --record`` (2,765 s) gave SIGNOFF PASS with
29 checks passed and its figures recorded in runs/signoff.csv. Frozen against release 1.3's routed
DEF: 1,102 cells added (1,068 spares, 16 clock and 18 hold buffers), none moved, resized or removed,
335 nets routed. The equiv and rtl checks prove the netlist equal to release 1.3's synthesis and RTL,
with the spares taken as logic that drives nothing (rtl rests 4 of 24,963 compare points on random
cycles, the normalize and rounding parity registers, as in release 1.3).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.3 (run 017)
     - Run 019
   * - Setup at SS
     - +36.2 ps
     - +36.0 ps
   * - Hold at SS / FF, both modes
     - +24.0 / +8.7 ps
     - +21.7 / +7.6 ps
   * - Clock skew / port skew
     - 19.4 / 10.5 ps
     - 30.6 / 20.1 ps
   * - Power on the workload, clock power, leakage
     - 36.86, 2.50, 1.0796 mW
     - 37.01, 2.60, 1.0809 mW
   * - IR drop, DRC
     - 0.86%, 0
     - 0.86%, 0
   * - Placed cells, utilization
     - 57,434, 63.0%
     - 58,536, 64.0%

The larger clock and port skews are the spare flops' own clocks, which run 10.6 ps ahead of to 27.3 ps
behind their neighbours. Hold lost 2.3 ps at SS and 1.1 ps at FF, and the clock tree 0.10 mW for the
spare flops and their buffers. The earlier attempt at this sign-off stopped in its netlist readers,
because each new clock buffer had a net of its own name (Design review, finding 88).

Own checks
----------

``make own-checks-1ghz-lp-spares`` passed: scan shift through 8 chains of 8,164 flops (four more in
each than release 1.3's), four-state reset, the upset bench (50 cases), retire-in-rollback, SLVT
share, error-to-hold at SS, TT and FF with every group reached in one cycle, 0 dead cells with the
1,068 spares listed apart, every clock pin within 70 ps (worst 63.8 ps at a spare flop), 13
gate-level injections recovered, and the report that holds every cell of release 1.3 in its place
(and its selftest, which moves one cell by a site).
