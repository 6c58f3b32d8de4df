Releases
========

Every release of Floralarch-FPU keeps release 1.0's ports, pins and pin order. Releases 1.0 to 1.4
and 1.0.1 take the core's slot of release 1.0 (148.28 x 98.82 um), and release 1.5 a slot 10%
smaller. Each is signed off by a whole run of the sign-off command on its own configuration, with
the own checks beside it. The figures below name the run that gave them, and the runs table holds
every run.

Three faults were found after release. A one-cycle reset taken in checkstop lets ``issue_ready``
rise in X+1 and take a packet during the reset sequence, from the FPRs of before the reset
(releases 1.0 to 1.4, run 026). An INJECT of checker 10 never acts at the west write stage, the
second injection point that the interface specification gives it from release 1.1 (releases 1.1 to
1.4, run 026). An injection of checkers 4 to 8 inverts its check instead of forcing it, so on an
item with a real error of the same checker it raises nothing (every release, run 027). Release
1.0.1 mends the first and the third at 850 MHz, as two ECOs on release 1.0, and release 1.5's
layout of commit 880beda mends all three at 1 GHz. Releases 1.0 to 1.4 keep their layouts with these
faults and are superseded: at 850 MHz by release 1.0.1, at 1 GHz by release 1.5.

The 850 MHz releases are signed off and handed off with the checkpoint macros scaled to each corner
as the grade scales them (``constraints/scaled_macro``). Releases 1.0 and 1.1 were laid out with a
10% macro derate and keep those layouts; sign-off's extraction meets the scaled view (+7.2 and +1.7
ps of setup at SS), while their Liberty views, written on the router's extraction, give a minimum
period of 1,176.2 and 1,181.7 ps at SS against the 1,176 ps clock (run 026).

Release 1.0
-----------

.. image:: images/routed.png

The picture is the routed block of run 005. The eight checkpoint macros stand in two columns in
the south-west, the keep-out lies left of centre with its M1 to M4 empty, and the pins are on the
north, west and south edges.

.. image:: images/placed_units.png

The second picture colours the same layout by unit (``make unit-picture`` on the final DEF of run
005). Each gate of synthesis is drawn in the unit of the registers that it feeds, and the layout's
buffers are grey. The units lie west to east in the order of the data flow: checkpoint macros and
their ECC, update buffer, FPR copy, and the FMA pipeline over the east half. The FPR copy sits in a
column just east of the keep-out, between its writers in the west and the operand registers that
read it, as the specification's floorplan table gives it.

