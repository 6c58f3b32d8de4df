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

Open:

- Escapes found by the error-injection campaign, each a known weakness in the review table:
  180 of 1,368 planted upsets committed a wrong value with no flag, all in state past the
  last check of its data (the WB register, the CK result register, the commit register, the
  west write stage, the west port register's load-or-vector bit, a normalize shift or
  rounding increment that leaves both parities equal). A tag upset in the west write stage
  and a write-stage data upset met by a restore end in checkstop.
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

`build/` holds every generated file and is not committed. The runs and their figures are
kept in [the runs table](runs/runs.rst).
