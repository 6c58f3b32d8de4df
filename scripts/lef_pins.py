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


def edge(size, shapes):
    """The edge of the outline that a pin's shapes touch, or None."""
    width, height = (float(value) for value in size)
    for layer, rect in shapes:
        x1, y1, x2, y2 = (float(value) for value in rect.split())
        for name, touches in (("west", x1 <= 0.0), ("east", x2 >= width), ("south", y1 <= 0.0), ("north", y2 >= height)):
            if touches:
                return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Outline, pins and pin order of a LEF abstract against another's.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--outline", nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="an outline of the abstract's own: pins are then held to the reference's edge, layer, "
                             "direction and order, not to its places")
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
    elif args.outline and tuple(float(value) for value in size) != tuple(float(value) for value in args.outline):
        faults.append(f"outline {size[0]} x {size[1]} um, not {args.outline[0]} x {args.outline[1]} um")
    elif not args.outline and size != reference_size:
        faults.append(f"outline {size[0]} x {size[1]} um, not {reference_size[0]} x {reference_size[1]} um")
    if not reference or not pins:
        faults.append("no pins read")
    for name in reference.keys() - pins.keys():
        faults.append(f"pin {name} missing")
    for name in pins.keys() - reference.keys():
        faults.append(f"pin {name} not in the reference")
    for name in sorted(reference.keys() & pins.keys()):
        if args.outline and size is not None and reference_size is not None:
            direction, shapes = pins[name]
            reference_direction, reference_shapes = reference[name]
            here = (direction, [layer for layer, rect in shapes], edge(size, shapes))
            there = (reference_direction, [layer for layer, rect in reference_shapes], edge(reference_size, reference_shapes))
            if here != there:
                faults.append(f"pin {name} differs: direction, layers and edge {here} against {there}")
        elif pins[name] != reference[name]:
            faults.append(f"pin {name} differs: {pins[name]} against {reference[name]}")
    if not faults and list(pins) != list(reference):
        faults.append("pin order differs")
    print(f"{args.lef}: {len(pins)} pins against {len(reference)} in {args.reference}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        return 1
    if args.outline:
        print(f"outline {size[0]} x {size[1]} um, and pins on the edges and layers and in the order of {args.reference}")
    else:
        print(f"outline, pins and pin order equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