Release 1.0 is the layout of commit be347f8. Its figures come from the sign-off of that layout
(run 005) and from the error-injection and hand-off runs on it (run 006). ``make signoff`` from a
clean checkout of commit 83c3220 rebuilt every stage and gave SIGNOFF PASS (29 passed, record 18
of 18 equal to the committed record), and the own checks passed. ``signoff run --release`` passed
with the locked limits compared (30 passed, record 18 of 18), and ``.ci/run`` passed in a clean
clone with an empty HOME (run 007).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Clock
     - 850 MHz (1176 ps), setup at SS
     - setup slack +78.1 ps (func, SS)
     - 005
   * - Hold
     - at SS and FF
     - hold slack +9.1 ps (FF)
     - 005
   * - Uncertainty
     - setup 35 ps, hold 8 ps
     - in the SDC, held by sign-off's sdc check
     - 005
   * - Input delay
     - issue and completion 530 ps, load 470 ps, vector 590 ps
     - met, against the mean clock arrival
     - 005
   * - Output delay
     - result and status 530 ps, checkstop 470 ps
     - met
     - 005
   * - Electrical limits
     - 120 ps data and 70 ps clock transition, 60 fF, fanout 32 (specification, Budgets)
     - no pin over a limit
     - 005
   * - Error-to-hold path
     - one cycle, no exception
     - +141.7 ps at SS, +466.0 ps at TT, +646.5 ps at FF, 2,661 endpoints in 25 groups, no exception
       (own check)
     - 006
   * - Issue to result
     - at most 8 cycles
     - 8 (bench, every run)
     - 005
   * - Throughput
     - 1 operation per cycle at an 8-cycle trail
     - 1.0 (bench, ``+test=workload``)
     - 005
   * - Error to replay
     - at most 24 cycles
     - 23 (bench, ``+test=inject``); worst 23 over 330 injections at every checker (error-injection
       campaign)
     - 005, 006
   * - SLVT share
     - at most 32% of cells
     - 0% (89.9% RVT, 10.1% LVT of the 55,664 placed cells) (own check)
     - 005
   * - Static IR drop
     - at most 3% per rail, macros at 1.2 mW
     - 1.39%, fed at the M9 supply pins (estimate: typical-only macro views)
     - 005
   * - Power
     -
     - 46.4 mW on the bench's workload (estimate, as IR)
     - 005
   * - Outline
     - 3:2 at 54% starting utilization, at most 14,800 um2
     - 148.28 x 98.82 um, 14,653 um2 (sign-off), 54.0% with taps at the floorplan (floorplan script)
     - 005
   * - Size
     - about 50,000 placed cells
     - 55,664 placed cells and 42,523 after synthesis (sign-off's placed_cells and synth_cells);
       met, as layout adds only buffers and tie cells (electrical limits, hold, clock tree, ports)
       to the synthesized netlist (specification, Budgets, Size)
     - 005
   * - Update-buffer depth
     - 6 to 12
     - 12
     - 005
   * - DRC
     - no class of error beyond a stock block's
     - 0 violations; the deck ran on 36 of the die's 150 windows as sign-off draws them, and 39,550
       markers in 14 rules that stock blocks break too are not judged
     - 005
   * - LVS
     - clean
     - clean (metal and vias traced to the cells' pins; the kit has no LVS deck)
     - 005
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 99.8% lines and 99.7% branches (854 of 856, 311 of 312 with the upset bench); 28 of 30 and 20
       of 20 with the upset bench as an extra bench (26 of 30 and 20 of 20 from the top-level bench
       alone)
     - 005

Paths through the checkpoint macros, their power and the IR drop rest on the macros' typical-only
timing view and the stated 1.2 mW, so those figures are estimates.

Closed in release 1.0:

- Specification, interface specification, design review (findings 1 to 30) and integration
  notes, with the views table, the pin map, the keep-out box and the supply pins.
- Reference model in Python and Murphi models of the commit, retire, recovery and write-order
  protocol, both with the single-upset rules.
- Full-size RTL and the self-checking testbench. Every single upset in the write-order mask and
  its fields, in an entry's thread or tag, or in an entry met by a restore is recovered.
- Constraints for the functional and shift modes with electrical limits, the scan enable timed in
  shift, and the flow from synthesis to GDS with scan, clock tree, routing, an ECO stage, decap
  fill and the hand-off views.
- The own checks beside sign-off, the error-injection campaign at every checker, and the
  error-to-hold report at SS, TT and FF.

Release 1.1
-----------

.. image:: images/eco_cells.png

Release 1.1 carries check bits from each field's last check into its write, so that the single
upsets that release 1.0 committed with no flag are found (specification, Release 1.1). It adds a
write-back check (FIR bit 14) of the WB register against parity carried from NR and CK, SEC-DED
check bits of the commit register made in C1, voted commit control, a voted west load-or-vector
bit, and a write-stage check that rolls the transfer's thread back. The core's write-order duty for
readers becomes six cycles.

The RTL and testbench changes are the patches in eco/, which ``make eco-source`` applies to a copy
in build/, so rtl/, tb/ and design.json stay those of release 1.0. The layout is an ECO on the
routed database of release 1.0 (``make eco-final``). Every 1.0 cell keeps its place and size, and
the picture shows the cells that the ECO added.

Release 1.1 is the ECO layout of commit 15f31ff (run 009). The whole ``signoff run --record`` of the
ECO configuration gave SIGNOFF PASS (30 passed), ``signoff run --release`` passed with the locked
limits compared (31 passed, record 18 of 18), and the own checks passed. ``make signoff`` from a
clean checkout of commit f87e55c rebuilt both layouts, whose DEF files equal the signed-off ones,
and gave SIGNOFF PASS for release 1.0 (30 passed) and for the ECO (31 passed), each with record 18
of 18 and its own checks passed. ``.ci/run`` passed in a clean clone with an empty HOME. The
figures are from run 009, and the failing cases and the campaign are from run 008, whose RTL is
the same.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off of the ECO layout
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; release run passed (31 passed, record 18 of 18)
     - 009
   * - Clock
     - 850 MHz (1176 ps), setup at SS
     - setup slack +20.1 ps (func, SS)
     - 009
   * - Hold
     - at SS and FF
     - hold slack +4.7 ps (FF)
     - 009
   * - Electrical limits
     - 120 ps data and 70 ps clock transition, 60 fF, fanout 32
     - no pin over a limit
     - 009
   * - Error-to-hold path
     - one cycle, no exception
     - +121.9 ps at SS, +445.1 ps at TT, +623.7 ps at FF, 2,669 endpoints in 25 groups, no exception
       (own check)
     - 009
   * - Issue to result, throughput
     - at most 8 cycles, 1 per cycle
     - 8, 1.0 (bench)
     - 009
   * - Error to replay
     - at most 24 cycles
     - 24 (checker 14, E = t+8); 23 for the 1.0 checkers (bench and campaign)
     - 009, 008
   * - Die, pins, placement
     - unchanged from 1.0
     - 14,653 um2; sign-off's frozen check keeps ports, pins, pin order, outline and placement
     - 009
   * - ECO size
     - at most 7,000 cells added, 14,500 nets rerouted (specification, Release 1.1, Size of the
       change)
     - 6,229 cells added, 12,960 nets rerouted (sign-off's counts); no 1.0 cell moved or resized
     - 009
   * - Equivalence
     - the ECO netlist against the patched RTL's synthesis
     - proved by sign-off, and register by register by ``make eco-proof-layout``
     - 009
   * - Static IR drop, power
     - at most 3% per rail
     - 1.39% (9.72 mV on VDD), 47.7 mW on the bench's workload (estimates, typical-only macro views)
     - 009
   * - DRC, LVS
     - as for 1.0
     - 0 violations on 36 of 150 windows, 43,772 stock-rule markers not judged; LVS clean
     - 009
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.8% lines (910 of 912), 99.7% branches (325 of 326); 28 of 30 mutants with the upset bench
       (record run) and 26 of 30 by the top-level bench alone (release run), 20 of 20 control; the
       two datapath survivors change no output
     - 009
   * - SLVT share, scan
     - at most 32%
     - 0%; scan shift through 8 chains of 8,131 flops (own checks)
     - 009

We wrote the failing cases first. On the 1.0 RTL the campaign of release 1.1 fails at all 23 sites
that the change closes (257 of their 276 cases) and at no other (``make campaign-eco-on-1.0``). On
the patched RTL the campaign recovers 360 injections at checkers 0 to 10 and 14 and leaves 10
escapes in 1,632 upsets, all at the normalize-shift and rounding-increment sites that stay listed
(run 008). The gate-level injections on the netlist of run 009 all recover (``make
campaign-gates-eco``, 13 injections).

Closed in release 1.1 (runs 008 and 009):

- The escapes of release 1.0 at the WB register, the CK result register, the commit register, the
  west write stage and the west port register's load-or-vector bit, and the two checkstops of the
  west write stage (tag upset, and data upset met by a restore). The review of the change
  (findings 31 to 43) is in the design review.
- The ECO layout is signed off. Sign-off's equivalence proves the ECO netlist against the patched
  synthesis (the normalize and rounding parity trees are copied whole, run 009), and the nets that
  the router moves aside are counted in the bound of rerouted nets.
- The Python reference model (``Unit(release="1.1")``, 113 more tests) and the Murphi models
  (``make -C murphi model-1.1 variants-1.1``) describe release 1.1. The models find no error on
  1.1, and all 11 old and 9 new variants give counterexamples.
- The planned size is derived from the layout with its breakdown (specification, Budgets, Size),
  the integration notes name M9 as the joining layer, and the records quote sign-off's paths and
  figures.

Release 1.2
-----------

.. image:: images/1ghz_routed.png

Release 1.2 is release 1.1 at 1.0 GHz, with the same function, cycle counts, outline, pins, pin
order and corners, in a new layout from synthesis of release 1.1's sources (specification, Release
1.2: the 1 GHz grade). Its sources are a copy of rtl/ and tb/ with eco/'s patches (``make
grade-source``), and it has no RTL change of its own. Its constraints are in constraints/1ghz and
its settings in flow/settings_1ghz.tcl, and ``make grade-final`` builds it in its own folder. Run
010 is its starting point, and runs 011 and 012 are the layouts before the released one.

Release 1.2 is the layout of commit 054f88d (run 013). The whole ``signoff run --record`` of its
configuration gave SIGNOFF PASS (30 passed), ``signoff run --release`` passed with the locked
limits compared (31 passed, record 18 of 18), and the own checks passed. ``make signoff`` from a
clean checkout of commit 2e06254, beside the locked files, rebuilt all three layouts, whose final
DEF files equal the signed-off ones byte for byte. It gave SIGNOFF PASS for release 1.0 (30
passed), the ECO of release 1.1 (31) and the grade (31), each with its record compared and its own
checks passed, in 122 minutes and with no overriding recipe. ``.ci/run`` passed in a clean clone of
commit 3a78e2c with an empty HOME in 1,739 s, with a whole ``make signoff`` running beside it. It
was not timed alone at that commit.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; release run passed (31 passed, record 18 of 18)
     - 013
   * - Clock
     - 1.0 GHz (1,000 ps), setup at SS
     - setup slack +61.8 ps (func, SS), worst from the read data of ``u_ckpt.u_ram_t0_s0`` to
       ``u_ckpt.corrected_q[0]``; +65.2 ps from ``u_fma.nr_magnitude[14]`` to
       ``u_fma.ck_round_parity[0]``
     - 013
   * - Hold
     - at SS and FF in both modes
     - +25.9 ps (SS), +10.1 ps (FF), the same in shift
     - 013
   * - Port budgets
     - issue and completion 450 ps, load 400 ps, vector 500 ps, outputs 450 ps, checkstop 400 ps
     - met, against the mean clock arrival
     - 013
   * - Electrical limits
     - 120 ps data and 70 ps clock transition, 60 fF, fanout 32
     - sign-off's check passed, and the hand-off read-back finds no pin over a limit
     - 013
   * - Error-to-hold path
     - one cycle at 1.0 ns, no exception
     - +135.8 ps at SS, +368.1 ps at TT, +500.0 ps at FF, 2,669 endpoints in 30 groups (own check)
     - 013
   * - Issue to result, throughput, error to replay
     - 8 cycles, 1 per cycle, at most 24
     - 8, 1.0, 24 (bench at 1.0 ns)
     - 013
   * - SLVT share
     - at most 32% of cells
     - 6.1% (3,573 of 58,924), with 77.5% RVT and 16.4% LVT (own check)
     - 013
   * - Static IR drop
     - at most 3%, macros at 1.42 mW
     - 1.63% (11.4 mV) (estimate: typical-only macro view)
     - 013
   * - Power
     -
     - 54.81 mW on the workload at 1.0 ns, leakage 1.094 mW (release 1.1 at 850 MHz: 47.70 mW and
       1.047 mW, run 009)
     - 013
   * - Die, pins
     - release 1.0's outline, ports, pins and pin order
     - 14,653 um2; sign-off's frozen check holds them to release 1.0's routed DEF
     - 013
   * - Equivalence
     - the layout's netlist against the grade's RTL
     - proved by sign-off (equiv and rtl)
     - 013
   * - Utilization, cells
     -
     - 63.9% (release 1.1: 67.7%), 58,924 placed cells, 43,293 after synthesis
     - 013
   * - Hold buffers
     -
     - scan 1,508, functional 960, macros 402, ports 8 (``make grade-hold-classes``)
     - 013
   * - Dead cells
     - none of release 1.1's
     - 0 (release 1.1 carries 2,779 by the same check, release 1.0 none)
     - 013
   * - DRC, LVS
     - as for 1.0
     - 0 violations, 40,673 stock-rule markers not judged; LVS clean
     - 013
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.8% lines, 99.7% branches; 28 of 30 mutants with the upset bench and 26 of 30 by the
       top-level bench alone, 20 of 20 control; the two survivors are the datapath mutants of
       release 1.1 that change no output
     - 013
   * - Scan, campaign
     - every chain; injections on the netlist
     - 8 chains of 8,131 flops shift; 13 gate-level injections recovered (own checks)
     - 013

The grade met 1,000 ps at its first layout (run 011), where the 850 MHz layouts were 107 and 166 ps
short at that period (run 010). The checkpoint macros have a typical view only, and the grade times
them scaled to each corner as the kit's gates scale (specification, Release 1.2), so their read
counts 320.5 ps at SS. The review of the plan (findings 44 to 54) is in the design review.

Closed in release 1.2 (runs 010 to 013):

- The grade's plan and its review (findings 44 to 54), its constraints at 1,000 ps, the layout in
  release 1.0's outline and pins, sign-off, own checks and hand-off views in views/release_1_2/.
- The error-to-hold check names the FPR and UB entry clock gates, the UB age flops, the result clock
  gate and the configuration writes (30 groups), and the 1.0 and 1.1 layouts meet them too.
- The floorplan table places the FPR copy where every layout puts it, east of the keep-out, with
  the reason.
- The ECO's hand-off makes no longer redefine rules, and ``make signoff`` prints no overriding
  recipe.

Release 1.3
-----------

.. image:: images/1ghz_lp_routed.png

Release 1.3 is release 1.2 built for the power of the 850 MHz part. It keeps the function, cycle
counts, outline, pins, pin order, corners, constraints and limits, and must draw at most 47.7 mW on
the bench's workload (specification, Release 1.3: the low-power build). Its sources are release
1.1's with the patches of lp/. The RTL patch (``lp/rtl.patch``) puts a clock gate in front of each
checkpoint macro, enabled by the macro's chip enable. The testbench patch (``lp/tb.patch``) makes
the macro model's upset hook count the core's cycles, because the macro's own clock is gated.
``make lp-final`` builds it with flow/settings_1ghz_lp.tcl in its own folder, and ``make
GRADE=1ghz_lp TARGET`` or ``make lp-TARGET`` runs any grade target on it. Runs 014, 015 and 016 are
the layouts before the released one.

Release 1.3 is the layout of commit 7e256da (run 017). The whole ``signoff run --record`` of its
configuration gave SIGNOFF PASS (30 passed) with 36.86 mW on the workload against the goal of 47.7
mW. ``signoff run --release`` passed with the locked limits compared (SIGNOFF PASS, 31 passed,
record 18 of 18), and the own checks passed. ``make signoff`` from a clean checkout of commit
f345697, beside the locked files, rebuilt all four layouts, whose final DEF files for releases 1.0,
1.1, 1.2 and 1.3 equal byte for byte those built before. It gave SIGNOFF PASS for release 1.0 (30
passed), the ECO of release 1.1 (31), the grade (31) and the low-power build (31), each with its
record compared and its own checks passed, in 168 minutes with no overriding recipe. ``.ci/run``
passed in a clean clone of commit f345697 with an empty HOME, alone on an idle machine, in 1,029 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - 017
   * - Power
     - at most 47.7 mW on the workload at 1.0 ns
     - 36.86 mW (release 1.2: 54.81 mW, release 1.1 at 850 MHz: 47.70 mW); the macros' Liberty power
       22.64 to 4.93 mW
     - 017
   * - Leakage
     - at most release 1.2's 1.094 mW at TT (own check)
     - 1.080 mW, SLVT cells 31.9 uW of it
     - 017
   * - Clock
     - 1.0 GHz, setup at SS
     - +36.2 ps, worst from ``u_fma.nr_magnitude[147]`` to ``u_fma.ck_result[54]``
     - 017
   * - Hold
     - at SS and FF in both modes
     - +24.0 ps (SS), +8.7 ps (FF), the same in shift
     - 017
   * - Port budgets, electrical limits
     - as release 1.2
     - met; no pin over a limit in the read-back
     - 017
   * - Clock transition
     - 70 ps at SS on every clock pin, macros included (own check)
     - worst 58.3 ps (tree buffer), macro pins 31.2 to 32.7 ps
     - 017
   * - Macro clocks
     - gates in the tree, balanced with the registers
     - RVT ``ICGx4`` 4.1 um from each pin, sink of the tree, ``BUFx12f`` at the pin; macro pins 8.7
       to 12.1 ps after their launching registers and within 7.0 ps of their capturing ones (``make
       lp-macro-clock``)
     - 017
   * - Error-to-hold path
     - one cycle at 1.0 ns, gate enables named, no exception
     - +134.6 ps (SS), +388.9 (TT), +524.8 (FF), 2,677 endpoints in 38 groups; gate enables +164.2
       ps or more at SS
     - 017
   * - IR drop
     - at most 3%
     - 0.86% (6.0 mV) (estimate: typical-only macro view)
     - 017
   * - Die, pins
     - release 1.0's outline, ports, pins and pin order
     - 14,653 um2; frozen against release 1.0's routed DEF, and the abstract equal to release 1.0's
     - 017
   * - Equivalence
     - the layout's netlist against the build's RTL
     - proved by sign-off (equiv and rtl)
     - 017
   * - Bench goals
     - 1.0, 8, at most 24
     - 1, 8, 24
     - 017
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.8% lines, 99.7% branches; 28 of 30 with the upset bench (26 of 30 alone), 20 of 20 control
     - 017
   * - SLVT share
     - at most 32%
     - 4.2% (2,406 of 57,434) (release 1.2: 6.1%)
     - 017
   * - Hold buffers
     -
     - 1,780: scan 864, functional 621, macros 289, ports 6; 1,292 from the tree stage, 488 from
       global routing, none from the ECO (release 1.2: 2,878, of them 558 from its ECO)
     - 017
   * - Utilization, cells
     -
     - 63.0%, 57,434 placed cells, 43,179 after synthesis
     - 017
   * - First routes
     - congestion mended at its cause
     - 4,701 tracks, tightest 92% (run 016: 5,521, 96% in the ECC channel)
     - 017
   * - Dead cells, scan, campaign
     - none; every chain; injections
     - 0; 8 chains of 8,131 flops; 13 gate-level injections recovered
     - 017

The plan's review (findings 55 to 70) and the study of the first routes (findings 71 and 72) are in
the design review.

Closed in release 1.3 (runs 014 to 017):

- The low-power build's plan and its review, the macro clock gates in the tree, the power recovery,
  sign-off at 36.86 mW, own checks and hand-off views in views/release_1_3/.
- The 70 ps clock transition has an own check that fails on any clock pin over it, macros included
  (seen to fail on a planted netlist), and releases 1.0 to 1.3 pass it.
- The ECO's hold round of the low-power build repairs only ends that miss (on release 1.2's routed
  database with its settings, 2 cells instead of 560).
