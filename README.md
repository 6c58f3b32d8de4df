# Floralarch-FPU

Floralarch-FPU is the checkpointed binary floating-point unit of an SMT-2 mainframe core. One
fused multiply-add pipeline executes binary64 and binary32 multiply-add, add, multiply and
compare for both threads at one operation per cycle, with an eight-cycle latency. Every
result is checked (port parity, mod-15 residues, predicted parity, control parity), waits
in an update buffer until the core retires it, and is then committed to a checkpoint of both
threads' vector registers in eight ECC-protected `fakeram_32x46` macros. On an error the unit
restores its FPR copy from the checkpoint and replays the failing operation alone. The block
is hardened flat on ASAP7 at 850 MHz.

![Placed layout](doc/images/placed.png)

The picture is the placed design of run 002 (detailed placement, before the clock tree and
routing): the eight checkpoint macros in the south-west, the keep-out left of centre.

## Status

**Not signed off.** The design has been placed with scan flops and stitched chains, but the
clock tree, routing, GDS and the whole sign-off run have not been done yet. The figures below
come from commit c7b064b (placement, run 002) and from the sign-off bench check of the
current RTL.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock | 850 MHz (1176 ps) at SS | WNS +51.2 ps, TNS 0 after placement, ideal clock | run 002 |
| Error-to-hold path | one cycle, no exception | +136.1 ps worst slack after placement | run 002 |
| Issue to result | at most 8 cycles | 8 | sign-off bench, every run |
| Throughput | 1 operation per cycle at an 8-cycle trail | 1.000 | sign-off bench, `+test=workload` |
| Error to replay | at most 24 cycles | 23 | sign-off bench, `+test=inject` |
| Update-buffer depth | 6 to 12 | 12 | RTL |
| Placed cells | about 50,000 | 44,830 logic cells and 2,323 taps | run 002 |
| Utilization | 54% at the floorplan | 54.0% | run 002 |
| SLVT share | at most 32% of cells | 0% (87.2% RVT, 12.8% LVT) | run 002 |
| Uncertainty, port delays | setup 35 ps, hold 8 ps; 470 to 590 ps | in the SDC, held by the early sign-off | CI |
| Static IR drop | at most 3% per rail | not run | |
| Hold at FF | no violation | not run | |

## What is closed and what is open

Closed:

- Specification (doc/specification.rst), interface specification (doc/interface.rst),
  review table (doc/design_review.rst).
- Reference model in Python (doc/model.rst), cross-checked against exact rational arithmetic
  and the platform's fused multiply-add.
- Murphi models of the commit, retire and recovery protocol (doc/protocol_check.rst).
- Full-size RTL and the self-checking testbench (doc/testbench.rst). All twelve runs pass in
  the sign-off bench check.
- Constraints for the functional and shift modes, and the flow from synthesis through
  detailed placement with scan stitching and the hold-net buffer tree. The stitched netlist
  is proved equal to the RTL.

Open:

- Clock tree, timing repair at SS and FF, routing, antenna repair, fill, GDS and the
  hand-off views.
- A whole sign-off run in both modes, coverage, the project's own scan, four-state, SLVT,
  skew and IR-drop scripts, and RTL freeze.

## Running it

The project needs the sign-off command `signoff` (it is the only sign-off; only SIGNOFF PASS
counts), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator, Python 3 with pytest,
and the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources and bench, the model's tests, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement, scan stitching, hold tree, detailed placement |
| `make cell-count` | Cell count by unit into runs/cell_count.rst |
| `make model` | The Murphi protocol models (outside CI, about five minutes) |

`build/` holds every generated file and is not committed. The runs and their figures are
kept in [runs/runs.rst](runs/runs.rst).
