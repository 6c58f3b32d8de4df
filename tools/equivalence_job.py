#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def without_outputs(text, port):
    """The netlist with the output port made a wire, so that the proof does not compare it."""
    text = re.sub(rf"^(\s*)output\s+(\[[^\]]+\]\s*)?{port}\s*;", r"\1wire \2" + port + ";", text, count=1, flags=re.M)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    return text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]


def main():
    parser = argparse.ArgumentParser(
        description="Writes the job of the netlist-to-RTL proof, "
                    "with a copy of the netlist whose scan outputs are internal.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the job's working folder; inputs go one below it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--golden-netlist", help="prove against this netlist register by register instead of "
                                                 "against the RTL reference")
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    (folder / "net").mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    (folder / "net" / "net.v").write_text(without_outputs(text, "scan_out"))

    libs = ", ".join(f"'{lib}'" for lib in args.libs)
    if args.golden_netlist:
        # The ECO netlist against the synthesis of the patched RTL. Glitches on clocks and resets are not
        # looked for, since the routed netlist buffers them.
        (folder / "golden").mkdir(parents=True, exist_ok=True)
        golden = Path(args.golden_netlist).read_text()
        (folder / "golden" / "golden.v").write_text(without_outputs(golden, "scan_out"))
        job = f"""input_paths: ['golden/golden.v', 'net/net.v']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
registers: paired
control_rule: off
clock: ['clk']
constants: {{scan_en: 0}}
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
        (folder / "job.yaml").write_text(job)
        return
    job = f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {{scan_en: 0}}
hints: ['stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
