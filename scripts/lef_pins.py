#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", re.M)
PIN = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)
SHAPE = re.compile(r"LAYER (\S+)\s*;\s*RECT ([^;]+);")
DIRECTION = re.compile(r"DIRECTION (\S+)")


def abstract(path):
    """Outline and the pins of a LEF abstract: direction and shapes of each, in file order."""
    text = Path(path).read_text()
    size = SIZE.search(text)
    pins = {}
    for name, body in PIN.findall(text):
        direction = DIRECTION.search(body)
        shapes = [(layer, " ".join(rect.split())) for layer, rect in SHAPE.findall(body)]
        pins[name] = (direction.group(1) if direction else None, shapes)
    return (size.groups() if size else None), pins


def main():
    parser = argparse.ArgumentParser(description="Outline, pins and pin order of a LEF abstract against another's.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    for path in (args.reference, args.lef):
        if not Path(path).is_file():
            print(f"FAIL no file {path}")
            return 1
    reference_size, reference = abstract(args.reference)
    size, pins = abstract(args.lef)
    faults = []
    if reference_size is None or size is None:
        faults.append("no SIZE in the abstract")
    elif size != reference_size:
        faults.append(f"outline {size[0]} x {size[1]} um, not {reference_size[0]} x {reference_size[1]} um")
    if not reference or not pins:
        faults.append("no pins read")
    for name in reference.keys() - pins.keys():
        faults.append(f"pin {name} missing")
    for name in pins.keys() - reference.keys():
        faults.append(f"pin {name} not in the reference")
    for name in sorted(reference.keys() & pins.keys()):
        if pins[name] != reference[name]:
            faults.append(f"pin {name} differs: {pins[name]} against {reference[name]}")
    if not faults and list(pins) != list(reference):
        faults.append("pin order differs")
    print(f"{args.lef}: {len(pins)} pins against {len(reference)} in {args.reference}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"outline, pins and pin order equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
