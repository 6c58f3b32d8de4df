#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from layout_files import read_def, read_lef_sizes, read_settings  # noqa: E402

UTILIZATION = (0.52, 0.56)
ASPECT = 1.5
SITE = "asap7sc7p5t"
KEEPOUT_SIZE = 10.0
KEEPOUT_CENTER = (0.40, 0.50)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
MACRO = "fakeram_32x46"
CHAINS = 8
CHAIN_SPREAD = 2                      # flops between the longest and the shortest chain
MACRO_GATE_GAP = 4.0                  # um, from a macro's pin edge to its clock gate, past halo, caps and pin strip

# Port prefixes by edge, and where along the edge they sit (shares of the edge, west or south end first)
PIN_RULES = [
    (("issue_", "compl_"), "north", (0.0, 0.5)),
    (("result_", "status_", "checkstop"), "north", (0.5, 1.0)),
    (("clk", "rst_n"), "north", (0.45, 0.55)),
    (("load_",), "west", (0.5, 1.0)),
    (("vec_",), "west", (0.0, 0.5)),
    (("scan_",), "south", (0.0, 1.0)),
]

faults = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        faults.append(text)
    return condition


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def component_box(design, sizes, name):
    master, _, x, y, orientation = design.components[name]
    width, height = (round(v * design.units) for v in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design):
    if not design.rows:
        return None
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[0] + r[2] for r in design.rows), max(r[1] + r[3] for r in design.rows))


def check_settings(settings):
    check(settings["utilization"] == 0.54, f"settings: utilization {settings['utilization']} is 0.54")
    check(settings["aspect_ratio"] == ASPECT, f"settings: aspect ratio {settings['aspect_ratio']} is 3:2")
    check(settings["keepout_size"] == KEEPOUT_SIZE, f"settings: keep-out size {settings['keepout_size']} um")
    check((settings["keepout_center_x"], settings["keepout_center_y"]) == KEEPOUT_CENTER,
          "settings: keep-out centre at 40% of the width and half the height")
    check(settings["keepout_layers"] == KEEPOUT_LAYERS, f"settings: keep-out layers {settings['keepout_layers']}")
    top = max(layer_number(layer) for layer in settings["signal_layers"].split("-"))
    check(top <= TOP_SIGNAL_LAYER and layer_number(settings["top_signal_layer"]) <= TOP_SIGNAL_LAYER,
          f"settings: signals up to {settings['signal_layers']}, top {settings['top_signal_layer']}")
    check(settings["supply_pin_layer"] == SUPPLY_PIN_LAYER, f"settings: supply pins on {settings['supply_pin_layer']}")
    check(settings["scan_chains"] == CHAINS, f"settings: {settings['scan_chains']} scan chains")


def check_utilization(design, sizes, window=UTILIZATION):
    core = core_box(design)
    if not check(core is not None, "floorplan: has rows"):
        return
    area = 0.0
    unknown = set()
    for master, *_ in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if not check(not unknown, f"floorplan: every cell has a LEF size ({' '.join(sorted(unknown)) or 'all do'})"):
        return
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    share = area / core_area
    middle, half = (window[0] + window[1]) / 2, (window[1] - window[0]) / 2
    check(window[0] <= share <= window[1],
          f"floorplan: utilization {share:.1%} of {core_area:.0f} um2 ({middle:.0%} +/- {half * 100:.0f})")


def check_outline(design):
    die = design.die
    width, height = design.um(die[2] - die[0]), design.um(die[3] - die[1])
    check(abs(width / height - ASPECT) < 0.01, f"outline: die {width:.3f} x {height:.3f} um is 3:2, long side east-west")
    core = core_box(design)
    if core:
        core_width, core_height = design.um(core[2] - core[0]), design.um(core[3] - core[1])
        check(abs(core_width / core_height - ASPECT) < 0.02, f"outline: core {core_width:.3f} x {core_height:.3f} um is 3:2")


def check_die_area(design, limit):
    die = design.die
    area = design.um(die[2] - die[0]) * design.um(die[3] - die[1])
    check(area <= limit, f"outline: die area {area:.1f} um2 is at most {limit:.0f} um2")


