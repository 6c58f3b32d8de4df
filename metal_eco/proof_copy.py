"""Writes a copy of a netlist for the equivalence proof, with each unused spare flop replaced by a tie cell.

An unused spare flop holds a tied-low input and drives only the scan chain, which the proof holds still
(scan_en low). The checker still asks for a partner of every register whose output reaches a pin, so in the
copy a tie cell drives the flop's output net instead. A spare flop whose data input is not its group's tie
net is kept.
"""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--prefix", default="spare_")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
opened = kept = 0


def open_output(match):
    global opened, kept
    body = match.group(3)
    data = re.search(r"\.D\(([^()]*)\)", body)
    if not data or not data.group(1).strip().endswith("_tie"):
        kept += 1
        return match.group(0)
    output = re.search(r"\.QN\(([^()]*)\)", body)
    opened += 1
    if not output or not output.group(1).strip():
        return "\n"
    return f"\n TIELOx1_ASAP7_75t_R {match.group(2)}.L({output.group(1)}){match.group(4)}"


pattern = re.compile(r"(\n\s*SDFH\w*\s+)(" + re.escape(arguments.prefix) + r"\S*\s*\()(.*?)(\);)", re.S)
text = pattern.sub(open_output, text)
if opened == 0:
    raise SystemExit(f"proof copy: no unused spare flop in {arguments.netlist}")
Path(arguments.output).write_text(text)
print(f"proof copy: {opened} unused spare flops replaced by tie cells, {kept} spare flops in use")
