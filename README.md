# Floralarch-FPU

Floralarch-FPU is the checkpointed binary floating-point unit of an SMT-2 mainframe core, hardened
flat on ASAP7 at 850 MHz (releases 1.0 and 1.1) and at 1 GHz (releases 1.2 to 1.4). One fused
multiply-add pipeline executes binary64 and binary32 multiply-add, add, multiply and compare for both
threads at one operation per cycle. Every result is checked (port parity, mod-15 residues, predicted
parity, control parity), waits in an update buffer until the core retires it, and is then committed to
a checkpoint of both threads' vector registers in eight ECC-protected `fakeram_32x46` macros, from
which the unit restores its FPR copy and replays the failing operation after an error.

![Routed layout of release 1.4](doc/images/1ghz_lp_metal_eco_routed.png)

The routed layout of release 1.4 (run 020), the metal-only ECO on the spare-cell base, in release
1.0's outline of 148.28 x 98.82 um and its pins. The checkpoint macros stand in two columns in the
south-west.

## Targets and results

The targets are the requirements'. Release 1.0 meets them at their 850 MHz clock, and release 1.4,
the latest signed-off layout, meets them at 1 GHz with the port budgets scaled to that period. Each
figure comes from sign-off or, where marked, from an own check. Figures through the checkpoint
macros (paths, power, IR drop) are estimates, because the macros have a typical-only view.

| Target | Requirement | Release 1.0 (run 005) | Release 1.4 ECO (run 020) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS with 29 checks (`make signoff` at 83c3220), and 30 in release run 007 | PASS with 30 checks, and 31 in its release run (record 18 of 18) |
| Clock, setup at SS | 850 MHz (1,176 ps) | +78.1 ps | +34.5 ps at 1,000 ps |
| Hold at SS and FF | met | +9.1 ps (FF) | +21.7 ps (SS), +7.6 ps (FF) |
| Uncertainty | setup 35 ps, hold 8 ps | in the SDC, held by sign-off | the same |
| Input delay | issue and completion 530 ps, load 470 ps, vector 590 ps | met | met at 450, 400 and 500 ps |
| Output delay | result and status 530 ps, checkstop 470 ps | met | met at 450 and 400 ps |
| Electrical limits | 120 ps data and 70 ps clock transition, 60 fF, fanout 32 | no pin over a limit | no pin over a limit, worst clock pin 63.8 ps (own check) |
| Error-to-hold path | one cycle, no exception | +141.7 ps at SS, 2,661 endpoints in 25 groups (own check, run 006) | +133.0 ps at SS, 2,690 endpoints in 40 groups (own check) |
| Issue to result | at most 8 cycles | 8 | 8 |
| Throughput | 1 operation per cycle | 1.0 | 1.0 |
| Error to replay | at most 24 cycles | 23, and 23 over 330 injections at every checker (run 006) | 24, and 13 gate-level injections and the masked checker-10 case recovered (own check) |
| SLVT share | at most 32% of cells | 0% (own check) | 4.1% (own check) |
| Static IR drop | at most 3% per rail, macros at 1.2 mW | 1.39% | 0.86% (macros at 1.42 mW) |
| Power on the workload | at most 47.7 mW (releases 1.3 and 1.4) | 46.4 mW | 37.01 mW, leakage 1.081 mW (own bound 1.094 mW) |
| Outline | 3:2 at 54% starting utilization | 148.28 x 98.82 um, 14,653 um2, 54.0% | the same outline, 64.0% after layout |
| Size | about 50,000 placed cells | 55,664 | 58,536, of them 1,068 spares |
| Update-buffer depth | 6 to 12 entries | 12 | 12 |
| DRC, LVS | no class of error beyond a stock block's, LVS clean | 0 violations, clean | 0 violations, clean |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.8%, 99.7%, 28 of 30, 20 of 20 | 99.8%, 99.7%, 28 of 30, 20 of 20 |
| Scan | full scan | every chain shifts (own check) | 8 chains of 8,164 flops shift (own check) |
| Metal-only ECO | no cell added, moved or resized | not applicable | none, fill included; masks M2 to M7 and V1 to V6 changed, 86 nets rerouted |

## Releases