- The error-to-hold check names the macros' address pins in every release, and the macro gate
  enables in the low-power build.

Release 1.4
-----------

.. image:: images/1ghz_lp_metal_eco_spares_used.png

Release 1.4 gives the low-power build a spare-cell base and makes a first change on it in metal and
vias only (specification, Release 1.4: spare cells and a metal-only ECO). The base (configuration
``floralarch_fpu_1ghz_lp_spares``, ``make spares-final``) is release 1.3's routed database before
fill with 1,068 LVT spares in 69 groups on free sites, every cell of release 1.3 in its place, and
its function and sources are release 1.3's. The ECO (configuration ``floralarch_fpu_1ghz_lp_metal_eco``,
``make metal-eco-final``) connects 35 of the spares so that a retire dropped under a masked checker
10 frees the entry of a transfer that failed its write stage. Its sources are release 1.3's with the
patches of metal_eco/. The picture shows the 35 spares that the ECO uses (``make metal-eco-picture``).

Both layouts are the work of commit 6531692. A clean clone of commit 826b96b, beside the locked
files, rebuilt release 1.3, the base and the ECO with final DEF files equal byte for byte (and a clone
of 6531692 the hand-off views too), and ``make signoff-1ghz-lp-spares signoff-1ghz-lp-metal-eco``
there gave SIGNOFF PASS for both (30 and 31 passed, their records compared) with their own checks
passed, in 62 minutes. The base's whole
``signoff run --record`` gave SIGNOFF PASS (29 passed, run 019), and the ECO's SIGNOFF PASS (30
passed, run 020). ``signoff run --release`` of the ECO passed with the locked limits compared (SIGNOFF PASS, 31 passed,
record 18 of 18). The own checks of both passed.
Run 018 is the first base, which its sign-off and the plan's review replaced.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base (run 019)
     - ECO (run 020)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at SS
     - 1.0 GHz
     - +36.0 ps (release 1.3: +36.2 ps)
     - +34.5 ps
   * - Hold at SS and FF
     - met in both modes
     - +21.7 ps, +7.6 ps (release 1.3: +24.0, +8.7 ps)
     - +21.7 ps, +7.6 ps
   * - Power, leakage
     - at most 47.7 mW; leakage at most 1.094 mW (own check)
     - 37.01 mW, 1.0809 mW (release 1.3: 36.86, 1.0796 mW)
     - 37.01 mW, 1.0809 mW
   * - Clock transition
     - 70 ps at SS (own check)
     - 63.8 ps (a spare flop); release 1.3's pins unchanged at 54.5 ps
     - 63.8 ps
   * - Error-to-hold path
     - one cycle, no exception (own check)
     - every group reached in one cycle
     - +133.0 ps (SS), +388.1 (TT), +524.2 (FF), 2,690 endpoints in 40 groups, the commit write flop
       and the commit selects named
   * - IR drop, DRC
     - at most 3%; 0
     - 0.86%; 0
     - 0.86%; 0
   * - Frozen
     - base: release 1.3's cells in place; ECO: base layers, fill included
     - 1,102 cells added, none moved, resized or removed
     - none added, removed, moved or resized; 86 nets rerouted; masks M2 to M7 and V1 to V6
   * - Equivalence
     - the layout's netlist against its RTL
     - proved against release 1.3's (sign-off)
     - proved against the patched synthesis and RTL (sign-off), and by the checker before and after
       layout
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.8%, 99.7%, 28 of 30, 20 of 20
     - 99.8%, 99.7%, 28 of 30, 20 of 20
   * - Spares
     -
     - 1,068 in 69 groups, 1.86% of the placed cells, within 9.8 um of 95% of the control registers
     - 35 used, at most 13.0 um from their pins; 1,033 left
   * - Scan, dead cells, campaign
     - every chain; none; injections
     - 8 chains of 8,164 flops; 0 with the spares apart; 13 gate-level injections
     - the same, and the masked checker-10 case recovered on the routed netlist

