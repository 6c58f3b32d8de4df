#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from layout_files import read_def  # noqa: E402

LIMIT = 0.32
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the placed cells of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        print(f"FAIL no layout {args.def_file}")
        return 1
    design = read_def(args.def_file, with_nets=False)
    flavours = Counter()
    others = Counter()
    unplaced = 0
    for master, status, *_ in design.components.values():
        match = FLAVOUR.search(master)
        if not match:
            others[master] += 1
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        if status not in ("PLACED", "FIXED", "COVER"):
            unplaced += 1
            continue
        flavours[match.group(1)] += 1

    # Macros are not kit cells and stay out of the count. Tap, filler and decap cells carry no logic, and
    # leaving them out can only raise the share.
    cells = sum(flavours.values())
    print(f"{args.def_file}: {cells} placed logic cells")
    for master, count in sorted(others.items()):
        print(f"not counted: {count} {master}")
    print("flavour  cells   share")
    for flavour in ("R", "L", "SL", "SRAM"):
        share = flavours[flavour] / cells if cells else 0.0
        print(f"{flavour:7}  {flavours[flavour]:6}  {share:6.1%}")

    faults = []
    if not cells:
        faults.append("no placed kit cell found")
    if unplaced:
        faults.append(f"{unplaced} cells are not placed")
    share = flavours["SL"] / cells if cells else 1.0
    if share > LIMIT:
        faults.append(f"SLVT share {share:.1%} is above {LIMIT:.0%}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"SLVT share {share:.1%}, at most {LIMIT:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
