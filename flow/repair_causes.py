import argparse
import collections
import csv
import os
import re
import sys

CAUSES = ("fanout", "capacitance", "slew", "tie", "no limit broken")


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(pin):
    return pin.replace("\\", "")


def read_violations(path):
    """Pins over each limit in a report_check_types -violators report."""
    section = None
    pins = {"slew": set(), "capacitance": set(), "fanout": set()}
    with open(path) as handle:
        for line in handle:
            heading = re.match(r"^max (slew|capacitance|fanout)\s*$", line)
            if heading:
                section = heading.group(1)
                continue
            if section and "VIOLATED" in line:
                pins[section].add(plain(line.split()[0]))
    return pins


def cause_by_root(folder):
    """Cause of each driver pin's repairs, from the placement before repair."""
    violations = read_violations(os.path.join(folder, "checks_placed.txt"))
    driver_of = {plain(row["pin"]): plain(row["driver"]) for row in read_table(os.path.join(folder, "loads_placed.tsv"))}
    nets = {plain(row["driver"]): row for row in read_table(os.path.join(folder, "nets_placed.tsv"))}
    broken = collections.defaultdict(set)
    for kind, pins in violations.items():
        for pin in pins:
            broken[driver_of.get(pin, pin)].add(kind)
    causes = {}
    for driver, row in nets.items():
        kinds = broken.get(driver, set())
        if "fanout" in kinds:
            causes[driver] = "fanout"
        elif "capacitance" in kinds:
            causes[driver] = "capacitance"
        elif "slew" in kinds:
            causes[driver] = "slew"
        elif row["driver_cell"].startswith("TIE"):
            causes[driver] = "tie"
        else:
            causes[driver] = "no limit broken"
    return causes, violations


def kind(master):
    if master.startswith("TIE"):
        return "tie"
    return "inverter" if master.startswith("INV") else "buffer"


def table(title, header, rows):
    print(title)
    print("-" * len(title))
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    print("  ".join("=" * width for width in widths))
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print("  ".join("=" * width for width in widths))
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print("  ".join("=" * width for width in widths))
    print()


def main():
    parser = argparse.ArgumentParser(description="Repair cells by step, by cause and by the net they serve")
    parser.add_argument("--report", required=True, help="folder that flow/repair_causes.tcl wrote")
    parser.add_argument("--causes", help="folder of a run from before repair (REPAIR_PLACEMENT=bare); default --report")
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    cells = read_table(os.path.join(args.report, "repair_cells.tsv"))
    roots = {plain(row["root"]): row for row in read_table(os.path.join(args.report, "roots.tsv"))}
    cause_folder = args.causes or args.report
    if not os.path.exists(os.path.join(cause_folder, "checks_placed.txt")):
        sys.exit(f"no checks_placed.txt in {cause_folder}: give --causes with a folder of a bare run")
    causes, violations = cause_by_root(cause_folder)

    # BY STEP
    steps = collections.OrderedDict()
    for cell in cells:
        entry = steps.setdefault(cell["stage"], collections.Counter())
        entry[kind(cell["master"])] += 1
        entry["area"] += float(cell["area_um2"])
    rows = [(step, entry["buffer"], entry["inverter"], entry["tie"], f"{entry['area']:.1f}") for step, entry in steps.items()]
    rows.append(("total", *(sum(e[k] for e in steps.values()) for k in ("buffer", "inverter", "tie")),
                 f"{sum(e['area'] for e in steps.values()):.1f}"))
    table("Repair cells by step", ("Step", "Buffers", "Inverters", "Tie cells", "Area (um2)"), rows)

    print("Pins over a limit before repair: " + ", ".join(f"{kind_} {len(pins)}" for kind_, pins in violations.items()))
    print()

    # BY CAUSE
    by_cause = collections.OrderedDict((name, collections.Counter()) for name in CAUSES + ("port", "setup"))
    nets_by_cause = collections.defaultdict(set)
    per_root = collections.defaultdict(collections.Counter)
    for cell in cells:
        root = plain(cell["root"])
        if cell["stage"] == "port":
            cause = "port"
        elif cell["stage"] == "timing":
            cause = "setup"
        else:
            cause = causes.get(root, "no limit broken")
        by_cause[cause][kind(cell["master"])] += 1
        by_cause[cause]["area"] += float(cell["area_um2"])
        nets_by_cause[cause].add(root)
        per_root[root]["cells"] += 1
        per_root[root][kind(cell["master"])] += 1
        per_root[root]["area"] += float(cell["area_um2"])
        per_root[root][cause] += 1
    rows = [(cause, len(nets_by_cause[cause]), entry["buffer"], entry["inverter"], f"{entry['area']:.1f}")
            for cause, entry in by_cause.items() if entry]
    table("Repair cells by cause of their net", ("Cause", "Nets", "Buffers", "Inverters", "Area (um2)"), rows)

    # BY SIZE OF THE SERVED NET
    bands = ((1, 8), (9, 32), (33, 128), (129, 512), (513, 10 ** 9))
    band_rows = []
    for low, high in bands:
        members = [root for root in per_root if low <= int(roots.get(root, {}).get("leaf_loads", 0) or 0) <= high]
        band_rows.append((f"{low}-{high}" if high < 10 ** 9 else f"{low}+", len(members),
                          sum(per_root[root]["cells"] for root in members),
                          f"{sum(per_root[root]['area'] for root in members):.1f}"))
    table("Repair cells by loads of the served net", ("Leaf loads", "Nets", "Cells", "Area (um2)"), band_rows)

    # BY UNIT
    by_unit = collections.Counter()
    for root, entry in per_root.items():
        by_unit[roots.get(root, {}).get("load_unit", "-")] += entry["cells"]
    table("Repair cells by the unit of most of their loads", ("Unit", "Cells"), by_unit.most_common())

    # TOP NETS
    rows = []
    for root, entry in sorted(per_root.items(), key=lambda item: -item[1]["cells"])[:args.top]:
        info = roots.get(root, {})
        cause = max((c for c in CAUSES + ("port", "setup") if entry[c]), key=lambda c: entry[c])
        rows.append((root, info.get("driver_cell", "?"), info.get("load_unit", "?"), info.get("leaf_loads", "?"),
                     info.get("span_um", "?"), entry["buffer"], entry["inverter"], f"{entry['area']:.2f}", cause))
    table(f"Top {args.top} served nets by repair cells",
          ("Root driver", "Driver cell", "Unit", "Leaf loads", "Span (um)", "Buffers", "Inverters", "Area (um2)", "Cause"),
          rows)


if __name__ == "__main__":
    main()