The plan's review (findings 73 to 86) and the findings of the base's sign-off runs (87 and 88) are in
the design review.

Closed in release 1.4 (runs 018 to 020):

- With checker 10 masked, the entry of a transfer that failed its write stage is freed by its
  dropped retire, so filling the buffer to the core's count no longer stops the unit with bit 12.
  The bench's ``masked_write`` test, the campaign's masked case and the protocol models show the
  stop on release 1.3 and none on release 1.4.
- The Murphi models follow the dropped retire (protocol check, Release 1.4).
- A spare-cell base that keeps release 1.3's placement and clock, and a scripted metal-only stage
  with its mask comparison.
- The README is short, with each release's detail here, and ``make signoff`` runs its releases in
  three streams side by side.
- ``.ci/run`` with release 1.4's sources, bench, mutants, coverage and unit checks passed in a clean
  clone of commit 3176656 with an empty HOME, alone on the machine, in 1,174 s.

Release 1.5
-----------

.. image:: images/1ghz_compact_placed_units.png

Release 1.5 is release 1.4's function laid out anew for a slot about 10% smaller (specification,
Release 1.5: the compact build), configuration ``floralarch_fpu_1ghz_compact`` (``make
compact-final``), with the grade's limits, at most 13,200 um2 of die and at most 37.0 mW on the
workload. Its sources are release 1.3's with the patches of metal_eco/ and compact/'s patches of the
RTL, which mend the reset in checkstop, checker 10's injection at the west write stage and the
injection of checkers 4 to 8; its bench patches mend the campaign and add the tests of those mends. The picture colours the final layout by unit (``make compact-unit-picture``):
the units keep release 1.3's order west to east, the macros stand either side of the wider ECC
channel, and the spare groups and the scan-enable tree are grey.

