#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import read_lef_sizes, read_netlist  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def unit_modules(rtl_top):
    """Instance name -> module name of the top's instances, from its RTL."""
    text = Path(rtl_top).read_text()
    return dict((instance, module) for module, instance in
                re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text, re.M))


def main():
    parser = argparse.ArgumentParser(
        description="Counts the cells of a synthesized netlist by unit (top-level instance) and by threshold flavour.")
    parser.add_argument("--netlist", required=True, help="flat netlist whose cell names begin with their unit")
    parser.add_argument("--flat-netlist", required=True, help="the flow's own netlist, for the totals")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    modules = unit_modules(args.rtl_top)
    _, instances = read_netlist(args.netlist, args.top)
    cells, registers, area = Counter(), Counter(), Counter()
    for master, name in instances:
        unit = name.split(".")[0] if name.split(".")[0] in modules else "top"
        cells[unit] += 1
        registers[unit] += master.startswith(("DFF", "SDF"))
        area[unit] += sizes[master][0] * sizes[master][1]
    _, flat = read_netlist(args.flat_netlist, args.top)
    flavours = Counter(re.search(r"_ASAP7_75t_(SL|L|R)$", master).group(1)
                       for master, _ in flat if re.search(r"_ASAP7_75t_(SL|L|R)$", master))

    rows = [(unit, modules.get(unit, "floralarch_fpu"), cells[unit], registers[unit], area[unit])
            for unit in sorted(cells, key=lambda unit: -cells[unit])]
    width = [max(len(str(row[i])) for row in rows + [("Unit", "Module", "Cells", "Registers", "Area (um2)")])
             for i in range(5)]
    width[4] = max(width[4], 10)
    rule = "  ".join("=" * w for w in width)

    def line(values):
        return "  ".join(str(v).ljust(w) if i < 2 else str(v).rjust(w) for i, (v, w) in enumerate(zip(values, width)))

    text = [
        "Cell count by unit",
        "==================",
        "",
        f"Written by ``flow/unit_count.py`` (``make cell-count``) from the first synthesis of the RTL at the SS",
        "corner. The units are the instances of the top module. The count comes from a build that keeps the",
        "module borders as names only, with logic still optimised across them, so that each cell can be",
        f"given to its unit. That build has {sum(cells.values())} cells. The flat netlist that the flow lays out",
        f"has {len(flat)} cells, and scan flops, clock tree and repair buffers come on top in layout.",
        "",
        rule,
        line(("Unit", "Module", "Cells", "Registers", "Area (um2)")),
        rule,
    ]
    text += [line((u, m, c, r, f"{a:.1f}")) for u, m, c, r, a in rows]
    text += [rule, line(("total", "", sum(cells.values()), sum(registers.values()), f"{sum(area.values()):.1f}")), rule, ""]
    text += ["The flat netlist by threshold flavour:", "",
             "=======  =======  =======", "Flavour    Cells    Share", "=======  =======  ======="]
    total = sum(flavours.values())
    for key in ("R", "L", "SL"):
        text.append(f"{FLAVOURS[key]:<7}  {flavours[key]:>7}  {100.0 * flavours[key] / total:>6.1f}%")
    text += ["=======  =======  =======", ""]
    Path(args.output).write_text("\n".join(text))
    print("\n".join(text))


if __name__ == "__main__":
    main()