| Release | What it is | Layout commit | Run | Sign-off |
|---|---|---|---|---|
| 1.0 | The block at 850 MHz | be347f8 | 005, release run 007 | SIGNOFF PASS |
| 1.1 | ECO on 1.0's routed database that carries check bits to the writes | 15f31ff | 009 | SIGNOFF PASS |
| 1.2 | Release 1.1 at 1 GHz, a new layout | 054f88d | 013 | SIGNOFF PASS |
| 1.3 | Low-power build of the 1 GHz grade, at most 47.7 mW | 7e256da | 017 | SIGNOFF PASS |
| 1.4 base | Release 1.3 with 1,068 spare cells on free sites, every 1.3 cell in place (`floralarch_fpu_1ghz_lp_spares`) | 6531692 | 019 | SIGNOFF PASS |
| 1.4 ECO | Metal-only ECO on the base: a retire dropped under a masked checker 10 frees its entry (`floralarch_fpu_1ghz_lp_metal_eco`) | 6531692 | 020 | SIGNOFF PASS |

Releases 1.0 to 1.3 and the ECO of release 1.4 passed `signoff run --release` with the locked limits
compared, and every configuration passed its own checks. `make signoff` from a clean checkout of
commit f345697 rebuilt releases 1.0 to 1.3 with final DEF files equal byte for byte to those built
before, and gave SIGNOFF PASS for all four in 168 minutes. For release 1.4 a clean clone of commit
826b96b, beside the locked files, rebuilt release 1.3, the base and the ECO with final DEF files equal
byte for byte to the signed-off ones, and `make signoff-1ghz-lp-spares signoff-1ghz-lp-metal-eco` gave
SIGNOFF PASS for both (30 and 31 passed, records compared) with their own checks, in 62 minutes. The
whole `make signoff` of the six configurations was not run from a clean checkout. `.ci/run` passed in a clean clone of commit 3176656,
with release 1.4's parts, an empty HOME and nothing else running, in 1,174 s. Each release's figures, pictures and closed items are in
[Releases](doc/releases.rst), and every run is in [the runs table](runs/runs.rst).

## What is open

