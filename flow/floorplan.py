#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import port_bits, read_lef_sizes, read_netlist, read_settings  # noqa: E402

SITE = "asap7sc7p5t"

# Pin segments by edge, as shares of the die edge: (edge, first share, last share, port prefixes)
PIN_SEGMENTS = [
    ("north", 0.03, 0.45, ["issue_", "compl_"]),
    ("north", 0.55, 0.97, ["result_", "status_", "checkstop"]),
    ("west", 0.55, 0.97, ["load_"]),
    ("west", 0.03, 0.50, ["vec_"]),
]
CENTER_PINS = ["clk", "rst_n"]                     # middle of the north edge, in this order west to east
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}


def snap(value, step):
    return round(round(value / step) * step, 4)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def cell_area(instances, sizes, settings):
    """Standard cells as scan flops, and macros, in um2."""
    cells = macros = 0.0
    flops = 0
    for master, _ in instances:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if master == settings["macro_master"]:
            macros += width * height
        else:
            cells += width * height
            flops += master.startswith(settings["scan_flop_plain"] + "_")
    return cells + flops * settings["scan_flop_growth"], macros, flops


def size_core(area, settings, sizes):
    """Core width and height for the target utilization, with the taps that such a core gets."""
    site_width, row_height = sizes[SITE]
    tap_width, tap_height = sizes[settings["tap_master"]]
    taps = 0.0
    for _ in range(4):
        core = (area + taps) / settings["utilization"]
        width = math.sqrt(core * settings["aspect_ratio"])
        height = width / settings["aspect_ratio"]
        rows = height / row_height
        taps = rows * (2 + width / (2 * settings["tap_distance"])) * tap_width * tap_height
    return snap(width, site_width), snap(height, row_height), taps


def pin_plan(bits, die_width, die_height, settings):
    """(port, layer, x, y) of every port, spread in order over its segment."""
    vertical = settings["pin_layer_north_south"]
    horizontal = settings["pin_layer_east_west"]
    plan = []
    placed = set()
    inset = settings["pin_length"] / 2              # a pin's location is its centre
    edge_y = {"north": round(die_height - inset, 4), "south": inset}
    edge_x = {"east": round(die_width - inset, 4), "west": inset}

    def spread(names, edge, first, last):
        length = die_width if edge in ("north", "south") else die_height
        start, end = first * length, last * length
        for index, name in enumerate(names):
            along = start + (index + 0.5) * (end - start) / len(names)
            if edge in ("north", "south"):
                plan.append((name, vertical, on_track(along, vertical), edge_y[edge]))
            else:
                plan.append((name, horizontal, edge_x[edge], on_track(along, horizontal)))
            placed.add(name)

    for edge, first, last, prefixes in PIN_SEGMENTS:
        names = [name for name, _ in bits if any(name.startswith(prefix) for prefix in prefixes)]
        if edge == "west":
            names.reverse()                        # listed order runs north to south
        spread(names, edge, first, last)

    middle = die_width / 2
    pitch = TRACKS[vertical][1]
    for index, name in enumerate(CENTER_PINS):
        plan.append((name, vertical, on_track(middle + (index - 0.5) * 4 * pitch, vertical), edge_y["north"]))
        placed.add(name)

    # one pair of scan pins below each chain's strip, the enable in the middle
    chains = settings["scan_chains"]
    for chain in range(chains):
        center = (chain + 0.5) * die_width / chains
        for offset, name in ((-0.5, f"scan_in[{chain}]"), (0.5, f"scan_out[{chain}]")):
            plan.append((name, vertical, on_track(center + offset, vertical), edge_y["south"]))
            placed.add(name)
    plan.append(("scan_en", vertical, on_track(middle, vertical), edge_y["south"]))
    placed.add("scan_en")

    missing = [name for name, _ in bits if name not in placed]
    if missing:
        raise SystemExit(f"ports with no edge: {' '.join(missing[:10])}")
    return plan


def main():
    parser = argparse.ArgumentParser(
        description="Sizes the die from the synthesized netlist and plans the port pins; "
                    "writes a Tcl file for the floorplan step.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="keep this die in um, for a layout in a given outline, instead of sizing it")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist, args.top)
    cells, macros, flops = cell_area(instances, sizes, settings)
    core_width, core_height, taps = size_core(cells + macros, settings, sizes)
    if args.die:
        core_width = round(args.die[0] - 2 * settings["core_margin_x"], 4)
        core_height = round(args.die[1] - 2 * settings["core_margin_y"], 4)
    die_width = round(core_width + 2 * settings["core_margin_x"], 4)
    die_height = round(core_height + 2 * settings["core_margin_y"], 4)
    plan = pin_plan(port_bits(ports), die_width, die_height, settings)

    lines = [
        f"# Written by flow/floorplan.py from {args.netlist}",
        f"# cells {cells:.1f} um2 with {flops} scan flops, macros {macros:.1f} um2, taps about {taps:.1f} um2",
        f"set die_area {{0 0 {die_width} {die_height}}}",
        f"set core_area {{{settings['core_margin_x']} {settings['core_margin_y']} "
        f"{round(settings['core_margin_x'] + core_width, 4)} {round(settings['core_margin_y'] + core_height, 4)}}}",
        "set pin_plan {",
    ]
    lines += [f"    {{{{{name}}} {layer} {x} {y}}}" for name, layer, x, y in plan]
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"core {core_width} x {core_height} um, die {die_width} x {die_height} um, "
          f"{(cells + macros + taps) / (core_width * core_height):.1%} with taps")


if __name__ == "__main__":
    main()
