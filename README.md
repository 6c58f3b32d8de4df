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

The picture is the routed block of run 004: the eight checkpoint macros in two columns in the
south-west, the keep-out left of centre (its M1 to M4 are empty), pins on the north, west and
south edges.

## Status

**Signed off.** The RTL was reopened for three faults found by a second review of the plan
(doc/design_review.rst, findings 18 to 22): write order against older readers, an upset
entry tag taken for a protocol error, and a fault record that could not be read after a
checkstop. A whole sign-off run of the layout of the fixed RTL (commit a74359e, with the
assertions of commit 2bc7182, which leave the netlist unchanged) ended in SIGNOFF PASS, in
both modes at the SS, TT and FF corners, and the project's own checks passed on the same
layout (runs/004_second_review_fixes.rst). `make signoff` from a clean checkout of commit
faa11e0 rebuilt every stage and gave SIGNOFF PASS with every figure equal to the recorded
ones, and the own checks passed. The figures below come from those runs.

| Target | Limit | Measured |
|---|---|---|
| Clock | 850 MHz (1176 ps), setup at SS | setup slack +61.4 ps (func, SS) |
| Hold | at SS and FF | hold slack +8.3 ps (FF), +17.7 ps (SS) |
| Uncertainty | setup 35 ps, hold 8 ps | in the SDC, held by sign-off's sdc check |
| Input delay | issue and completion 530 ps, load 470 ps, vector 590 ps | met, against the mean clock arrival |
| Output delay | result and status 530 ps, checkstop 470 ps | met |
| Error-to-hold path | one cycle, no exception | +178.8 ps at SS, +657.3 ps at FF, 2,650 endpoints, no exception (own check) |
| Issue to result | at most 8 cycles | 8 (bench, every run) |
| Throughput | 1 operation per cycle at an 8-cycle trail | 1.0 (bench, `+test=workload`) |
| Error to replay | at most 24 cycles | 23 (bench, `+test=inject`) |
| SLVT share | at most 32% of cells | 0% (85.6% RVT, 14.4% LVT) (own check) |
| Static IR drop | at most 3% per rail, macros at 1.2 mW | 1.39%, fed at the M9 supply pins (estimate: typical-only macro views) |
| Floorplan | 3:2, 54% starting utilization, keep-out at 40% and half height | 147.6 x 98.55 um die, 54.2% at the floorplan (own check) |
| Size | about 50,000 placed cells | 48,483 placed cells (sign-off), 42,015 after synthesis |
| Update-buffer depth | 6 to 12 | 12 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.7%; 27 of 30 and 19 of 20 |

Paths through the checkpoint macros, their power and the IR drop rest on the macros' typical-
only timing view and the stated 1.2 mW, so those figures are estimates.

## What is closed and what is open

Closed:

- Specification (doc/specification.rst), interface specification (doc/interface.rst),
  review table (doc/design_review.rst), integration notes (doc/integration.rst).
- Reference model in Python (doc/model.rst), cross-checked against exact rational arithmetic
  and the platform's fused multiply-add.
- Murphi models of the commit, retire and recovery protocol (doc/protocol_check.rst).
- Full-size RTL, frozen at commit 0e1f804 and frozen again after the fixes of the second
  review, and the self-checking testbench (doc/testbench.rst).
- Constraints for the functional and shift modes, and the flow from synthesis to GDS, with
  scan, the clock tree, routing, an ECO stage, fill and the hand-off views (`make handoff`).
- The own checks beside sign-off (doc/own_checks.rst).

Open:

- Four mutants survive in the sign-off draw: two are proved equivalent by a SAT miter, one
  (the rollback term of the commit register's load enable) is proved unreachable by
  `check-retire-in-rollback`, and one (an ECC decoder compare) needs an upset checkpoint
  word that no port can cause. The own upset check exercises that decoder on every codeword
  bit, but it is not part of the sign-off's mutant runs (doc/testbench.rst).
- Known weaknesses, each detected but not recovered: an upset in a pipeline target field or
  in the write-order mask can raise a false write-order checkstop; an upset entry whose
  flipped thread and tag equal another live entry's makes that retire match two entries,
  and across threads the owning thread ends in checkstop at its own retire; an entry with
  bad control parity met by a restore without rollback checkstops (doc/design_review.rst).
- The unit testbench of the update buffer stops in the simulator with a loop between
  processes at its first clock edges. It passes in Verilator, and it is not part of any
  make target.
- The DRC deck ran on 36 of the die's 150 windows, as sign-off draws them.

## Running it

The project needs the sign-off command `signoff` (it is the only sign-off; only SIGNOFF PASS
counts), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator, Python 3 with pytest,
SymbiYosys with Yosys (read_slang) and Yices for the retire-in-rollback proof, and the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources, bench, mutants and coverage, the model's tests, the four-state reset, upset and retire-in-rollback checks, the flow through global placement with its checks, the own checks' selftests, the equivalence proof and the early sign-off |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitching, hold tree, detailed placement |
| `make final` | The rest of the layout: clock tree, routing, ECO, fill, GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS and FF, netlist and the SDC of each mode |
| `make signoff` | Every stage from synthesis, then the whole sign-off run and the own checks |
| `make own-checks` | Scan shift through every chain, four-state reset, upsets in entries and checkpoint words, the retire-in-rollback proof, SLVT share, error-to-hold report |
| `make cell-count` | Cell count by unit into runs/cell_count.rst |
| `make model` | The Murphi protocol models (outside CI, about five minutes) |

`build/` holds every generated file and is not committed. The runs and their figures are
kept in [runs/runs.rst](runs/runs.rst).