Release 1.5 is the layout of commit 880beda (run 027), made anew from synthesis with the injection
mend and a clock-tree skew limit of 45 ps, at which its clock draws 0.38 mW less than at the grade's
30 ps. Its second layout, of commit d0f7fa7 (run 026), had the reset and checker-10 mends, and its
first, of commit 035a466 (run 023), none. Runs 021 and 022 decided its floorplan and its repair
buffering. The whole ``signoff run --record`` of the layout of 880beda gave SIGNOFF PASS (29 passed),
and its own checks passed. ``signoff run --release`` passed with the locked limits compared
(SIGNOFF PASS, 30 passed, record 18 of 18).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Layout of 880beda (run 027)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed (``--record``), and 30 in the release run, record 18 of 18
   * - Outline
     - 3:2, at most 13,200 um2
     - 140.508 x 93.69 um, 13,164 um2, 1.4997; the floorplan check with its outline selftest
   * - Setup at SS
     - 1.0 GHz
     - +19.1 ps
   * - Hold at SS and FF
     - met in both modes
     - +19.7 ps, +9.2 ps
   * - Power, leakage
     - at most 37.0 mW; leakage at most 1.094 mW (own check)
     - 36.73 mW, 1.072 mW
   * - IR drop, DRC
     - at most 3%; 0
     - 0.92%; 0
   * - Error-to-hold path
     - one cycle, no exception (own check)
     - +122.6 ps (SS), +378.1 (TT), +520.7 (FF), 2,690 endpoints
   * - Clock transition
     - 70 ps at SS (own check)
     - 56.2 ps
   * - SLVT share
     - at most 32% (own check)
     - 3.7%
   * - Spares
     - designed in, over the control registers
     - 1,345 in 87 groups, 40 flops on the clock tree and the chains; 2,011 of 2,021 control
       registers within 8 um of a group, the other 10 within 9.8 um
   * - Repair buffering
     - cut at its cause
     - the scan enable's tree planned and the tie cells split before placement (run 022, on the
       first layout)
   * - Scan, dead cells, campaign
     - every chain; none; injections
     - 8 chains of 8,172 flops; 0 with the spares apart; 13 gate-level injections and the masked
       checker-10 case recovered on the routed netlist
   * - Repairs
     - the faults of runs 026 and 027 mended
     - the bench's ``reset_in_checkstop`` and ``inject_west`` pass, and fail on release 1.4's RTL;
       ``inject_on_error`` passes, and fails on the RTL without the injection mend
   * - Hand-off
     - views read back
     - LEF and Liberty at SS, TT and FF in ``views/release_1_5``, read back; the abstract's pins on
       release 1.0's edges and layers, in its order

