# Floralarch-FPU

Floralarch-FPU is the checkpointed binary floating-point unit of an SMT-2 mainframe core. One
fused multiply-add pipeline executes binary64 and binary32 multiply-add, add, multiply and
compare for both threads at one operation per cycle, with an eight-cycle latency. Every
result is checked (port parity, mod-15 residues, predicted parity, control parity), waits
in an update buffer until the core retires it, and is then committed to a checkpoint of both
threads' vector registers in eight ECC-protected `fakeram_32x46` macros. On an error the unit
restores its FPR copy from the checkpoint and replays the failing operation alone. The block
is hardened flat on ASAP7 at 850 MHz.

![Routed layout](doc/images/routed.png)

The picture is the routed block of run 005: the eight checkpoint macros in two columns in the
south-west, the keep-out left of centre (its M1 to M4 are empty), pins on the north, west and
south edges.

![Placed cells by unit](doc/images/placed_units.png)

The second picture colours the same layout by unit (`make unit-picture` on the final DEF of run
005, each gate of synthesis in the unit of the registers it feeds, layout's buffers grey). The
units lie west to east in the order of the data flow: checkpoint macros and their ECC, update
buffer, FPR copy, and the FMA pipeline over the east half. The FPR copy sits around the
keep-out in the centre, not in the north-west that the specification's floorplan table plans.

## Status

**Signed off on the layout of commit be347f8.** `make signoff` from a clean checkout of
commit 83c3220 rebuilt every stage and gave SIGNOFF PASS (29 passed, record 18 of 18 equal
to runs/signoff.csv) with the own checks passed. The figures below come from that layout's
sign-off (run 005) and from the error-injection and hand-off runs on it (run 006).

**Release 1.0** is this layout (commit be347f8, RTL, constraints and flow unchanged through
commit ebd092c): `signoff run --release` passed with the locked limits compared (30 passed,
record 18 of 18), and `.ci/run` passed in a clean clone with an empty HOME (run 007).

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

**Release 1.1 is built but not signed off.** The whole sign-off run of its ECO layout ended in SIGNOFF FAIL: 28 checks passed, equivalence is open on its 'tool:' row (two parity registers undecided, proved by the project's own register-by-register proof), and the goals check failed because sign-off counts 12,489 rerouted nets against the bound of 12,000 that the specification derived from the router's count of 10,691. It carries check bits from each field's last check
into its write, so that the single upsets that release 1.0 committed with no flag are found
(specification, Release 1.1): a write-back check (FIR bit 14) of the WB register against parity
carried from NR and CK, SEC-DED check bits of the commit register made in C1, voted commit
control, a voted west load-or-vector bit, and a write-stage check that rolls the transfer's
thread back. The core's write-order duty for readers becomes six cycles. The RTL and testbench
changes are the patches in eco/, applied to a copy in build/ by `make eco-source`; rtl/, tb/ and
design.json stay those of release 1.0. The layout is an ECO on the routed database of release
1.0 (`make eco-final`): every 1.0 cell keeps its place and size, and the picture shows the cells
that it added. The figures are from run 008 (runs/008_release_1_1_eco.rst) on the layout of commit a652108.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO layout | SIGNOFF PASS | SIGNOFF FAIL: 28 passed, goals failed (12,489 nets rerouted, bound 12,000), equiv open ('tool:' row) | 008 |
| Clock | 850 MHz (1176 ps), setup at SS | setup slack +30.6 ps (func, SS) | 008 |
| Hold | at SS and FF | hold slack +5.1 ps (FF) | 008 |
| Electrical limits | 120 ps data and 70 ps clock transition, 60 fF, fanout 32 | no pin over a limit | 008 |
| Error-to-hold path | one cycle, no exception | +137.6 ps at SS, 2,669 endpoints in 25 groups, no exception (own check, hand-off SPEF) | 008 |
| Issue to result, throughput | at most 8 cycles, 1 per cycle | 8, 1.0 (bench) | 008 |
| Error to replay | at most 24 cycles | 24 (checker 14, E = t+8); 23 for the 1.0 checkers (bench and campaign) | 008 |
| Die, pins, placement | unchanged from 1.0 | 14,653 um2; sign-off's frozen check keeps ports, pins, pin order, outline and placement | 008 |
| ECO size | at most 7,000 cells added, 12,000 nets rerouted (specification, Release 1.1) | 5,882 cells added, 10,691 nets routed again (router's count); no 1.0 cell moved or resized | 008 |
| Static IR drop, power | at most 3% per rail | 1.39% (9.7 mV), 47.6 mW (estimates, typical-only macro views) | 008 |
| DRC, LVS | as for 1.0 | 0 violations on 36 of 150 windows, 43,171 stock-rule markers not judged; LVS clean | 008 |
| Coverage, mutants | 90%; 85% and 70% | 99.8% lines, 99.7% branches; 86.7% and 100% by the top-level bench (two datapath survivors change no output) | 008 |
| Equivalence | the ECO netlist against the patched RTL's synthesis | register-by-register proof of the routed ECO netlist passed (`make eco-proof-layout`); sign-off's check leaves 2 registers undecided (pending row) | 008 |
| SLVT share, scan | at most 32% | 0%; scan shift through 8 chains of 8,131 flops, 0 wrong (own checks) | 008 |

Failing cases first: on the 1.0 RTL the campaign of release 1.1 fails at all 23 sites that the
change closes (257 of their 276 cases) and at no other (`make campaign-eco-on-1.0`). On the
patched RTL the campaign recovers 360 injections at checkers 0 to 10 and 14 and leaves 10
escapes in 1,632 upsets, all at the normalize-shift and rounding-increment sites that stay
listed; the gate-level injections on the ECO netlist all recover (`make campaign-gates-eco`).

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

Closed in release 1.1 (run 008):

- The escapes of release 1.0 at the WB register, the CK result register, the commit
  register, the west write stage and the west port register's load-or-vector bit, and the
  two checkstops of the west write stage (tag upset, data upset met by a restore). The review
  of the change (findings 31 to 43) is in the review table.
- The planned size is derived from the layout with its breakdown (specification, Budgets,
  Size), the integration notes name M9 as the joining layer, and the records quote
  sign-off's paths and figures.

Open:

- Release 1.0 escapes that release 1.1 keeps: a normalize shift amount that loses no ones, or
  a rounding increment, leaves both parities equal (10 of 24 cases in run 006). Found in the
  review of 1.1 and not fixed: the commit register's matched-entry record, the answer path of
  non-arithmetic packets and the datapath's side fields have no check (findings 33, 36, 38).
- The ECO keeps every 1.0 cell, so 2,585 gate outputs of 1.0 in the fan-out of the flags now
  drive nothing.
- The Python reference model (model/) and the Murphi protocol models (murphi/) describe release
  1.0. The testbench's own model follows 1.1 (checker 14, the write-stage rollback, the six-cycle
  rule for readers), but the write-stage rollback and the replay from ``t+8`` were not modelled
  in Murphi.
- Release 1.0 stays the signed-off release. For release 1.1, sign-off's equivalence leaves two
  parity registers of the datapath undecided (the 1.0 layout's structure against the patched
  synthesis); they are in signoff/pending as a 'tool:' row, and the register-by-register proof
  of the routed ECO netlist (`make eco-proof-layout`) stands in for them. `signoff run
  --release` of the ECO configuration and `make signoff` from a clean checkout that rebuilds 1.0
  and the ECO were not run.
- Mutant survivors: two datapath mutants, one in the residue prediction and one in the aligner, change no output (shown by a SAT miter), so no test can catch them.
- Paths through the macros, their power and the IR drop rest on the typical-only fakeram
  view and are estimates. The DRC deck ran on 36 of the die's 150 windows.
- Global routing ends with no overflow, but in the router's log its first routes overflow
  5,479 tracks and take five extra rounds; the tightest area is at thread 1's macro pin edge
  (94%).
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
| `make ci` | The test command: sign-off of the sources, bench, mutants and coverage, the model's tests, the four-state reset, upset and retire-in-rollback checks, the update buffer's unit testbench, a short error-injection campaign and its selftest, the flow through global placement with its checks, the own checks' selftests, the equivalence proof and the early sign-off |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitching, hold tree, detailed placement |
| `make final` | The rest of the layout: clock tree, routing, ECO, fill, GDS, the routed picture and the pin map |
| `make handoff` | GDS, netlist, SPEF, LEF abstract, Liberty at SS, TT and FF, the SDC of each mode and the error-to-hold reports |
| `make handoff-read-back` | Each hand-off view read back against the layout |
| `make handoff-commit-views` | Copies the LEF and Liberty views into views/, which sign-off holds to the rebuilt ones |
| `make signoff` | Every stage from synthesis, then the whole sign-off run and the own checks |
| `make own-checks` | Scan shift through every chain, four-state reset, upsets, the retire-in-rollback proof, SLVT share, error-to-hold report |
| `make campaign`, `make campaign-gates` | The error-injection campaign on the RTL, and its injections on the routed netlist |
| `make hold-classes` | Hold buffers and the worst hold slack by path class |
| `make cell-count` | Cell count by unit into runs/cell_count.rst |
| `make cell-breakdown` | Placed cells of the final layout by origin into runs/cell_breakdown.rst (needs `make hold-classes`) |
| `make unit-picture` | The final layout with each unit in its own colour, or with a list of instances (`PICTURE_INSTANCES`) over grey |
| `make model` | The Murphi protocol models (outside CI, about 18 minutes on two threads) |
| `make eco-source` | Release 1.1: the patched RTL and testbench, a copy of rtl/ and tb/ with eco/'s patches |
| `make eco-edit`, `make eco-proof` | The edit that brings the 1.0 routed netlist to the patched synthesis, and its register-by-register proof |
| `make eco-final` | The ECO on the 1.0 routed database: placed, on the tree and the chains, repaired, routed, filled, GDS |
| `make eco-handoff`, `make eco-commit-views` | The hand-off views of the ECO, and its LEF and Liberty into views/release_1_1/ |
| `make ci-eco` | Sign-off of the patched sources, bench, mutants and coverage, and the short checks of release 1.1 (part of `make ci`) |
| `make campaign-eco`, `make campaign-eco-on-1.0`, `make campaign-gates-eco` | The campaign of release 1.1, its failing cases on the 1.0 RTL, and its injections on the ECO netlist |

`build/` holds every generated file and is not committed. The runs and their figures are
kept in [the runs table](runs/runs.rst).