Each item is described in [Releases, Open items](doc/releases.rst#open-items).

- Escapes that release 1.1 keeps. A normalize shift that loses no ones, or a rounding increment,
  leaves both parities equal, and three paths found in the review of 1.1 have no check (findings
  33, 36 and 38).
- The CK answer register of the non-arithmetic packets takes its parity from itself (specification,
  Release 1.1, What stays open). Its fix needs about 56 XOR2 and 8 flops, out of reach of the spares
  around it (specification, Release 1.4).
- With checker 10 masked, a failed transfer's FPR returns to its older value at the next recovery,
  where releases 1.1 to 1.3 stopped with bit 11. Two cases that need a second fault still stop the
  unit, and a retire with an upset tag under a masked checker 1 still leaks its entry (specification,
  Release 1.4, The change).
- The spare groups miss the ECC channel, so 153 control registers there are 8 to 18.7 um from a
  group, against the plan's 8 um.
- 2,779 cells of 1.0 drive nothing in release 1.1, because the ECO keeps every 1.0 cell.
- The Murphi models leave out some upsets ([Protocol check](doc/protocol_check.rst), Release 1.1).
- Two datapath mutants survive, and change no output.
- Macro paths, power and IR drop are estimates, and the DRC deck ran on 36 of the die's 150 windows.
- Sign-off holds clock pins to the 120 ps data limit only, and an own check holds them to 70 ps.
- Sign-off's rtl check rests 3 compare points of release 1.3 (4 of releases 1.0 and 1.4) on random
  cycles.
- The whole `make signoff` of the six configurations was not run from a clean checkout (see above).
  The base's clock and port skews rose with the spare flops' own clocks (30.6 and 20.1 ps against
  19.4 and 10.5 ps).
- Release 1.3's macro model lands its flips after the macro's edge only without cell delays.
- The first routes of releases 1.0, 1.1 and 1.2 overflow before the router's passes clear them.
- The block has 55,664 placed cells in release 1.0 (58,536 in release 1.4, spares included) against
  the requirements' 50,000 or so, because the layout adds buffers for the electrical limits and hold.
  No function was added or cut to reach a count.

## Running it

The project needs the sign-off command `signoff`, which is the only sign-off (only SIGNOFF PASS is
signed off), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Verilator, Python 3 with pytest and
NumPy, SymbiYosys with Yosys (read_slang) and Yices for the retire-in-rollback proof, and a Murphi
model checker (rumur) for `make model`. The synthesis, place-and-route, simulation and equivalence
tools, their versions and the step that each runs are in [the tools notes](tools/README.rst).
`build/` holds every generated file and is not committed.

| Command | What it does |
|---|---|
| `.ci/run` | CI: `make -j 6 --output-sync=target ci THREADS=4` after checking the tools |
| `make ci` | Sign-off of the sources, bench, mutants and coverage, the model's tests, the four-state reset, upset and retire-in-rollback checks, the update buffer's unit bench, a short campaign and its selftest, the flow through global placement with its checks, the own checks' selftests, the equivalence proof and the early sign-off, then the same for releases 1.1, 1.2 and 1.3, and release 1.4's patched sources with their bench, mutants, coverage and unit checks |
| `make signoff` | Every release from synthesis to GDS and hand-off views, its whole sign-off run and its own checks, in three streams side by side, each logged in build/logs/ (`SIGNOFF_SERIAL=1` runs one whole sign-off at a time) |
| `make place`, `make final` | Release 1.0's layout: synthesis to detailed placement, then clock tree, routing, ECO, fill, GDS, the routed picture and the pin map |
| `make handoff`, `make handoff-read-back`, `make handoff-commit-views` | GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF, each mode's SDC and the error-to-hold reports, each read back against the layout, and the LEF and Liberty copied into views/ |
| `make own-checks` | Scan shift, four-state reset, upsets, the retire-in-rollback proof, SLVT share, error-to-hold report, clock transition |
| `make campaign`, `make campaign-gates` | The error-injection campaign on the RTL, and its injections on the routed netlist |
| `make hold-classes`, `make cell-count`, `make cell-breakdown` | Hold buffers by path class, cells by unit, and placed cells by origin (after `make hold-classes`) |
| `make unit-picture` | The final layout with each unit in its own colour, or a list of instances (`PICTURE_INSTANCES`) over grey |
| `make model` | The Murphi protocol models, outside CI (about 18 minutes on two threads), `make -C murphi model-1.1 variants-1.1` for release 1.1 (about 12 and 6 minutes on four threads), and `make -C murphi model-1.4 variants-1.4` for release 1.4 (about 6 minutes and 1 minute on four threads) |
| `make eco-source`, `make eco-edit`, `make eco-proof` | Release 1.1's patched sources, the edit of the 1.0 routed netlist, and its register-by-register proof |
| `make eco-final`, `make eco-handoff`, `make eco-commit-views` | The ECO layout on the 1.0 routed database, its hand-off views, and its LEF and Liberty into views/release_1_1/ |
| `make signoff-eco`, `make own-checks-eco`, `make eco-rerouted` | The ECO's sign-off run and own checks, and the nets whose wires differ from 1.0, by cause |
| `make ci-eco`, `make campaign-eco`, `make campaign-eco-on-1.0`, `make campaign-gates-eco` | Release 1.1's short checks (part of `make ci`), its campaign, its failing cases on the 1.0 RTL, and its injections on the ECO netlist |
| `make grade-source`, `make grade-TARGET` | Release 1.2's sources, and any flow target on the grade's folder, constraints (constraints/1ghz), settings and cells, such as `grade-final` or `grade-handoff` |
| `make grade-commit-views`, `make signoff-1ghz`, `make own-checks-1ghz` | The grade's LEF and Liberty into views/release_1_2/, its sign-off run, and its own checks (the ECO's, with dead cells, gate-level campaign and hand-off read-back) |
| `make lp-source`, `make lp-TARGET` | Release 1.3's sources (release 1.1's with lp/'s patches), and any grade target on its folder and settings, such as `lp-final`, `lp-handoff` or `lp-commit-views` |
| `make signoff-1ghz-lp`, `make own-checks-1ghz-lp` | Its sign-off run and own checks (the grade's, with the macro gate enables, the macro model's flips and the leakage bound) |
| `make lp-macro-clock`, `make lp-hold-classes`, `make lp-cell-breakdown` | Its macro clock pins against their registers, hold buffers by class, and cells by the stage that added them |
| `make spares-final`, `make own-checks-1ghz-lp-spares`, `make signoff-1ghz-lp-spares` | Release 1.4's spare-cell base on release 1.3's routed database (after `make lp-final`), its own checks, and its sign-off run with them |
| `make metal-eco-synth`, `make metal-eco-edit`, `make metal-eco-proof` | The patched RTL's synthesis, the edit of the base, and its register-by-register proof |
| `make metal-eco-final`, `make metal-eco-masks`, `make metal-eco-handoff`, `make metal-eco-commit-views` | The metal-only ECO's layout, the masks that differ from the base's GDS, its hand-off views, and its LEF and Liberty into views/release_1_4/ |
| `make own-checks-1ghz-lp-metal-eco`, `make signoff-1ghz-lp-metal-eco`, `make ci-metal-eco` | The ECO's own checks, its sign-off run with them, and its short checks (part of `make ci`) |
| `make check-clock-transition`, `make check-dead-outputs` | Transition at every clock pin at SS against 70 ps (`OWN_DEF`), and cells that drive nothing in a netlist (`OWN_NETLIST`) |
| `make grade-start` | The 850 MHz layouts of releases 1.0 and 1.1 timed at 1.0 ns with no repair, by path class (run 010) |
