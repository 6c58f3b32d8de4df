#!/usr/bin/env python3
"""Power of a layout by class, from sign-off's power report of each instance."""
import argparse
import csv
import re
import sys

CLASSES = [
    ("macros, Liberty", "macro"),
    ("macros, stated", "stated"),
    ("clock gates", "gate"),
    ("clock tree buffers", "tree"),
    ("registers", "register"),
    ("hold buffers", "hold"),
    ("repair and port buffers", "repair"),
    ("planned scan-enable tree", "planned"),
    ("spare cells", "spare"),
    ("logic", "logic"),
    ("fill, taps and decaps", "physical"),
]


def classify(name, cell):
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("tree_scan_en_"):
        return "planned"
    if cell.startswith("fakeram_"):
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "tree"
    if re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
        return "register"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"(rebuffer|split|load_slew|max_cap|max_length|input|output|wire)\d", name):
        return "repair"
    return "logic"


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "macro" if cell.startswith("fakeram_") else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, required=True, help="power stated for each macro instance")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    totals = {key: [0, 0.0, 0.0, 0.0] for _, key in CLASSES}
    leakage = {}
    rows = 0
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"FAIL {args.instances} has no column {field}")
        for row in reader:
            rows += 1
            try:
                internal, switching, leak = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
            except ValueError:
                sys.exit(f"FAIL unparsed line {rows + 1} of {args.instances}")
            key = classify(row["instance"], row["cell"])
            entry = totals[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leak
            leakage[flavour(row["cell"])] = leakage.get(flavour(row["cell"]), 0.0) + leak
    if not rows:
        sys.exit(f"FAIL {args.instances} holds no instance")
    macros = totals["macro"][0]
    totals["stated"] = [macros, macros * args.macro_mw, 0.0, 0.0]

    width = 25
    rule = "=" * width + "  " + "  ".join(["=" * 9] * 5)
    print(args.title or "Power by class, mW")
    print()
    print(rule)
    print(f"{'Class':<{width}}  {'Cells':>9}  {'Internal':>9}  {'Switching':>9}  {'Leakage':>9}  {'Total':>9}")
    print(rule)
    grand = [0, 0.0, 0.0, 0.0]
    for label, key in CLASSES:
        count, internal, switching, leak = totals[key]
        grand = [grand[0] + (count if key != "stated" else 0), grand[1] + internal, grand[2] + switching, grand[3] + leak]
        print(f"{label:<{width}}  {count:>9}  {internal:>9.3f}  {switching:>9.3f}  {leak:>9.3f}  {internal + switching + leak:>9.3f}")
    print(rule)
    print(f"{'Total':<{width}}  {grand[0]:>9}  {grand[1]:>9.3f}  {grand[2]:>9.3f}  {grand[3]:>9.3f}  "
          f"{grand[1] + grand[2] + grand[3]:>9.3f}")
    print(rule)
    print()
    print("Leakage by flavour, mW: " + ", ".join(f"{key} {value:.4f}" for key, value in sorted(leakage.items())))


if __name__ == "__main__":
    main()
