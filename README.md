# Floralarch-FPU

Floralarch-FPU is the checkpointed binary floating-point unit of an SMT-2 mainframe core, hardened
flat on ASAP7 at 850 MHz (releases 1.0, 1.1 and 1.0.1) and at 1 GHz (releases 1.2 to 1.5). One fused
multiply-add pipeline executes binary64 and binary32 multiply-add, add, multiply and compare for both
threads at one operation per cycle. Every result is checked (port parity, mod-15 residues, predicted
parity, control parity), waits in an update buffer until the core retires it, and is then committed to
a checkpoint of both threads' vector registers in eight ECC-protected `fakeram_32x46` macros, from
which the unit restores its FPR copy and replays the failing operation after an error.

![Routed layout of release 1.5](doc/images/1ghz_compact_routed.png)

The routed layout of release 1.5 (run 027), the compact build, in an outline of 140.508 x 93.69 um,
10.2% smaller than release 1.0's, with release 1.0's pins on the same edges and in the same order. The
checkpoint macros stand in two columns in the south-west, either side of the ECC channel.

## Targets and results

The targets are the requirements'. Release 1.0.1 meets them at their 850 MHz clock with the
checkpoint macros scaled to each corner, and release 1.5, the latest layout, at 1 GHz with the port
budgets scaled to that period and in its smaller outline. Both carry the repairs of runs 026 and 027,
which releases 1.0 to 1.4 lack. Each figure comes from sign-off or, where marked, from an own check, on
the layouts of commits e7a8094 (release 1.0.1) and 880beda (release 1.5), which `make signoff` at
commit 6999d13 rebuilt byte for byte. Figures
through the checkpoint macros (paths, power, IR drop) are estimates, because the macros have a
typical-only view.

| Target | Requirement | Release 1.0.1 (run 027) | Release 1.5 (run 027) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS with 30 checks (`--record`), and 31 in its release run (record 18 of 18) | PASS with 29 checks (`--record`), and 30 in its release run (record 18 of 18) |
| Clock, setup at SS | 850 MHz (1,176 ps) | +13.0 ps, macros scaled | +19.1 ps at 1,000 ps |
| Hold at SS and FF | met | +25.8 ps (SS), +9.2 ps (FF) | +19.7 ps (SS), +9.2 ps (FF) |
| Uncertainty | setup 35 ps, hold 8 ps | in the SDC, held by sign-off | the same |
| Input delay | issue and completion 530 ps, load 470 ps, vector 590 ps | met | met at 450, 400 and 500 ps |
| Output delay | result and status 530 ps, checkstop 470 ps | met | met at 450 and 400 ps |
| Electrical limits | 120 ps data and 70 ps clock transition, 60 fF, fanout 32 | no pin over a limit, worst clock pin 56.1 ps (own check) | no pin over a limit, worst clock pin 56.2 ps (own check) |
| Error-to-hold path | one cycle, no exception | +141.6 ps at SS, 2,661 endpoints (own check) | +122.6 ps at SS, 2,690 endpoints (own check) |
| Issue to result | at most 8 cycles | 8 | 8 |
| Throughput | 1 operation per cycle | 1.0 | 1.0 |
| Error to replay | at most 24 cycles | 23 (release 1.0: 23 over 330 injections at every checker, run 006) | 24, and 13 gate-level injections and the masked checker-10 case recovered (own check) |
| SLVT share | at most 32% of cells | 0% (own check) | 3.7% (own check) |
| Static IR drop | at most 3% per rail | 1.39% | 0.92% |
| Power on the workload | at most 37.0 mW (release 1.5) | 46.45 mW | 36.73 mW, leakage 1.072 mW (own bound 1.094 mW) |
| Outline | 3:2; at most 13,200 um2 (release 1.5) | 148.28 x 98.82 um, 14,653 um2, 58.4% after layout | 140.508 x 93.69 um, 13,164 um2, 66.7% after layout |
| Size | about 50,000 placed cells | 55,830 | 59,022, of them 1,345 spares |
| Update-buffer depth | 6 to 12 entries | 12 | 12 |
| DRC, LVS | no class of error beyond a stock block's, LVS clean | 0 violations, clean | 0 violations, clean |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.8%, 99.7%, 28 of 30, 100% of control | 99.8%, 99.7%, 28 of 30, 100% of control |
| Scan | full scan | 8 chains shift (own check) | 8 chains of 8,172 flops shift, spare flops included (own check) |

## Releases