def check_grid(design, sizes, settings):
    """The die less its margins in whole sites and rows, and the rows filling exactly that core."""
    site_width, row_height = (round(v * design.units) for v in sizes[SITE])
    margin_x = round(settings["core_margin_x"] * design.units)
    margin_y = round(settings["core_margin_y"] * design.units)
    die = design.die
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    width, height = core[2] - core[0], core[3] - core[1]
    check(width % site_width == 0 and height % row_height == 0,
          f"grid: core {design.um(width):.3f} x {design.um(height):.3f} um (die less margins) is "
          f"{width / site_width:g} sites by {height / row_height:g} rows")

    # A DEF row of one line has no height of its own, so the top row's height comes from the site.
    rows = None
    if design.rows:
        rows = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
                max(r[0] + r[2] for r in design.rows), max(r[1] for r in design.rows) + row_height)
    span = " ".join(f"{design.um(v):.3f}" for v in rows) if rows else "no rows"
    check(rows == core, f"grid: rows fill the core from ({design.um(core[0]):.3f}, {design.um(core[1]):.3f}) "
          f"to ({design.um(core[2]):.3f}, {design.um(core[3]):.3f}) um ({span})")


def check_keepout(design, sizes, special_wires):
    core = core_box(design)
    if not check(core is not None, "keep-out: core rows found"):
        return
    size = round(KEEPOUT_SIZE * design.units)
    placement = [b for b in design.blockages if b[0] == "PLACEMENT" and b[3] - b[1] == size and b[4] - b[2] == size]
    if not check(len(placement) == 1, f"keep-out: one 10 x 10 um placement blockage ({len(placement)} found)"):
        return
    box = placement[0][1:]
    center_x = design.um((box[0] + box[2]) / 2 - core[0]) / design.um(core[2] - core[0])
    center_y = design.um((box[1] + box[3]) / 2 - core[1]) / design.um(core[3] - core[1])
    check(abs(center_x - KEEPOUT_CENTER[0]) < 0.005 and abs(center_y - KEEPOUT_CENTER[1]) < 0.005,
          f"keep-out: centre at {center_x:.1%} of the core width and {center_y:.1%} of its height")
    layers = sorted({b[0] for b in design.blockages if b[0] != "PLACEMENT" and tuple(b[1:]) == tuple(box)})
    check(layers == KEEPOUT_LAYERS, f"keep-out: routing obstructions on {' '.join(layers) or 'no layer'}")
    inside = [name for name, (master, status, x, *_) in design.components.items()
              if x is not None and master in sizes and overlaps(component_box(design, sizes, name), box)]
    check(not inside, f"keep-out: no cell inside ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows = [row for row in design.rows if overlaps((row[0], row[1], row[0] + row[2], row[1] + row[3]), box)]
    check(not rows, f"keep-out: no row crosses it ({len(rows)} found)")
    low_wires = [w for w in special_wires if layer_number(w[0]) and layer_number(w[0]) < 5 and overlaps(w[1:], box)]
    check(not low_wires, f"keep-out: no supply wire below M5 inside ({len(low_wires)} found)")


def pin_edge(design, pin):
    die = design.die
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design):
    die = design.die
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    if not check(bool(signal_pins), f"pins: {len(signal_pins)} signal pins"):
        return
    wrong = []
    for name, pin in sorted(signal_pins.items()):
        rule = next((r for r in PIN_RULES if name.startswith(r[0])), None)
        if rule is None or pin["x"] is None:
            wrong.append(f"{name} (no rule or not placed)")
            continue
        edge = pin_edge(design, pin)
        along = (pin["x"] - die[0]) / (die[2] - die[0]) if edge in ("north", "south") else (pin["y"] - die[1]) / (die[3] - die[1])
        if edge != rule[1] or not rule[2][0] <= along <= rule[2][1]:
            wrong.append(f"{name} on the {edge} edge at {along:.0%}")
    check(not wrong, f"pins: every port on its edge by prefix ({len(wrong)} misplaced{': ' + ', '.join(wrong[:5]) if wrong else ''})")
    high = [name for name, pin in signal_pins.items() if any((layer_number(l) or 99) > TOP_SIGNAL_LAYER for l in pin["layers"])]
    check(not high, f"pins: signal pins on M{TOP_SIGNAL_LAYER} or below ({len(high)} above)")
    supply = [name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")]
    check(bool(supply) and all(SUPPLY_PIN_LAYER in design.pins[name]["layers"] for name in supply),
          f"pins: supply pins on {SUPPLY_PIN_LAYER} ({len(supply)} found)")


def check_macros(design, sizes):
    core = core_box(design)
    macros = {name: c for name, c in design.components.items() if c[0] == MACRO}
    if not check(len(macros) == 8, f"macros: eight {MACRO} ({len(macros)} found)"):
        return
    columns = {0: [], 1: []}
    for name, (master, status, x, y, orientation) in macros.items():
        match = re.search(r"u_ram_t([01])_s([0-3])", name)
        if not check(match is not None, f"macros: {name} named by thread and slice"):
            continue
        thread, slice_ = int(match.group(1)), int(match.group(2))
        columns[thread].append((slice_, x, y, name))
        expected = "FN" if thread == 0 else "N"
        check(orientation == expected,
              f"macros: {name} faces {'east (mirrored)' if thread == 0 else 'west'} ({orientation}, wanted {expected})")
        check(status in ("FIXED", "COVER"), f"macros: {name} is fixed ({status})")
    for thread, column in columns.items():
        if len(column) != 4:
            check(False, f"macros: thread {thread} column holds {len(column)} macros, not 4")
            continue
        check(len({x for _, x, _, _ in column}) == 1, f"macros: thread {thread} macros in one column")
        by_slice = [y for _, _, y, _ in sorted(column)]
        check(by_slice == sorted(by_slice, reverse=True), f"macros: thread {thread} slices stacked 0 to 3 from the top")
    if len(columns[0]) == 4 and len(columns[1]) == 4:
        west_x, east_x = columns[0][0][1], columns[1][0][1]
        width = round(sizes[MACRO][0] * design.units)
        channel = design.um(east_x - west_x - width)
        check(channel >= 5.0, f"macros: thread 1 column east of thread 0 with a {channel:.2f} um channel")
        boxes = [component_box(design, sizes, name) for name in macros]
        middle_x = (core[0] + core[2]) / 2
        middle_y = (core[1] + core[3]) / 2
        center_y = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        check(max(b[2] for b in boxes) < middle_x and center_y < middle_y and min(b[1] for b in boxes) - core[1] < 5 * design.units,
              "macros: both columns in the south-west")


def check_macro_gates(design, sizes, settings):
    """Each macro's clock gate, where the settings name one, fixed beside the macro on its pin edge."""
    gate_master = settings.get("macro_clock_gate")
    if not gate_master:
        return
    for name, (master, status, x, y, orientation) in design.components.items():
        if master != MACRO:
            continue
        gate_name = name.replace(".u_macro", ".u_gate.u_icg")
        gate = design.components.get(gate_name)
        if not check(gate is not None, f"macro clock gates: {gate_name} beside {name}"):
            continue
        macro_box = component_box(design, sizes, name)
        gate_box = component_box(design, sizes, gate_name)
        east = orientation in ("FN", "MY")
        gap = design.um(gate_box[0] - macro_box[2]) if east else design.um(macro_box[0] - gate_box[2])
        middle = (gate_box[1] + gate_box[3]) / 2
        check(gate[0] == gate_master and gate[1] in ("FIXED", "COVER"),
              f"macro clock gates: {gate_name} is a fixed {gate_master} ({gate[0]}, {gate[1]})")
        check(0 <= gap <= MACRO_GATE_GAP and macro_box[1] <= middle <= macro_box[3],
              f"macro clock gates: {gate_name} on the pin edge of its macro, {gap:.2f} um from it "
              f"(at most {MACRO_GATE_GAP} um)")


def next_through_buffers(net, nets, pins_of, masters, flops, chain, depth=4):
    """The first net below the buffers on a net that holds a scan input or the chain's scan_out."""
    pending = [net]
    for _ in range(depth):
        following = []
        for current in pending:
            for component, pin in nets.get(current, []):
                if pin != "A" or not masters.get(component, "").startswith("BUF"):
                    continue
                below = pins_of.get((component, "Y"))
                if below is None:
                    continue
                terms = nets.get(below, [])
                if ("PIN", f"scan_out[{chain}]") in terms or any(p == "SI" and c in flops for c, p in terms):
                    return below
                following.append(below)
        pending = following
    return None


def trace_chains(design, family):
    """Flop count of each chain from scan_in[i] to scan_out[i], through buffers; faults on the way."""
    pins_of = {}
    for net, terms in design.nets.items():
        for component, pin in terms:
            pins_of[(component, pin)] = net
    masters = {name: c[0] for name, c in design.components.items()}
    flops = {name for name, master in masters.items() if master.startswith(family)}
    seen = set()
    lengths = {}
    problems = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = next((n for n, terms in design.nets.items() if ("PIN", start) in terms), None)
        count = 0
        end = None
        for _ in range(len(flops) + 100):
            if net is None:
                break
            terms = design.nets[net]
            if ("PIN", f"scan_out[{chain}]") in terms:
                end = chain
                break
            step = [c for c, p in terms if p == "SI" and c in flops]
            if len(step) > 1:
                problems.append(f"chain {chain} forks at {net}")
                break
            if step:
                flop = step[0]
                if flop in seen:
                    problems.append(f"chain {chain} meets {flop} twice")
                    break
                seen.add(flop)
                count += 1
                net = pins_of.get((flop, "QN"))
                continue
            # A QN that also feeds logic can reach the next SI or the port through one of several
            # buffers: follow the buffer trees on the net to the one that leads on.
            net = next_through_buffers(net, design.nets, pins_of, masters, flops, chain)
        if end is None:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths[chain] = count
    left_out = len(flops - seen)
    return lengths, problems, left_out


def check_chains(design, family):
    if not check(bool(design.nets), "chains: DEF has nets"):
        return
    lengths, problems, left_out = trace_chains(design, family)
    check(not problems, f"chains: each runs from scan_in[i] to scan_out[i] ({'; '.join(problems[:3]) or 'all do'})")
    check(left_out == 0, f"chains: every scan flop in a chain ({left_out} left out)")
    values = list(lengths.values())
    check(len(values) == CHAINS and min(values) > 0 and max(values) - min(values) <= CHAIN_SPREAD,
          f"chains: {CHAINS} of nearly equal length ({' '.join(map(str, values))})")


def check_signal_layers(design):
    high = sorted({layer for layers in design.net_layers.values() for layer in layers
                   if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER})
    check(not high, f"routing: no signal wire above M{TOP_SIGNAL_LAYER} ({' '.join(high) or 'none'})")


def special_wire_boxes(path, units):
    """(layer, x1, y1, x2, y2) of every routed supply segment."""
    boxes = []
    text = Path(path).read_text()
    start, end = text.find("\nSPECIALNETS"), text.find("\nEND SPECIALNETS")
    if start < 0:
        return boxes
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)",
                             text[start:end]):
        layer, width = match.group(1), int(match.group(2))
        points, last = [], None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(4)):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        half = width // 2
        if len(points) == 1:
            points.append(points[0])
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return boxes