The plan's review (findings 89 to 98) and the findings of the first layouts (99 and 100) are in the
design review.

Closed in release 1.5 (runs 021 to 026):

- A layout in a slot 10% smaller, under release 1.4's power.
- A one-cycle reset in checkstop no longer opens the issue port during the reset sequence, and an
  INJECT of checker 10 acts at the west write stage, raising the checker alone (run 026).
- An injection of checkers 4 to 8 forces its checker, also on an item with a real error of the same
  checker, which then recovers, or counts in MASKED when masked (run 027).
- Spares designed in from placement, the ECC channel included, with the spare flops as ordinary
  sinks of the tree and links of the chains, so that no clock branch of their own is added.
- The campaign's ``port.write_restore`` site injects on the operation that it names, and its former
  failures are kept as a case that expects checkstop (campaign, Release 1.5).
- ``make signoff`` of releases 1.0 to 1.4 from a clean checkout (run 024): every configuration passed.
- ``.ci/run``, with release 1.5's flow through global placement in place of the flows of releases 1.2
  and 1.3, passed in a clean clone of commit bd1d979 with an empty HOME, alone on the machine, in
  1,115 s. With release 1.0.1's sources and the repairs' tests added, it passed in a clean clone of
  commit d8cd3f4 with an empty HOME in 673 s (run 025).