| Release | What it is | Layout commit | Run | Sign-off |
|---|---|---|---|---|
| 1.0 | The block at 850 MHz; superseded by 1.0.1 | be347f8 | 005, release run 007; 026 with the macros scaled | SIGNOFF PASS |
| 1.1 | ECO on 1.0's routed database that carries check bits to the writes; superseded | 15f31ff | 009; 026 with the macros scaled | SIGNOFF PASS |
| 1.2 | Release 1.1 at 1 GHz, a new layout; superseded | 054f88d | 013 | SIGNOFF PASS |
| 1.3 | Low-power build of the 1 GHz grade, at most 47.7 mW; superseded | 7e256da | 017 | SIGNOFF PASS |
| 1.4 base | Release 1.3 with 1,068 spare cells on free sites (`floralarch_fpu_1ghz_lp_spares`) | 6531692 | 019 | SIGNOFF PASS |
| 1.4 ECO | Metal-only ECO on the base (`floralarch_fpu_1ghz_lp_metal_eco`); superseded by 1.5 | 6531692 | 020 | SIGNOFF PASS |
| 1.5 | Release 1.4's function laid out anew in a slot 10% smaller, spares designed in, at most 37.0 mW, with the repairs of runs 026 and 027 (`floralarch_fpu_1ghz_compact`) | 880beda (earlier layouts d0f7fa7, 035a466) | 027 (026, 023) | SIGNOFF PASS, release run |
| 1.0.1 | Release 1.0 with the reset and injection repairs, two ECOs on its routed database, macros scaled (`floralarch_fpu_reset_eco`) | e7a8094 (reset edit alone cc9f336) | 027 (026) | SIGNOFF PASS, release run |

Releases 1.0 to 1.4 carry three faults found after release: a one-cycle reset taken in checkstop
lets the issue port take a packet during the reset sequence, from release 1.1 an INJECT of checker 10
never acts at the west write stage (run 026), and an injection of checkers 4 to 8 inverts its check
instead of forcing it, so on an item with a real error of the same checker it raises nothing (run
027). They keep their layouts and are superseded by release 1.0.1 at 850 MHz and release 1.5 at
1 GHz. Releases 1.0 and 1.1 are now signed off and
handed off with the macros scaled: sign-off meets it (+7.2 and +1.7 ps at SS), but on the router's
extraction their macro read path misses by 0.2 and 5.7 ps, which their Liberty views carry as minimum
periods of 1,176.2 and 1,181.7 ps.

`make signoff` from a clean clone of commit 6999d13 rebuilt the eight configurations and ran their
whole sign-off runs and own checks in 83 minutes, at most 36.5 GB of memory in use (run 028). All eight
gave SIGNOFF PASS, release 1.5's in its release run, and the final DEFs of releases 1.0, 1.1, 1.5 and
1.0.1 equal those signed off in run 027. Every own check passed but one, which stands in
`signoff/pending`: release 1.1's hand-off read-back, at -5.7 ps on its macro read path at the scaled
view (the miss above). The target therefore ends OPEN, and release 1.1 is not signed off in full.
Each release's figures, pictures and closed items are in [Releases](doc/releases.rst), and every run
is in [the runs table](runs/runs.rst).

CI (`.ci/run`) signs off the sources, bench, mutants and coverage of release 1.0 and runs its flow
through global placement with the equivalence proof and the early sign-off; it checks release 1.1's
and release 1.4's patched sources (bench, mutants, coverage, unit bench, short campaign); and it runs
release 1.5's flow through global placement with the floorplan check, the equivalence proof, the
early sign-off and its short campaign; it signs off release 1.0.1's sources, bench, mutants and
coverage; and it runs the repairs' tests on the RTL of releases 1.0 and 1.4, and the injection
test on the sources of releases 1.0.1 and 1.5 without the injection mend, where they must fail.
The layouts of releases 1.2 to 1.4 are frozen and signed off, and only `make signoff` rebuilds them. `.ci/run` passed in a clean clone of commit aea3035, with an
empty HOME, alone on the machine, in 647 s.

## What is open

