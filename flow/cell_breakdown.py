#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import read_lef_sizes, read_netlist  # noqa: E402

# Cells that layout adds, by the names that each step gives them. Tie cells are told by their LEF class.
ADDED = [
    ("spare cells", r"spare_\w+"),
    ("planned scan-enable tree buffers", r"tree_scan_en_\w+"),
    ("port buffers", r"(input|output)\d+"),
    ("scan-in port buffers", r"scan_in_buffer_\d+"),
    ("error_hold tree buffers", r"hold_\d+_\w+"),
    ("hold buffers", r"hold\d+"),
    ("clock tree buffers", r"clkbuf_\w+"),
    ("repair buffers and inverters", r"(rebuffer|load_slew)\d+"),
]
STAGE_NAMES = {
    "2_1_floorplan": "floorplan",
    "2_3_scan_swap": "scan swap",
    "2_4_spares": "spares and planned trees",
    "3_1_global_place": "global placement",
    "3_2_scan_stitch": "scan stitching",
    "3_3_hold_tree": "error_hold tree",
    "3_4_detail_place": "detailed placement",
    "4_1_cts": "clock tree",
    "5_1_grt": "global route",
    "5_2_route": "detailed route",
    "5_3_eco": "ECO",
    "6_1_fill": "fill",
    "final": "fill",
}


def lef_classes(paths):
    """CLASS of every MACRO in the LEF files."""
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:])
                master = None
    return classes


def read_components(path):
    """Instance name to master, from the COMPONENTS section of a DEF. Escapes are dropped from names."""
    components = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    raise SystemExit(f"{path}: no complete COMPONENTS section")


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else ""


def function(master):
    """The master without its threshold and drive strength, e.g. AO21 of AO21x2_ASAP7_75t_L."""
    return re.sub(r"x(p?\d+)f?$", "", re.sub(r"_ASAP7_75t_\w+$", "", master))


def stage_label(path):
    stem = Path(path).stem
    return STAGE_NAMES.get(stem, stem)