Release 1.0.1
-------------

.. image:: images/reset_eco_inject_cells.png

Release 1.0.1 is release 1.0 with two mends. ``issue_ready``'s checkstop term is gated with the
registered reset, so every ready stays low through the reset sequence however short the reset, and
an injection of checkers 4 to 8 forces its checker instead of inverting it. Both are ECOs by release
1.1's rules, with release 1.0's RTL and bench and the patches of reset_eco/, configuration
``floralarch_fpu_reset_eco`` on release 1.0's locked limits. The reset edit (run 026, ``make
reset-eco-base-final``) is 5 cells and 9 repair buffers on release 1.0's routed database. The
injection edit (run 027, ``make reset-eco-final``) is made on the reset edit's routed database: nine
gates, one on each injected checker's XOR, written by ``flow/eco_force_checkers.py``, and the parity
tree of ``u_fma.ck_norm_parity[0]`` copied whole from the patched synthesis (140 cells), without
which sign-off's equivalence check leaves that register undecided. Its constraints scale the
checkpoint macros to each corner as the grade does (``constraints/scaled_macro``). The picture marks
the 152 cells that the injection edit added over the reset edit's layout (``make
reset-eco-picture``); the reset edit's 14 are in run 026.

Release 1.0.1 is the layout of commit e7a8094 (run 027); its first layout, with the reset edit alone,
is that of commit cc9f336 (run 026). Its whole ``signoff run --record`` gave SIGNOFF PASS (30 passed,
frozen against the reset edit's layout and goals included), and its own checks passed. ``signoff run
--release`` passed with the locked limits compared (SIGNOFF PASS, 31 passed, record 18 of 18).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 027
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed (``--record``), and 31 in the release run, record 18 of 18
   * - Setup at SS
     - 850 MHz, macros scaled
     - +13.0 ps (router's extraction +5.3 ps)
   * - Hold at SS and FF
     - met in both modes
     - +25.8 ps, +9.2 ps
   * - Power, IR drop, DRC
     - as release 1.0
     - 46.45 mW, leakage 1.045 mW; 1.39%; 0
   * - The change
     - cells only added, every cell of the layout before in place
     - 149 cells of the injection edit and 3 repair buffers, 324 nets rerouted; the reset edit's
       58,018 cells neither moved nor resized (sign-off's frozen check), and those 14 cells added
       to release 1.0's 58,004
   * - Own checks
     - as release 1.1's
     - scan through 8 chains, SLVT 0%, error to hold met at three corners, worst clock pin 56.1 ps,
       four-state reset, 50 planted upsets, retire-in-rollback proof, routed netlist proved equal,
       views read back
   * - Repairs
     - the faults of runs 026 and 027 mended
     - the bench's ``reset_in_checkstop`` passes and fails on release 1.0's RTL; ``inject_on_error``
       passes and fails on the RTL without the injection mend
   * - Hand-off
     - views read back
     - LEF and Liberty at SS, TT and FF in ``views/release_1_0_1``; the LEF equals release 1.0's in
       outline, pins and pin order (sign-off's frozen check)

Open items
----------

- Release 1.0 escapes that release 1.1 keeps. A normalize shift amount that loses no ones, or a
  rounding increment, leaves both parities equal (10 of 24 cases in run 006).
- Found in the review of 1.1 and not fixed: the commit register's matched-entry record, the answer
  path of non-arithmetic packets and the datapath's side fields have no check (findings 33, 36 and
  38).
- Found on the 1.1 model: an upset of the CK answer register of CKRD, FPRRD and the configuration
  packets is returned or written with good parity (specification, Release 1.1, What stays open). No
  campaign case covers it. Its fix needs about 56 XOR2 and 8 flops, out of reach of the spares around
  the register (specification, Release 1.4, The CK answer register).
- With checker 10 masked, a failed transfer's FPR returns to its older value at the next recovery,
  where releases 1.1 to 1.3 stopped with bit 11. A restore before the failed transfer's retire, and a
  second failed transfer retired after the first drop, still stop the unit; both need a second fault.
  A retire with an upset tag under a masked checker 1 still leaks its entry (specification, Release
  1.4, The change).
- In release 1.4 the spare groups do not reach the ECC channel: 153 control registers there are 8 to
  18.7 um from a group, against the plan's 8 um. The base's clock and port skews rose from 19.4 and
  10.5 ps to 30.6 and 20.1 ps with the spare flops' own clocks, and its hold from +8.7 to +7.6 ps at
  FF. Release 1.5 designs its spares in and leaves 10 control registers 8.0 to 9.8 um from a group
  (run 027), since the last placement moves registers from where the plan saw them.
- With release 1.4's bench the full campaign fails at one site, ``port.write_restore``, in 4 of 12
  cases, and in 8 of 48 on release 1.3's own bench: the one-shot injection acts on the other thread's
  FMADD while the rollback is armed. Those benches are locked and keep it; release 1.5's bench patch
  closes it (campaign, Release 1.5).
- ``make signoff`` of the eight configurations at commit 6999d13 (run 028) gave SIGNOFF PASS for all
  eight, and ends OPEN on release 1.1's hand-off read-back, listed in ``signoff/pending``, where the
  functional SDC with the scaled macro view has -5.7 ps on the router's extraction. Release 1.0's
  read-back, which its own checks do not hold, failed by 0.2 ps (run 025). An ECO of release 1.1
  laid out again with the scaled view and every 1.0 cell frozen ended at -3.1 ps (run 026, not kept):
  closing it needs release 1.0's cells on the path sized. Three whole sign-off runs at once take the
  machine's 47 GB, so ``make signoff`` runs at most two.
- The ECO keeps every 1.0 cell, so 2,779 cells of 1.0 drive nothing in release 1.1 (``make
  check-dead-outputs`` on its netlist). 2,585 of their outputs lie in the fan-out of the flags.
  The grade has none.
- The Murphi models leave out a second upset of a C2 word, the CORRECTED count and upsets of the WB
  thread and of the write stage's VR and tag (protocol check, Release 1.1), and a change of
  CHECK_MASK during a run (protocol check, Release 1.4).
- Two datapath mutants survive, one in the residue prediction and one in the aligner. They change
  no output (shown by a SAT miter), so no test can catch them.
- Paths through the macros, their power and the IR drop rest on the typical-only fakeram view and
  are estimates. Every release is now timed with that view scaled to its corners. The layouts of
  releases 1.0 and 1.1 were made with a 10% derate, and on the router's extraction their macro read
  path misses the scaled view by 0.2 and 5.7 ps at SS, which their Liberty views carry as minimum
  periods of 1,176.2 and 1,181.7 ps; sign-off's extraction meets it (run 026). The DRC deck ran on 36
  of the die's 150 windows.
- Sign-off's electrical check holds clock pins to the 120 ps data limit only. The own clock
  transition check now fails on any clock pin over 70 ps, but run 012's layout, with its 75.8 ps
  macro clock pin, was not rebuilt to show it.
- Sign-off's rtl check rests 3 of the low-power build's 24,931 compare points (the normalize and
  rounding parity registers of CK) on 20,000 random cycles instead of a proof, as it does for 4
  points of release 1.0 and 4 of release 1.4's 24,965. Its equiv check proves the final netlist equal
  to synthesis.
- In release 1.3 the macro model's upset hook counts cycles from the benches' clock period, and
  lands its flips after the macro's edge only in runs without cell delays. The pin strips beside the
  macro columns hold no cells in this flow (finding 72). The comment in ``ckpt_array`` that the hold
  stays out of the address cone is wrong (finding 69), and stays in release 1.0's source.
- The grade's first routes overflow 4,554 tracks, which the router's passes clear. Its tightest
  area is the ECC channel at 96%, and neither a wider stack gap nor a wider channel was kept (run
  011).
- Global routing of release 1.0 ends with no overflow, but in the router's log its first routes
  overflow 5,479 tracks and take five extra rounds, and the tightest area is at thread 1's macro pin
  edge (94%). After the ECO of release 1.1 the first routes overflow 8,331 tracks, and 17 remain
  at the end of a whole re-route in a trial (the ECO's incremental routes end with none).
- The block has 55,664 placed cells against the requirements' 50,000 or so, because layout buffers
  to the electrical limits and for hold. No function was added or cut to reach a count.
- Release 1.5 keeps 36.78 mW against its 37.0 mW, 0.6% of room. The clock tree's power moved by
  0.3 mW between placements of the same netlist (run 023).
- Release 1.5's repair buffering keeps its timing class (6,313 cells at global placement) and the
  fanout of the issue register's format bit and of some 25 select lines (2,501 cells), which are
  paths of the cycle (run 022). Synthesis reads none of ``constraints/electrical.sdc`` and so times
  a looser clock than layout; a build whose synthesis read it placed more repair cells (run 022).
- The macros of releases 1.0 to 1.4 step by 12.28 um, so the pins of the upper three in each column
  stand off the M4 tracks (finding 90). Their signed-off layouts route clean and are kept; release
  1.5 steps them by 12.288 um.
- Release 1.5's first routes overflow 5,945 tracks (its second layout 8,048, its first 5,217, release
  1.3 4,701), which the router's passes clear. The ECC channel's horizontal demand is set by the
  checkpoint array's arrangement (finding 89).
- In release 1.5's layout 10 of 2,021 control registers stand 8.0 to 9.8 um from a spare group,
  past the plan's 8 um: the plan is drawn on a trial placement, and the final one moves registers.
- Found in the review of the repairs and not mended (run 026): in release 1.5 an armed one-shot
  injection of checker 2 or 3 is not cleared when the first copy of the load-or-vector bit is upset
  in that cycle, since the injection's act follows that copy while the check follows the vote. It
  needs a second event in the same cycle.
- Releases 1.0 to 1.4 invert checkers 4 to 8 under injection, so an injection that meets a real
  error of the same checker raises nothing; releases 1.0.1 and 1.5 force them (run 027).
- Release 1.0.1's injection edit copies a parity tree whole (140 cells) for sign-off's
  equivalence check, and the old tree's cells stay in place, since the edit only adds cells.
- Release 1.5 takes a clock-tree skew limit of 45 ps where the grade takes 30 ps; sign-off's skew
  came out at 19.6 ps (run 027). Its power stays within 0.28 mW of the limit.
- The Python model (``model/unit.py``) injects checker 10 only at the retire. The top-level bench's
  model names the retire's thread in the record when a sticky injection of checker 10 reaches a retire
  and a transfer in one cycle, where the specification names the transfer's (the campaign's model was
  mended, run 026); no run of either bench reaches that case.
- The interface specification does not state the cycle in which ``checkstop`` and the status outputs
  fall after a reset, and the tests do not check it.
- CI runs no flow of releases 1.2 to 1.4, whose layouts are frozen; ``make signoff`` rebuilds
  them.
