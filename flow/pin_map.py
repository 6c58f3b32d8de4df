#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import read_def, read_settings  # noqa: E402


def edge_of(x, y, die):
    x1, y1, x2, y2 = die
    distances = {"north": y2 - y, "south": y - y1, "west": x - x1, "east": x2 - x}
    return min(distances, key=distances.get)


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name.replace("\\", ""))
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser(description="Writes the pin map, the keep-out and the supply pins of a "
                                                 "placed DEF as reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file, with_nets=False)
    settings = read_settings(args.settings)
    um = design.um

    # SIGNAL PINS
    # Consecutive pins of one bus on one edge and layer make a group, in the order along the edge:
    # west to east on the north and south edges, north to south on the west and east edges.
    pins = []
    for name, pin in design.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["x"], pin["y"], design.die)
        along = pin["x"] if edge in ("north", "south") else -pin["y"]
        pins.append((edge, along, name, pin))
    groups = []
    for edge, along, name, pin in sorted(pins):
        bus, bit = bus_of(name)
        position = um(pin["x"] if edge in ("north", "south") else pin["y"])
        layer = pin["layers"][0] if pin["layers"] else "-"
        if groups and groups[-1]["edge"] == edge and groups[-1]["bus"] == bus and groups[-1]["layer"] == layer:
            group = groups[-1]
            group["count"] += 1
            group["last"] = position
            if bit is not None:
                group["bits"].append(bit)
        else:
            groups.append({"edge": edge, "bus": bus, "layer": layer, "count": 1, "first": position,
                           "last": position, "bits": [] if bit is None else [bit]})

    lines = [".. Written by flow/pin_map.py from the final DEF; do not edit.", "",
             ".. list-table:: Signal pins, in order along each edge", "   :header-rows: 1", "",
             "   * - Edge", "     - Pins", "     - Layer", "     - Count", "     - From (um)", "     - To (um)"]
    for group in groups:
        bits = group["bits"]
        label = f"``{group['bus']}``"
        if bits:
            label = f"``{group['bus']}[{bits[0]}]`` to ``[{bits[-1]}]``" if len(bits) > 1 else \
                f"``{group['bus']}[{bits[0]}]``"
        lines += [f"   * - {group['edge']}", f"     - {label}", f"     - {group['layer']}",
                  f"     - {group['count']}", f"     - {group['first']:.3f}", f"     - {group['last']:.3f}"]

    # KEEP-OUT
    size = settings["keepout_layers"]
    boxes = {kind: (x1, y1, x2, y2) for kind, x1, y1, x2, y2 in design.blockages if kind == "PLACEMENT"
             and x2 - x1 == round(settings["keepout_size"] * design.units)}
    if "PLACEMENT" not in boxes:
        raise SystemExit(f"{args.def_file}: no placement blockage of the keep-out's size")
    x1, y1, x2, y2 = boxes["PLACEMENT"]
    die = design.die
    lines += ["", f"The keep-out is the box ({um(x1):.3f}, {um(y1):.3f}) to ({um(x2):.3f}, {um(y2):.3f}) um in a "
                  f"die of {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, with no cells and no metal "
                  f"on {', '.join(size)}."]

    # SUPPLY PINS
    lines += ["", ".. list-table:: Supply pins", "   :header-rows: 1", "", "   * - Net", "     - Layer",
              "     - Straps", "     - Width (um)", "     - Pitch (um)", "     - Centres, x (um)", "     - y (um)"]
    text = Path(args.def_file).read_text()
    for net in ("VDD", "VSS"):
        match = re.search(rf"^\s*- {net} \+ NET {net}.*?;", text, re.S | re.M)
        if not match:
            raise SystemExit(f"{args.def_file}: no supply pin {net}")
        statement = match.group(0)
        origin = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        ox, oy = int(origin.group(1)), int(origin.group(2))
        rects = [(m.group(1), *map(int, m.groups()[1:]))
                 for m in re.finditer(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        layer = {rect[0] for rect in rects}
        centres = sorted((ox + (rect[1] + rect[3]) / 2) / design.units for rect in rects)
        width = {(rect[3] - rect[1]) / design.units for rect in rects}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        y_low = min(oy + rect[2] for rect in rects) / design.units
        y_high = max(oy + rect[4] for rect in rects) / design.units
        lines += [f"   * - {net}", f"     - {', '.join(sorted(layer))}", f"     - {len(rects)}",
                  f"     - {', '.join(f'{w:.3f}' for w in sorted(width))}",
                  f"     - {', '.join(f'{p:.2f}' for p in sorted(pitches))}",
                  f"     - {centres[0]:.2f} to {centres[-1]:.2f}", f"     - {y_low:.3f} to {y_high:.3f}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"pin map: {len(pins)} signal pins in {len(groups)} groups, written to {args.output}")


if __name__ == "__main__":
    main()