def main():
    parser = argparse.ArgumentParser(
        description="Sorts the placed cells of the final layout by origin, from the synthesized netlist and the "
                    "DEF of every layout stage.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stages", nargs="+", required=True, help="DEF of each stage in flow order, the final one last")
    parser.add_argument("--hold-classes", required=True, help="report of make hold-classes on the same layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.hold_classes, *args.stages]:
        if not Path(path).is_file():
            raise SystemExit(f"missing {path}")
    classes = lef_classes(args.lef)
    sizes = read_lef_sizes(args.lef)
    _, instances = read_netlist(args.netlist, args.top)
    synthesized = {name.replace("\\", ""): master for master, name in instances}
    for master in set(synthesized.values()):
        if master not in classes:
            raise SystemExit(f"no LEF class for {master}")

    def placed(master):
        return classes[master] != "BLOCK" and not classes[master].startswith(("CORE SPACER", "CORE WELLTAP"))

    stages = [(path, read_components(path)) for path in args.stages]
    final_path, final = stages[-1]
    for master in set(final.values()):
        if master not in classes:
            raise SystemExit(f"{final_path}: no LEF class for {master}")

    # PLACED CELLS BY ORIGIN
    # A cell new in layout belongs to the first stage whose DEF holds it.
    synthesis_cells = sum(1 for master in synthesized.values() if placed(master))
    removed = Counter()
    for name, master in synthesized.items():
        if placed(master) and name not in final:
            gone = next(stage_label(path) for path, components in stages if name not in components)
            removed[(gone, function(master))] += 1
    origins = Counter()
    unknown = []
    for name, master in final.items():
        if not placed(master) or name in synthesized:
            continue
        first = next(stage_label(path) for path, components in stages if name in components)
        if classes[master].startswith("CORE TIE") and not name.startswith("spare_"):
            origins[("tie cells split off by repair", first)] += 1
            continue
        for label, pattern in ADDED:
            if re.fullmatch(pattern, name):
                origins[(label, first)] += 1
                break
        else:
            origins[("other cells new in layout", first)] += 1
            unknown.append(name)
    placed_total = sum(1 for master in final.values() if placed(master))
    if placed_total != synthesis_cells - sum(removed.values()) + sum(origins.values()):
        raise SystemExit(f"{final_path}: the origins do not add up to its {placed_total} placed cells")

    # SYNTHESIS CELLS CHANGED IN LAYOUT
    changes = Counter()
    for name, master in synthesized.items():
        if not placed(master) or name not in final:
            continue
        now = final[name]
        if master == now:
            changes["unchanged"] += 1
        elif function(master) != function(now):
            same = now.startswith("SDFHx1_") and threshold(master) == threshold(now)
            changes["flops swapped to scan flops" if same else "flops swapped to scan flops, then sized or moved to LVT"] += 1
        elif function(master) == "ICG":
            changes["clock gates sized"] += 1
        elif threshold(master) != threshold(now) and re.sub(r"_ASAP7.*", "", master) == re.sub(r"_ASAP7.*", "", now):
            changes["gates moved to another threshold"] += 1
        elif threshold(master) != threshold(now):
            changes["gates sized and moved to another threshold"] += 1
        else:
            changes["gates sized"] += 1

    # CELLS OUTSIDE THE PLACED COUNT
    outside = Counter()
    outside_area = Counter()
    for name, master in final.items():
        if placed(master):
            continue
        if classes[master] == "BLOCK":
            label = "checkpoint macros"
        elif classes[master].startswith("CORE WELLTAP"):
            label = "end caps (row ends)" if name.startswith("PHY_EDGE_ROW") else "well taps"
        elif master.startswith("DECAP"):
            label = "decap cells"
        else:
            label = "filler cells"
        outside[label] += 1
        outside_area[label] += sizes[master][0] * sizes[master][1]

    # PLACED CELLS AT EACH STAGE
    growth = [(stage_label(path), sum(1 for master in components.values() if placed(master)))
              for path, components in stages]

    # HOLD BUFFERS BY CLASS
    hold_rows = []
    for line in open(args.hold_classes):
        words = line.split()
        if len(words) >= 4 and words[0] in ("scan", "functional", "macros", "ports"):
            hold_rows.append((words[0], int(words[1]), int(words[2]), words[3]))
    hold_buffers = sum(count for (label, _), count in origins.items() if label == "hold buffers")
    if len(hold_rows) != 4 or sum(row[2] for row in hold_rows) != hold_buffers:
        raise SystemExit(f"{args.hold_classes} does not give the {hold_buffers} hold buffers of {final_path}")

    # REPORT
    def table(header, rows, title=None):
        lines = [f".. list-table::{(' ' + title) if title else ''}", "   :header-rows: 1", ""]
        for row in [header, *rows]:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}".rstrip() for cell in row[1:]]
        return lines + [""]

    rows = [("synthesis", "netlist", f"{synthesis_cells:,}",
             "every instance of the synthesized netlist but the macros")]
    order = [stage_label(path) for path, _ in stages]
    for stage in sorted({stage for stage, _ in removed}, key=order.index):
        kinds = sorted(((count, kind) for (gone, kind), count in removed.items() if gone == stage), reverse=True)
        rows.append(("synthesis cells removed", stage, f"-{sum(count for count, _ in kinds):,}",
                     "netlist names absent from this stage on (" +
                     ", ".join(f"{count} {kind}" for count, kind in kinds) + ")"))
    patterns = dict(ADDED)
    for (label, stage), count in sorted(origins.items(), key=lambda item: (order.index(item[0][1]), item[0][0])):
        how = "LEF class CORE TIEHIGH or TIELOW, new in layout" if label.startswith("tie") else \
            f"name ``{patterns[label]}``" if label in patterns else "no known name: " + ", ".join(unknown[:5])
        rows.append((label, stage, f"+{count:,}", how))
    rows.append(("placed cells", final_path, f"{placed_total:,}", "all but macros, taps, end caps, decap and filler"))

    text = [
        "Cell breakdown",
        "==============",
        "",
        *textwrap.wrap(
            f"Written by ``flow/cell_breakdown.py`` (``make cell-breakdown``) from the synthesized netlist "
            f"``{args.netlist}`` and the DEF of each layout stage, the last being ``{final_path}``. A cell of the "
            "netlist keeps its name through layout, and a cell that layout adds belongs to the first stage whose "
            "DEF holds it. Cells are told apart by instance name and by the LEF class of their master.", 100),
        "",
        "Placed cells by origin",
        "----------------------",
        "",
        *table(("Origin", "Stage", "Cells", "Counted as"), rows),
        "Synthesis cells changed in layout",
        "---------------------------------",
        "",
        "Each cell of the netlist that stays in the final DEF, by how its master changed.",
        "",
        *table(("Change", "Cells"), [(label, f"{count:,}") for label, count in sorted(
            changes.items(), key=lambda item: -item[1])]),
        "Hold buffers by class",
        "---------------------",
        "",
        f"From ``{args.hold_classes}``, whose total equals the hold buffers above.",
        "",
        *table(("Class", "Chains", "Buffers", "Worst hold (ps)"),
               [(label, f"{chains:,}", f"{buffers:,}", worst) for label, chains, buffers, worst in hold_rows]),
        "Cells outside the placed count",
        "------------------------------",
        "",
        *table(("Cells", "Count", "Area (um2)"), [(label, f"{count:,}", f"{outside_area[label]:,.1f}")
                                                  for label, count in sorted(outside.items())]),
        "Placed cells at each stage",
        "--------------------------",
        "",
        *table(("Stage", "Placed cells", "Change"),
               [(label, f"{count:,}", f"{count - growth[index - 1][1]:+,}" if index else "")
                for index, (label, count) in enumerate(growth)]),
    ]
    Path(args.output).write_text("\n".join(text).rstrip() + "\n")
    print("\n".join(text))
    if unknown:
        print(f"{len(unknown)} cells new in layout have no known name, such as {unknown[0]}")


if __name__ == "__main__":
    main()