Each item is described in [Releases, Open items](doc/releases.rst#open-items).

- Escapes that release 1.1 keeps. A normalize shift that loses no ones, or a rounding increment,
  leaves both parities equal, and three paths found in the review of 1.1 have no check (findings
  33, 36 and 38).
- The CK answer register of the non-arithmetic packets takes its parity from itself (specification,
  Release 1.1, What stays open). Its fix is out of reach of release 1.4's spares.
- With checker 10 masked, a failed transfer's FPR returns to its older value at the next recovery.
  Two cases that need a second fault still stop the unit, and a retire with an upset tag under a
  masked checker 1 still leaks its entry (specification, Release 1.4, The change).
- Releases 1.0 to 1.4 carry the reset and injection faults of run 026 and are superseded. On the
  router's extraction the layouts of releases 1.0 and 1.1 miss the scaled macro view by 0.2 and 5.7 ps,
  which their Liberty views carry; sign-off's extraction meets it.
- Release 1.5 keeps 36.73 mW against its 37.0 mW. Its clock tree's power moves by 0.3 mW between
  placements of nearly the same netlist, and its tree skews up to 45 ps where the grade allows 30
  (19.6 ps at sign-off). Its first routes overflow 5,945 tracks (release 1.3 4,701), and 10 control
  registers stand 8.0 to 9.8 um from a spare group.
- A weakness found in the review of the repairs and not mended, needing a second event in the same
  cycle: a one-shot injection of checker 2 or 3 in release 1.5 is not cleared when the first copy of
  the load-or-vector bit is upset.
- Release 1.0.1's injection edit copies a parity tree whole (140 cells) for sign-off's equivalence
  check, and the old tree's cells stay in place.
- The Python model injects checker 10 only at the retire, and the top-level bench's model names the
  wrong thread when a sticky checker-10 injection meets a retire and a transfer in one cycle (no run
  reaches it). The specification leaves open when ``checkstop`` falls after a reset.
- Release 1.5's repair buffering keeps its timing class and the fanout of the format bit and select
  lines, which are paths of the cycle, and synthesis times a looser clock than layout (run 022).
- The macros of releases 1.0 to 1.4 stand off the M4 tracks above each column's lowest (finding 90).
- Release 1.4's base has higher clock and port skews from its spare flops' own clocks, and its spare
  groups miss the ECC channel. Its locked bench keeps the campaign miss at ``port.write_restore``.
- 2,779 cells of 1.0 drive nothing in release 1.1, because the ECO keeps every 1.0 cell.
- The Murphi models leave out some upsets ([Protocol check](doc/protocol_check.rst), Release 1.1).
- Two datapath mutants survive, and change no output.
- Macro paths, power and IR drop are estimates, and the DRC deck ran on 36 of the die's 150 windows.
- Sign-off holds clock pins to the 120 ps data limit only, and an own check holds them to 70 ps.
- Sign-off's rtl check rests 3 or 4 compare points of each release on random cycles.
- Release 1.3's macro model lands its flips after the macro's edge only without cell delays.
- The first routes of releases 1.0, 1.1 and 1.2 overflow before the router's passes clear them.
- CI runs no flow of releases 1.2 to 1.4, whose layouts are frozen.
- The block has 55,678 placed cells in release 1.0.1 (58,572 in release 1.5, 1,345 spares included)
  against the requirements' 50,000 or so. No function was added or cut to reach a count.
- `make signoff` ends OPEN on release 1.1's hand-off read-back, the scaled macro view's miss on its
  layout, listed in `signoff/pending` (run 028); release 1.0's read-back, which its own checks do not
  hold, failed it by 0.2 ps (run 025). Every sign-off run passes.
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
| `make ci` | What CI runs for each release (above) |
| `make signoff` | Every release from synthesis to GDS and hand-off views, its whole sign-off run (release 1.5's with the release bars) and its own checks, in three streams with at most two sign-off steps at once, each logged in build/logs/ (`SIGNOFF_SERIAL=1` runs one at a time) |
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
| `make compact-source`, `make compact-TARGET` | Release 1.5's sources (release 1.4's with compact/'s patches), and any grade target on its folder and settings, such as `compact-final`, `compact-handoff` or `compact-commit-views` |
| `make signoff-1ghz-compact`, `make own-checks-1ghz-compact`, `make ci-compact` | Its sign-off run, its own checks (release 1.4's, with the spare report, the abstract's pins and the outline selftest), and its part of CI |
| `make reset-eco-source`, `make reset-eco-TARGET` | Release 1.0.1's sources (release 1.0's with reset_eco/'s patches), and any of release 1.1's ECO targets on its folder, constraints and views, such as `reset-eco-final`, `reset-eco-handoff` or `reset-eco-commit-views`; the layout targets need `make reset-eco-base-final` first |
| `make reset-eco-base-TARGET` | The same targets for release 1.0.1's reset edit alone on release 1.0's routed database, whose routed database the injection edit starts from |
| `make signoff-reset-eco`, `make own-checks-reset-eco`, `make ci-reset-eco`, `make reset-eco-picture` | Its sign-off run with its own checks, the own checks alone, its part of CI, and the picture of its added cells |
| `make check-repairs-on-1.0`, `make check-repairs-on-1.4` | The repairs' bench tests on the RTL before the repairs, where each must fail with its fault's line (part of CI) |
| `make check-inject-before-mend-1.5`, `make check-inject-before-mend-1.0.1` | The injection test on each release's sources with its injection patch taken out, where it must fail with its fault's line (part of CI) |
| `make scaled-macro-timing` | Releases 1.0 and 1.1 (`SCALED_TIMING_RELEASES` may add 1_0_1) in both modes at SS and FF with the macros scaled, on the router's extraction |
| `make campaign-compact`, `make campaign-compact-restore-case`, `make compact-spare-report`, `make compact-pin-map` | Its campaign, the kept `port.write_restore` sequences, the spares against the final layout, and the pin map of the integration notes |