def main():
    parser = argparse.ArgumentParser(
        description="Holds a floorplan and a placed DEF, "
                    "and the flow's settings, to the floorplan and scan targets.")
    parser.add_argument("--placed", required=True, help="placed DEF, with scan chains stitched")
    parser.add_argument("--floorplan", help="DEF at the floorplan, with scan flops; default: the placed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)

    # Outline targets of a build
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"), default=UTILIZATION,
                        help="share of the core that the cells of the floorplan DEF must take")
    parser.add_argument("--max-die-area", type=float, metavar="UM2", help="largest die area allowed")
    parser.add_argument("--grid", action="store_true",
                        help="require the die less the core margins to be whole sites and rows, filled by the rows")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.placed)
    floorplan = read_def(args.floorplan, with_nets=False) if args.floorplan else design

    check_settings(settings)
    check_utilization(floorplan, sizes, args.utilization)
    check_outline(design)
    if args.max_die_area is not None:
        check_die_area(design, args.max_die_area)
    if args.grid:
        check_grid(design, sizes, settings)
    check_keepout(design, sizes, special_wire_boxes(args.placed, design.units))
    check_pins(design)
    check_macros(design, sizes)
    check_macro_gates(design, sizes, settings)
    check_chains(design, settings["scan_flop_family"])
    check_signal_layers(design)

    print(f"{len(faults)} faults" if faults else "floorplan and scan targets met")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
