# Floralarch-FPU

Floralarch-FPU is the checkpointed binary floating-point unit of an SMT-2 mainframe core. One
fused multiply-add pipeline executes binary64 and binary32 multiply-add, add, multiply and
compare for both threads at one operation per cycle, with an eight-cycle latency. Every
result is checked (port parity, mod-15 residues, predicted parity, control parity), waits
in an update buffer until the core retires it, and is then committed to a checkpoint of both
threads' vector registers in eight ECC-protected `fakeram_32x46` macros. On an error the unit
restores its FPR copy from the checkpoint and replays the failing operation alone. The block
is hardened flat on ASAP7 at 850 MHz, as release 1.2 at 1 GHz, and as release 1.3 at 1 GHz within
the 850 MHz part's power.

![Routed layout](doc/images/routed.png)

The picture is the routed block of run 005: the eight checkpoint macros in two columns in the
south-west, the keep-out left of centre (its M1 to M4 are empty), pins on the north, west and
south edges.

![Placed cells by unit](doc/images/placed_units.png)

The second picture colours the same layout by unit (`make unit-picture` on the final DEF of run
005, each gate of synthesis in the unit of the registers it feeds, layout's buffers grey). The
units lie west to east in the order of the data flow: checkpoint macros and their ECC, update
buffer, FPR copy, and the FMA pipeline over the east half. The FPR copy sits in a column just east
of the keep-out, between its writers in the west and the operand registers that read it, as the
specification's floorplan table now gives it.

## Status

**Release 1.3, the low-power build of the 1 GHz grade, is signed off** on the layout of commit
7e256da (run 017). The whole `signoff run --record` of its configuration gave SIGNOFF PASS (30
passed) with 36.86 mW on the workload against the goal of 47.7 mW, `signoff run --release` of it
passed with the locked limits compared (SIGNOFF PASS, 31 passed, record 18 of 18), and its own
checks passed. `make signoff` from a clean checkout of commit f345697, beside the locked files,
rebuilt all four layouts (the final DEF files of releases 1.0, 1.1, 1.2 and 1.3 equal byte for
byte to those built before) and gave SIGNOFF PASS for release 1.0 (30 passed), the ECO of
release 1.1 (31), the grade (31) and the low-power build (31), each with its record compared and
its own checks passed, in 168 minutes with no overriding recipe. `.ci/run` passed in a clean
clone of commit f345697 with an empty HOME, alone on an idle machine, in 1,029 s. Its figures are
in the Release 1.3 section below.

**Release 1.2, the 1 GHz grade, is signed off** on the layout of commit 054f88d (run 013). The
whole `signoff run --record` of its configuration gave SIGNOFF PASS (30 passed), `signoff run
--release` of it passed with the locked limits compared (SIGNOFF PASS, 31 passed, record 18 of
18), and the own checks passed on it. `make signoff` from a clean checkout of commit 2e06254,
beside the locked files, rebuilt all three layouts (the final DEF files of releases 1.0, 1.1 and
1.2 equal byte for byte to the signed-off ones) and gave SIGNOFF PASS for release 1.0 (30
passed), the ECO of release 1.1 (31 passed) and the grade (31 passed), each with its record
compared and its own checks passed, in 122 minutes and with no overriding recipe. `.ci/run`
passed in a clean clone of commit 3a78e2c with an empty HOME in 1,739 s, with a whole `make
signoff` running beside it; it was not timed alone at that commit. Its figures are in the
Release 1.2 section below.

**Release 1.1 is signed off** on the ECO layout of commit 15f31ff (run 009). The whole
`signoff run --record` of the ECO configuration gave SIGNOFF PASS (30 passed), `signoff run
--release` of it passed with the locked limits compared (SIGNOFF PASS, 31 passed, record 18 of
18), and the own checks passed on it. `make signoff` from a clean checkout of commit f87e55c
rebuilt both layouts (their DEF files equal to the signed-off ones) and gave SIGNOFF PASS for
release 1.0 (30 passed) and for the ECO (31 passed, record 18 of 18 for each) with both sets of
own checks passed, and `.ci/run` passed in a clean clone with an empty HOME. Its figures are in
the Release 1.1 section below.

**Release 1.0** is the layout of commit be347f8, and its figures follow. `make signoff` from a
clean checkout of commit 83c3220 rebuilt every stage and gave SIGNOFF PASS (29 passed, record
18 of 18 equal to runs/signoff.csv) with the own checks passed. `signoff run --release` passed
with the locked limits compared (30 passed, record 18 of 18), and `.ci/run` passed in a clean
clone with an empty HOME (run 007). The figures come from that layout's sign-off (run 005) and
from the error-injection and hand-off runs on it (run 006).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1176 ps), setup at SS | setup slack +78.1 ps (func, SS) | 005 |
| Hold | at SS and FF | hold slack +9.1 ps (FF) | 005 |
| Uncertainty | setup 35 ps, hold 8 ps | in the SDC, held by sign-off's sdc check | 005 |
| Input delay | issue and completion 530 ps, load 470 ps, vector 590 ps | met, against the mean clock arrival | 005 |
| Output delay | result and status 530 ps, checkstop 470 ps | met | 005 |
| Electrical limits | 120 ps data and 70 ps clock transition, 60 fF, fanout 32 (specification, Budgets) | no pin over a limit | 005 |
| Error-to-hold path | one cycle, no exception | +141.7 ps at SS, +466.0 ps at TT, +646.5 ps at FF, 2,661 endpoints in 25 groups, no exception (own check) | 006 |
| Issue to result | at most 8 cycles | 8 (bench, every run) | 005 |
| Throughput | 1 operation per cycle at an 8-cycle trail | 1.0 (bench, `+test=workload`) | 005 |
| Error to replay | at most 24 cycles | 23 (bench, `+test=inject`); worst 23 over 330 injections at every checker (error-injection campaign) | 005, 006 |
| SLVT share | at most 32% of cells | 0% (89.9% RVT, 10.1% LVT of the 55,664 placed cells) (own check) | 005 |
| Static IR drop | at most 3% per rail, macros at 1.2 mW | 1.39%, fed at the M9 supply pins (estimate: typical-only macro views) | 005 |
| Power | | 46.4 mW on the bench's workload (estimate, as IR) | 005 |
| Outline | 3:2 at 54% starting utilization, at most 14,800 um2 | 148.28 x 98.82 um, 14,653 um2 (sign-off), 54.0% with taps at the floorplan (floorplan script) | 005 |
| Size | about 50,000 placed cells | 55,664 placed cells and 42,523 after synthesis (sign-off's placed_cells and synth_cells); met, as layout adds only buffers and tie cells (electrical limits, hold, clock tree, ports) to the synthesized netlist (specification, Budgets, Size) | 005 |
| Update-buffer depth | 6 to 12 | 12 | 005 |
| DRC | no class of error beyond a stock block's | 0 violations; the deck ran on 36 of the die's 150 windows as sign-off draws them, and 39,550 markers in 14 rules that stock blocks break too are not judged | 005 |
| LVS | clean | clean (metal and vias traced to the cells' pins; the kit has no LVS deck) | 005 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines and 99.7% branches (854 of 856, 311 of 312 with the upset bench); 28 of 30 and 20 of 20 with the upset bench as an extra bench (26 of 30 and 20 of 20 from the top-level bench alone) | 005 |

Paths through the checkpoint macros, their power and the IR drop rest on the macros' typical-
only timing view and the stated 1.2 mW, so those figures are estimates. Run 005 is recorded in
[run 005, closure](runs/005_closure.rst) and run 006 in
[run 006, error injection](runs/006_error_injection.rst), and the release in
[run 007, release 1.0](runs/007_release_1_0.rst).

## Release 1.1

![Cells added by the ECO](doc/images/eco_cells.png)

Release 1.1 carries check bits from each field's last check into its write, so that the single
upsets that release 1.0 committed with no flag are found (specification, Release 1.1): a
write-back check (FIR bit 14) of the WB register against parity carried from NR and CK,
SEC-DED check bits of the commit register made in C1, voted commit control, a voted west
load-or-vector bit, and a write-stage check that rolls the transfer's thread back. The core's
write-order duty for readers becomes six cycles. The RTL and testbench changes are the patches
in eco/, applied to a copy in build/ by `make eco-source`; rtl/, tb/ and design.json stay those
of release 1.0. The layout is an ECO on the routed database of release 1.0 (`make eco-final`):
every 1.0 cell keeps its place and size, and the picture shows the cells that it added. The
figures are from run 009 ([run 009](runs/009_release_1_1_signoff.rst)) on the layout of commit
15f31ff, and the failing cases and the campaign from run 008
([run 008](runs/008_release_1_1_eco.rst)), whose RTL is the same.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO layout | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release run passed (31 passed, record 18 of 18) | 009 |
| Clock | 850 MHz (1176 ps), setup at SS | setup slack +20.1 ps (func, SS) | 009 |
| Hold | at SS and FF | hold slack +4.7 ps (FF) | 009 |
| Electrical limits | 120 ps data and 70 ps clock transition, 60 fF, fanout 32 | no pin over a limit | 009 |
| Error-to-hold path | one cycle, no exception | +121.9 ps at SS, +445.1 ps at TT, +623.7 ps at FF, 2,669 endpoints in 25 groups, no exception (own check) | 009 |
| Issue to result, throughput | at most 8 cycles, 1 per cycle | 8, 1.0 (bench) | 009 |
| Error to replay | at most 24 cycles | 24 (checker 14, E = t+8); 23 for the 1.0 checkers (bench and campaign) | 009, 008 |
| Die, pins, placement | unchanged from 1.0 | 14,653 um2; sign-off's frozen check keeps ports, pins, pin order, outline and placement | 009 |
| ECO size | at most 7,000 cells added, 14,500 nets rerouted (specification, Release 1.1, Size of the change) | 6,229 cells added, 12,960 nets rerouted (sign-off's counts); no 1.0 cell moved or resized | 009 |
| Equivalence | the ECO netlist against the patched RTL's synthesis | proved by sign-off, and register by register by `make eco-proof-layout` | 009 |
| Static IR drop, power | at most 3% per rail | 1.39% (9.72 mV on VDD), 47.7 mW on the bench's workload (estimates, typical-only macro views) | 009 |
| DRC, LVS | as for 1.0 | 0 violations on 36 of 150 windows, 43,772 stock-rule markers not judged; LVS clean | 009 |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines (910 of 912), 99.7% branches (325 of 326); 28 of 30 mutants with the upset bench (record run) and 26 of 30 by the top-level bench alone (release run), 20 of 20 control; the two datapath survivors change no output | 009 |
| SLVT share, scan | at most 32% | 0%; scan shift through 8 chains of 8,131 flops (own checks) | 009 |

Failing cases first: on the 1.0 RTL the campaign of release 1.1 fails at all 23 sites that the
change closes (257 of their 276 cases) and at no other (`make campaign-eco-on-1.0`). On the
patched RTL the campaign recovers 360 injections at checkers 0 to 10 and 14 and leaves 10
escapes in 1,632 upsets, all at the normalize-shift and rounding-increment sites that stay
listed (run 008). The gate-level injections on the netlist of run 009 all recover (`make
campaign-gates-eco`, 13 injections).

## Release 1.2

![Routed layout of the 1 GHz grade](doc/images/1ghz_routed.png)

Release 1.2 is release 1.1 at 1.0 GHz: the same function and cycle counts, outline, pins, pin
order and corners, in a new layout from synthesis of release 1.1's sources (specification,
Release 1.2: the 1 GHz grade). Its sources are a copy of rtl/ and tb/ with eco/'s patches (`make
grade-source`), and it has no RTL change of its own. Its constraints are in constraints/1ghz,
its settings in flow/settings_1ghz.tcl, and `make grade-final` builds it in its own folder. The
figures are from run 013 ([run 013](runs/013_1ghz_final.rst)) on the layout of commit 054f88d.
The starting point and the earlier layouts are runs [010](runs/010_1ghz_starting_point.rst),
[011](runs/011_1ghz_first_layout.rst) and [012](runs/012_1ghz_signoff.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release run passed (31 passed, record 18 of 18) | 013 |
| Clock | 1.0 GHz (1,000 ps), setup at SS | setup slack +61.8 ps (func, SS), worst from the read data of `u_ckpt.u_ram_t0_s0` to `u_ckpt.corrected_q[0]`; +65.2 ps from `u_fma.nr_magnitude[14]` to `u_fma.ck_round_parity[0]` | 013 |
| Hold | at SS and FF in both modes | +25.9 ps (SS), +10.1 ps (FF), the same in shift | 013 |
| Port budgets | issue and completion 450 ps, load 400 ps, vector 500 ps, outputs 450 ps, checkstop 400 ps | met, against the mean clock arrival | 013 |
| Electrical limits | 120 ps data and 70 ps clock transition, 60 fF, fanout 32 | sign-off's check passed, and the hand-off read-back finds no pin over a limit | 013 |
| Error-to-hold path | one cycle at 1.0 ns, no exception | +135.8 ps at SS, +368.1 ps at TT, +500.0 ps at FF, 2,669 endpoints in 30 groups (own check) | 013 |
| Issue to result, throughput, error to replay | 8 cycles, 1 per cycle, at most 24 | 8, 1.0, 24 (bench at 1.0 ns) | 013 |
| SLVT share | at most 32% of cells | 6.1% (3,573 of 58,924), with 77.5% RVT and 16.4% LVT (own check) | 013 |
| Static IR drop | at most 3%, macros at 1.42 mW | 1.63% (11.4 mV) (estimate: typical-only macro view) | 013 |
| Power | | 54.81 mW on the workload at 1.0 ns, leakage 1.094 mW (release 1.1 at 850 MHz: 47.70 mW and 1.047 mW, run 009) | 013 |
| Die, pins | release 1.0's outline, ports, pins and pin order | 14,653 um2; sign-off's frozen check holds them to release 1.0's routed DEF | 013 |
| Equivalence | the layout's netlist against the grade's RTL | proved by sign-off (equiv and rtl) | 013 |
| Utilization, cells | | 63.9% (release 1.1: 67.7%), 58,924 placed cells, 43,293 after synthesis | 013 |
| Hold buffers | | scan 1,508, functional 960, macros 402, ports 8 (`make grade-hold-classes`) | 013 |
| Dead cells | none of release 1.1's | 0 (release 1.1 carries 2,779 by the same check, release 1.0 none) | 013 |
| DRC, LVS | as for 1.0 | 0 violations, 40,673 stock-rule markers not judged; LVS clean | 013 |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.7% branches; 28 of 30 mutants with the upset bench and 26 of 30 by the top-level bench alone, 20 of 20 control; the two survivors are the datapath mutants of release 1.1 that change no output | 013 |
| Scan, campaign | every chain; injections on the netlist | 8 chains of 8,131 flops shift; 13 gate-level injections recovered (own checks) | 013 |

The grade met 1,000 ps at its first layout (run 011), where the 850 MHz layouts were 107 and 166
ps short at that period (run 010). The checkpoint macros have a typical view only, and the
grade times them scaled to each corner as the kit's gates scale (specification, Release 1.2), so
that their read counts 320.5 ps at SS. The review of the plan (findings 44 to 54) is in the review
table.

## Release 1.3

![Routed layout of the low-power build](doc/images/1ghz_lp_routed.png)

Release 1.3 is release 1.2 built for the power of the 850 MHz part: the same function, cycle
counts, outline, pins, pin order, corners, constraints and limits, and at most 47.7 mW on the
bench's workload (specification, Release 1.3: the low-power build). Its sources are release
1.1's with the patches of lp/: a clock gate in front of each checkpoint macro, enabled by the
macro's chip enable (`lp/rtl.patch`), and a macro model whose upset hook counts the core's cycles,
since the macro's own clock is gated (`lp/tb.patch`). `make lp-final` builds it with
flow/settings_1ghz_lp.tcl in its own folder, and `make GRADE=1ghz_lp TARGET` or `make lp-TARGET`
runs any grade target on it. The figures are from run 017 ([run 017](runs/017_lp_final.rst)) on
the layout of commit 7e256da; the layouts before it are runs [014](runs/014_lp_first_layout.rst),
[015](runs/015_lp_power_recovery.rst) and [016](runs/016_lp_review_fixes.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | 017 |
| Power | at most 47.7 mW on the workload at 1.0 ns | 36.86 mW (release 1.2: 54.81 mW, release 1.1 at 850 MHz: 47.70 mW); the macros' Liberty power 22.64 to 4.93 mW | 017 |
| Leakage | at most release 1.2's 1.094 mW at TT (own check) | 1.080 mW, SLVT cells 31.9 uW of it | 017 |
| Clock | 1.0 GHz, setup at SS | +36.2 ps, worst from `u_fma.nr_magnitude[147]` to `u_fma.ck_result[54]` | 017 |
| Hold | at SS and FF in both modes | +24.0 ps (SS), +8.7 ps (FF), the same in shift | 017 |
| Port budgets, electrical limits | as release 1.2 | met; no pin over a limit in the read-back | 017 |
| Clock transition | 70 ps at SS on every clock pin, macros included (own check) | worst 58.3 ps (tree buffer), macro pins 31.2 to 32.7 ps | 017 |
| Macro clocks | gates in the tree, balanced with the registers | RVT `ICGx4` 4.1 um from each pin, sink of the tree, `BUFx12f` at the pin; macro pins 8.7 to 12.1 ps after their launching registers and within 7.0 ps of their capturing ones (`make lp-macro-clock`) | 017 |
| Error-to-hold path | one cycle at 1.0 ns, gate enables named, no exception | +134.6 ps (SS), +388.9 (TT), +524.8 (FF), 2,677 endpoints in 38 groups; gate enables +164.2 ps or more at SS | 017 |
| IR drop | at most 3% | 0.86% (6.0 mV) (estimate: typical-only macro view) | 017 |
| Die, pins | release 1.0's outline, ports, pins and pin order | 14,653 um2; frozen against release 1.0's routed DEF, and the abstract equal to release 1.0's | 017 |
| Equivalence | the layout's netlist against the build's RTL | proved by sign-off (equiv and rtl) | 017 |
| Bench goals | 1.0, 8, at most 24 | 1, 8, 24 | 017 |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.7% branches; 28 of 30 with the upset bench (26 of 30 alone), 20 of 20 control | 017 |
| SLVT share | at most 32% | 4.2% (2,406 of 57,434) (release 1.2: 6.1%) | 017 |
| Hold buffers | | 1,780: scan 864, functional 621, macros 289, ports 6; 1,292 from the tree stage, 488 from global routing, none from the ECO (release 1.2: 2,878, of them 558 from its ECO) | 017 |
| Utilization, cells | | 63.0%, 57,434 placed cells, 43,179 after synthesis | 017 |
| First routes | congestion mended at its cause | 4,701 tracks, tightest 92% (run 016: 5,521, 96% in the ECC channel) | 017 |
| Dead cells, scan, campaign | none; every chain; injections | 0; 8 chains of 8,131 flops; 13 gate-level injections recovered | 017 |

The plan's review (findings 55 to 70) and the study of the first routes (71 and 72) are in the
review table.

## What is closed and what is open

Closed:

- Specification, interface specification, review table (findings 1 to 30) and integration
  notes, with the views table, the pin map, the keep-out box and the supply pins.
- Reference model in Python and Murphi models of the commit, retire, recovery and
  write-order protocol, both with the single-upset rules.
- Full-size RTL and the self-checking testbench. Every single upset in the write-order mask
  and its fields, in an entry's thread or tag, or in an entry met by a restore is recovered.
- Constraints for the functional and shift modes with electrical limits, the scan enable
  timed in shift, and the flow from synthesis to GDS with scan, clock tree, routing, an ECO
  stage, decap fill and the hand-off views.
- The own checks beside sign-off, the error-injection campaign at every checker, and the
  error-to-hold report at SS, TT and FF.

Closed in release 1.1 (runs 008 and 009):

- The escapes of release 1.0 at the WB register, the CK result register, the commit
  register, the west write stage and the west port register's load-or-vector bit, and the
  two checkstops of the west write stage (tag upset, data upset met by a restore). The review
  of the change (findings 31 to 43) is in the review table.
- The ECO layout signed off, with sign-off's equivalence proving the ECO netlist against the
  patched synthesis (the normalize and rounding parity trees are copied whole, run 009), and
  the nets that the router moves aside counted in the bound of rerouted nets.
- The Python reference model (`Unit(release="1.1")`, 113 more tests) and the Murphi models
  (`make -C murphi model-1.1 variants-1.1`: no error on 1.1, and all 11 old and 9 new
  variants give counterexamples) describe release 1.1.
- The planned size is derived from the layout with its breakdown (specification, Budgets,
  Size), the integration notes name M9 as the joining layer, and the records quote
  sign-off's paths and figures.

Closed in release 1.2 (runs 010 to 013):

- The grade's plan and its review (findings 44 to 54), its constraints at 1,000 ps, layout in
  release 1.0's outline and pins, sign-off, own checks and hand-off views in views/release_1_2/.
- The error-to-hold check names the FPR and UB entry clock gates, the UB age flops, the result
  clock gate and the configuration writes (30 groups), and the 1.0 and 1.1 layouts meet them too.
- The floorplan table places the FPR copy where every layout puts it, east of the keep-out, with
  the reason.
- The ECO's hand-off makes no longer redefine rules, and `make signoff` prints no overriding
  recipe.

Closed in release 1.3 (runs 014 to 017):

- The low-power build's plan and its review, the macro clock gates in the tree, the power
  recovery, sign-off at 36.86 mW, own checks and hand-off views in views/release_1_3/.
- The 70 ps clock transition has an own check that fails on any clock pin over it, macros
  included (seen to fail on a planted netlist), and releases 1.0 to 1.3 pass it.
- The ECO's hold round of the low-power build repairs only ends that miss (on release 1.2's
  routed database with its settings: 2 cells instead of 560).
- The error-to-hold check names the macros' address pins in every release, and the macro gate
  enables in the low-power build.

Open:

- Release 1.0 escapes that release 1.1 keeps: a normalize shift amount that loses no ones, or
  a rounding increment, leaves both parities equal (10 of 24 cases in run 006). Found in the
  review of 1.1 and not fixed: the commit register's matched-entry record, the answer path of
  non-arithmetic packets and the datapath's side fields have no check (findings 33, 36, 38).
  Found on the 1.1 model: an upset of the CK answer register of CKRD, FPRRD and the
  configuration packets is returned or written with good parity, and with checker 10 masked a
  failed transfer's entry is never freed, so the unit can later stop with bit 12 or 11
  (specification, Release 1.1, What stays open). No campaign case covers these two.
- The ECO keeps every 1.0 cell, so 2,779 cells of 1.0 drive nothing in release 1.1 (`make
  check-dead-outputs` on its netlist; 2,585 of their outputs lie in the fan-out of the flags).
  The grade has none.
- The Murphi models stop after a masked checker-10 retire is dropped, and leave out a second
  upset of a C2 word, the CORRECTED count and upsets of the WB thread and of the write stage's
  VR and tag (doc/protocol_check.rst, Release 1.1).
- Mutant survivors: two datapath mutants, one in the residue prediction and one in the aligner, change no output (shown by a SAT miter), so no test can catch them.
- Paths through the macros, their power and the IR drop rest on the typical-only fakeram
  view and are estimates; the grade scales that view to its corners, releases 1.0 and 1.1 derate
  it by 10%. The DRC deck ran on 36 of the die's 150 windows.
- Sign-off's electrical check holds clock pins to the 120 ps data limit only. The own clock
  transition check now fails on any clock pin over 70 ps; run 012's layout, with its 75.8 ps
  macro clock pin, was not rebuilt to show it.
- Sign-off's rtl check rests 3 of the low-power build's 24,931 compare points (the normalize and
  rounding parity registers of CK) on 20,000 random cycles instead of a proof, as it does for 4
  points of release 1.0; its equiv check proves the final netlist equal to synthesis.
- Release 1.3: the macro model's upset hook counts cycles from the benches' clock period and
  lands its flips after the macro's edge only in runs without cell delays. The pin strips beside
  the macro columns hold no cells in this flow (finding 72). The comment in `ckpt_array` that the
  hold stays out of the address cone is wrong (finding 69), and stays in release 1.0's source.
- The grade's first routes overflow 4,554 tracks, cleared by the router's passes; its tightest
  area is the ECC channel at 96%, and neither a wider stack gap nor a wider channel was kept (run
  011).
- Global routing ends with no overflow, but in the router's log its first routes overflow
  5,479 tracks and take five extra rounds; the tightest area is at thread 1's macro pin edge
  (94%). After the ECO the first routes overflow 8,331 tracks, and 17 remain at the end of a
  whole re-route in a trial (the ECO's incremental routes end with none).
- The block has 55,664 placed cells against the requirements' 50,000 or so, because layout
  buffers to the electrical limits and for hold; no function was added or cut to reach a count.

## Running it

The project needs the sign-off command `signoff` (it is the only sign-off; only SIGNOFF PASS
counts), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator, Python 3 with pytest
and NumPy, SymbiYosys with Yosys (read_slang) and Yices for the retire-in-rollback proof, a
Murphi model checker (rumur) for `make model`, and the synthesis, place-and-route,
simulation and equivalence tools named in [the tools notes](tools/README.rst), which also
says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources, bench, mutants and coverage, the model's tests, the four-state reset, upset and retire-in-rollback checks, the update buffer's unit testbench, a short error-injection campaign and its selftest, the flow through global placement with its checks, the own checks' selftests, the equivalence proof and the early sign-off, the same for release 1.1's sources, and the 1 GHz grade and its low-power build through global placement with their proofs and early sign-offs; `.ci/run` runs it as `make -j 6 --output-sync=target ci THREADS=4` |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitching, hold tree, detailed placement |
| `make final` | The rest of the layout: clock tree, routing, ECO, fill, GDS, the routed picture and the pin map |
| `make handoff` | GDS, netlist, SPEF, LEF abstract, Liberty at SS, TT and FF, the SDC of each mode and the error-to-hold reports |
| `make handoff-read-back` | Each hand-off view read back against the layout |
| `make handoff-commit-views` | Copies the LEF and Liberty views into views/, which sign-off holds to the rebuilt ones |
| `make signoff` | Every stage from synthesis, then the whole sign-off run and the own checks, for release 1.0, for the ECO of release 1.1, for the 1 GHz grade and for its low-power build |
| `make own-checks` | Scan shift through every chain, four-state reset, upsets, the retire-in-rollback proof, SLVT share, error-to-hold report |
| `make campaign`, `make campaign-gates` | The error-injection campaign on the RTL, and its injections on the routed netlist |
| `make hold-classes` | Hold buffers and the worst hold slack by path class |
| `make cell-count` | Cell count by unit into runs/cell_count.rst |
| `make cell-breakdown` | Placed cells of the final layout by origin into runs/cell_breakdown.rst (needs `make hold-classes`) |
| `make unit-picture` | The final layout with each unit in its own colour, or with a list of instances (`PICTURE_INSTANCES`) over grey |
| `make model` | The Murphi protocol models (outside CI, about 18 minutes on two threads); `make -C murphi model-1.1 variants-1.1` for release 1.1 (about 12 and 6 minutes on four threads) |
| `make eco-source` | Release 1.1: the patched RTL and testbench, a copy of rtl/ and tb/ with eco/'s patches |
| `make eco-edit`, `make eco-proof` | The edit that brings the 1.0 routed netlist to the patched synthesis, and its register-by-register proof |
| `make eco-final` | The ECO on the 1.0 routed database: placed, on the tree and the chains, repaired, routed, filled, GDS |
| `make eco-handoff`, `make eco-commit-views` | The hand-off views of the ECO, and its LEF and Liberty into views/release_1_1/ |
| `make signoff-eco`, `make own-checks-eco` | The ECO's whole sign-off run and own checks (scan shift, SLVT share, error-to-hold report, four-state reset, upsets, retire-in-rollback proof, proof of the routed netlist) |
| `make eco-rerouted` | The nets whose wires differ from 1.0, by cause |
| `make ci-eco` | Sign-off of the patched sources, bench, mutants and coverage, and the short checks of release 1.1 (part of `make ci`) |
| `make campaign-eco`, `make campaign-eco-on-1.0`, `make campaign-gates-eco` | The campaign of release 1.1, its failing cases on the 1.0 RTL, and its injections on the ECO netlist |

| `make grade-source` | Release 1.2: the grade's sources, a copy of rtl/ and tb/ with eco/'s patches, and its design.json at 1.0 ns |
| `make grade-place`, `make grade-final` | The grade's layout: any target of the flow with `grade-` before it runs on the grade's folder, constraints (constraints/1ghz), settings (flow/settings_1ghz.tcl) and cells |
| `make grade-handoff`, `make grade-commit-views` | The grade's hand-off views, and its LEF and Liberty into views/release_1_2/ |
| `make signoff-1ghz`, `make own-checks-1ghz` | The grade's whole sign-off run and own checks (scan shift, SLVT share, error-to-hold report at 1.0 ns, dead cells, four-state reset, upsets, retire-in-rollback proof, gate-level campaign, hand-off read-back) |
| `make lp-source`, `make lp-final` | Release 1.3: the low-power build's sources (release 1.1's with lp/'s patches) and layout; `make lp-TARGET` runs any grade target on its folder and settings (flow/settings_1ghz_lp.tcl) |
| `make lp-handoff`, `make lp-commit-views` | Its hand-off views, and its LEF and Liberty into views/release_1_3/ |
| `make signoff-1ghz-lp`, `make own-checks-1ghz-lp` | Its whole sign-off run and own checks (the grade's, with the macro gate enables in the error-to-hold check, the macro model's flips and the leakage bound) |
| `make lp-macro-clock`, `make lp-hold-classes`, `make lp-cell-breakdown` | Its macro clock pins against their registers, hold buffers by class, and cells by the stage that added them |
| `make check-clock-transition` | Transition at every clock pin at SS, macros included, against 70 ps (`OWN_DEF`) |
| `make grade-start` | The 850 MHz layouts of releases 1.0 and 1.1 timed at 1.0 ns with no repair, by path class (run 010) |
| `make check-dead-outputs` | Cells that drive nothing in a netlist (`OWN_NETLIST`), with unused outputs of used cells listed apart |

`build/` holds every generated file and is not committed. The runs and their figures are
kept in [the runs table](runs/runs.rst).
