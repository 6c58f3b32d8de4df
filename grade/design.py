"""Writes the grade's design.json from release 1.1's: its clock period, the bench at that period, and its constraints."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="release 1.1's description of the grade's sources")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", nargs="+", required=True)
parser.add_argument("--extra-run", action="append", default=[], metavar="PLUSARGS",
                    help="a bench run of the grade's own, after release 1.1's runs (repeatable)")
parser.add_argument("--drop-run", action="append", default=[], metavar="PLUSARGS",
                    help="a run of release 1.1 that the grade leaves out (repeatable)")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# The bench takes its clock period from +period_ns, so every run gets the grade's.
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1 or len(design["clocks"]) != 1:
    raise SystemExit(f"expected the one clock clk in {arguments.design}, found {design['clocks']}")
clocks[0]["period_ns"] = arguments.period_ns
clocks[0]["target_ns"] = arguments.period_ns
missing = [run for run in arguments.drop_run if run not in design["bench"]["plusargs"]]
if missing:
    raise SystemExit(f"{arguments.design} has no run {missing[0]!r} to leave out")
runs = [run for run in design["bench"]["plusargs"] if run not in arguments.drop_run] + arguments.extra_run
if any("period_ns=" in run for run in runs):
    raise SystemExit(f"a run of {arguments.design} already sets period_ns")
design["bench"]["plusargs"] = [f"{run} +period_ns={arguments.period_ns:g}" for run in runs]
design["flow"]["sdc"] = arguments.sdc

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
