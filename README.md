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

The picture is the routed block of run 003: the eight checkpoint macros in two columns in the
south-west, the keep-out left of centre (its M1 to M4 are empty), pins on the north, west and
south edges.

## Status

**Signed off.** A whole sign-off run of commit e281443 (layout) on the RTL frozen at commit
0e1f804 ended in SIGNOFF PASS, in both modes at the SS, TT and FF corners, and the project's
own checks passed on the same layout (runs/003_first_routed_signoff.rst). `make signoff`
from a clean checkout of commit 92604c6 rebuilt every stage and gave the same verdict and the
same figures. The figures below come from that run.

| Target | Limit | Measured |
|---|---|---|
| Clock | 850 MHz (1176 ps), setup at SS | setup slack +58.8 ps (func, SS) |
| Hold | at SS and FF | hold slack +8.6 ps (FF), +18.3 ps (SS) |
| Uncertainty | setup 35 ps, hold 8 ps | in the SDC, held by sign-off's sdc check |
| Input delay | issue and completion 530 ps, load 470 ps, vector 590 ps | met, against the mean clock arrival |
| Output delay | result and status 530 ps, checkstop 470 ps | met |
| Error-to-hold path | one cycle, no exception | +156.9 ps at SS, +649.7 ps at FF, 2,639 endpoints, no exception (own check) |
| Issue to result | at most 8 cycles | 8 (bench, every run) |
| Throughput | 1 operation per cycle at an 8-cycle trail | 1.0 (bench, `+test=workload`) |
| Error to replay | at most 24 cycles | 23 (bench, `+test=inject`) |
| SLVT share | at most 32% of cells | 0% (86.1% RVT, 13.9% LVT) (own check) |
| Static IR drop | at most 3% per rail, macros at 1.2 mW | passed, fed at the M9 supply pins (estimate: typical-only macro views) |
| Floorplan | 3:2, 54% starting utilization, keep-out at 40% and half height | 147.6 x 98.3 um die, 54.3% at the floorplan (own check) |
| Size | about 50,000 placed cells | 48,259 placed cells (sign-off), 42,061 after synthesis |
| Update-buffer depth | 6 to 12 | 12 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS clean |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.7%; 27 of 30 and 20 of 20 |

Paths through the checkpoint macros, their power and the IR drop rest on the macros' typical-
only timing view and the stated 1.2 mW, so those figures are estimates.

## What is closed and what is open

Closed:

- Specification (doc/specification.rst), interface specification (doc/interface.rst),
  review table (doc/design_review.rst), integration notes (doc/integration.rst).
- Reference model in Python (doc/model.rst), cross-checked against exact rational arithmetic
  and the platform's fused multiply-add.
- Murphi models of the commit, retire and recovery protocol (doc/protocol_check.rst).
- Full-size RTL, frozen at commit 0e1f804, and the self-checking testbench
  (doc/testbench.rst).
- Constraints for the functional and shift modes, and the flow from synthesis to GDS, with
  scan, the clock tree, routing, an ECO stage, fill and the hand-off views (`make handoff`).
- The own checks beside sign-off (doc/own_checks.rst).

Open:

- Three mutants survive: two are proved equivalent, and one (an ECC decoder compare) needs
  an upset checkpoint word that no port can cause (doc/testbench.rst).
- The DRC deck ran on 36 of the die's 150 windows, as sign-off draws them.

## Running it

The project needs the sign-off command `signoff` (it is the only sign-off; only SIGNOFF PASS
counts), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator, Python 3 with pytest,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources, bench, mutants and coverage, the model's tests, the four-state reset check, the flow through global placement with its checks, the own checks' selftests, the equivalence proof and the early sign-off |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitching, hold tree, detailed placement |
| `make final` | The rest of the layout: clock tree, routing, ECO, fill, GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF for SS and FF, netlist and the SDC of each mode |
| `make signoff` | Every stage from synthesis, then the whole sign-off run and the own checks |
| `make own-checks` | Scan shift through every chain, four-state reset, SLVT share, error-to-hold report |
| `make cell-count` | Cell count by unit into runs/cell_count.rst |
| `make model` | The Murphi protocol models (outside CI, about five minutes) |

`build/` holds every generated file and is not committed. The runs and their figures are
kept in [runs/runs.rst](runs/runs.rst).
