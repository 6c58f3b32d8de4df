#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict

from layout_files import read_def, read_lef_sizes, read_settings

PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CHAIN_FLOP = re.compile(r"^SDF")
CLOCK_BUFFER = re.compile(r"^(BUF|CLKBUF)")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}    # DEF to the database


def plain(name):
    return name.replace("\\", "")


def control_unit(name, settings):
    """The control unit whose register this is, or None for data registers and other units."""
    name = plain(name)
    if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in settings["spare_data_registers"]):
        return None
    for prefix in settings["spare_control_units"]:
        if name.startswith(prefix):
            return prefix.rstrip(".")
    return None


def control_registers(design, sizes, settings):
    """(name, unit, x, y) of every control register, at its cell's centre, in um."""
    found = []
    for name, (master, status, x, y, orientation) in design.components.items():
        if not FLOP.match(master) or status is None:
            continue
        unit = control_unit(name, settings)
        if unit:
            width, height = sizes[master]
            found.append((name, unit, design.um(x) + width / 2, design.um(y) + height / 2))
    return found


def unit_boxes(registers):
    boxes = {}
    for name, unit, x, y in registers:
        x1, y1, x2, y2 = boxes.get(unit, (x, y, x, y))
        boxes[unit] = (min(x1, x), min(y1, y), max(x2, x), max(y2, y))
    return boxes


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_row_orientations(path):
    orientations = {}
    pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                orientations[int(match.group(2))] = ORIENTATIONS[match.group(3)]
    return orientations


class Sites:
    """Free row intervals in DBU, per row: what no cell, macro halo or placement blockage covers."""

    def __init__(self, design, blocked):
        self.site = 54
        self.rows = defaultdict(list)
        for x, y, width, height in design.rows:
            self.rows[y].append([x, x + width])
        self.height = 270
        for y in self.rows:
            self.rows[y].sort()
        for box in blocked:
            self.take_box(*box)

    def take_box(self, x1, y1, x2, y2):
        for y in list(self.rows):
            if y + self.height <= y1 or y >= y2:
                continue
            self.take(y, x1, x2)

    def take(self, y, x1, x2):
        kept = []
        for lo, hi in self.rows[y]:
            if hi <= x1 or lo >= x2:
                kept.append([lo, hi])
                continue
            if lo < x1:
                kept.append([lo, x1])
            if hi > x2:
                kept.append([x2, hi])
        self.rows[y] = kept

    def best(self, x, y, width, reach, grid_x):
        """The free site nearest (x, y) where a cell of this width fits, with its centre within reach."""
        choice = None
        for row_y, intervals in self.rows.items():
            center_y = row_y + self.height / 2
            if abs(center_y - y) > reach:
                continue
            for lo, hi in intervals:
                if hi - lo < width:
                    continue
                left = min(max(x - width / 2, lo), hi - width)
                origin = grid_x[row_y]
                left = origin + math.ceil((left - origin) / self.site) * self.site
                if left + width > hi:
                    left -= self.site
                if left < lo:
                    continue
                distance = math.hypot(left + width / 2 - x, center_y - y)
                if distance <= reach and (choice is None or distance < choice[0]):
                    choice = (distance, left, row_y)
        return choice


def grid_points(box, pitch):
    x1, y1, x2, y2 = box
    points = []
    row = 0
    while y1 + pitch / 2 + row * pitch <= y2:
        column = 0
        while x1 + pitch / 2 + column * pitch <= x2:
            points.append((x1 + pitch / 2 + column * pitch, y1 + pitch / 2 + row * pitch))
            column += 1
        row += 1
    return points


def net_index(design):
    pins = {}
    for net, terms in design.nets.items():
        for component, pin in terms:
            pins[(component, pin)] = net
    return pins


def clock_nets(design, pins, root):
    """Nets of the free-running clock tree below its root, with their driver, end count and tree buffer count."""
    found = []
    pending = [(root, None)]
    seen = set()
    while pending:
        net, driver = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        ends = buffers = 0
        for component, pin in design.nets[net]:
            if component == "PIN" or (component, pin) == driver:
                continue
            master = design.components[component][0]
            if pin == "A" and CLOCK_BUFFER.match(master):
                following = pins.get((component, "Y"))
                if following:
                    pending.append((following, (component, "Y")))
                    buffers += 1
            else:
                ends += 1
        if driver is not None:
            found.append((net, driver[0], ends, buffers))
    return found


def output_of(design, pins, component):
    for pin in OUTPUT_PINS:
        net = pins.get((component, pin))
        if net:
            return net
    return None


def scan_chains(design, pins, chains):
    """The flops of each chain in order, from scan_in[i] through port and hold buffers."""
    found = []
    for chain in range(chains):
        start = design.pins[f"scan_in[{chain}]"]["net"]
        order = []
        net = start
        for _ in range(len(design.components)):
            step = None
            pending, seen = [net], set()
            while pending and step is None:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in design.nets.get(current, []):
                    if component == "PIN":
                        continue
                    master = design.components[component][0]
                    if pin == "SI" and CHAIN_FLOP.match(master):
                        step = component
                        break
                    if pin == "A" and PASS_THROUGH.match(master):
                        following = pins.get((component, "Y"))
                        if following:
                            pending.append(following)
            if step is None:
                break
            order.append(step)
            net = pins.get((step, "QN"))
        found.append(order)
    return found


def assignment(cost):
    """Column of each row in the assignment of least total cost (Hungarian method), rows <= columns."""
    rows, columns = len(cost), len(cost[0]) if cost else 0
    u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
    match, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column = 0
        least = [math.inf] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current, delta, following = match[column], math.inf, 0
            for other in range(1, columns + 1):
                if used[other]:
                    continue
                reduced = cost[current - 1][other - 1] - u[current] - v[other]
                if reduced < least[other]:
                    least[other], way[other] = reduced, column
                if least[other] < delta:
                    delta, following = least[other], other
            for other in range(columns + 1):
                if used[other]:
                    u[match[other]] += delta
                    v[other] -= delta
                else:
                    least[other] -= delta
            column = following
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


def kind(master):
    return re.sub(r"x\d+f?$", "", master).lower()


def main():
    parser = argparse.ArgumentParser(description="Places spare groups on free sites of a routed layout and plans "
                                                 "their ties, clock buffers and scan links.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True, help="Tcl plan for the spare stage")
    parser.add_argument("--json", required=True, help="the groups and regions, for the report")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    dbu = design.units
    pins = net_index(design)

    # BLOCKED AREAS
    # Macros with their halos, the keep-out and the pin strips are no place for a spare cell.
    blocked = []
    macros = []
    for name, (master, status, x, y, orientation) in design.components.items():
        if master not in sizes:
            raise SystemExit(f"FAIL {name}: no LEF size for {master}")
        if master == settings["macro_master"]:
            width, height = sizes[master]
            halo_x, halo_y = settings["macro_halo_x"] * dbu, settings["macro_halo_y"] * dbu
            box = (x - halo_x, y - halo_y, x + width * dbu + halo_x, y + height * dbu + halo_y)
            macros.append(box)
            blocked.append(box)
    placement_blockages = [box[1:] for box in design.blockages if box[0] == "PLACEMENT"]
    blocked += placement_blockages
    sites = Sites(design, blocked)
    for name, (master, status, x, y, orientation) in design.components.items():
        if status is None or master == settings["macro_master"]:
            continue
        width, height = sizes[master]
        sites.take_box(x, y, x + round(width * dbu), y + round(height * dbu))
    grid_x = {}
    for x, y, width, height in design.rows:
        grid_x.setdefault(y, x % sites.site)
    orientations = read_row_orientations(args.def_file)

    # GRID POINTS
    registers = control_registers(design, sizes, settings)
    boxes = unit_boxes(registers)
    rows_x = [x for x, y, w, h in design.rows] + [x + w for x, y, w, h in design.rows]
    rows_y = [y for x, y, w, h in design.rows] + [y + 270 for x, y, w, h in design.rows]
    core = (min(rows_x) / dbu, min(rows_y) / dbu, max(rows_x) / dbu, max(rows_y) / dbu)
    control_pitch = settings["spare_control_pitch"]
    datapath_pitch = settings["spare_datapath_pitch"]
    points = [(x, y, "control") for x, y in grid_points(core, control_pitch)
              if any(inside(x, y, box) for box in boxes.values())]
    points += [(x, y, "datapath") for x, y in grid_points(core, datapath_pitch)
               if not any(inside(x, y, box, control_pitch / 2) for box in boxes.values())]
    no_go = [tuple(value / dbu for value in box) for box in macros + placement_blockages]

    # GROUPS
    flavour = settings["spare_flavour"]
    tie_flavour = settings["spare_tie_flavour"]
    gate_list = settings["spare_gates"]
    gates = [(gate_list[i] + flavour, int(gate_list[i + 1])) for i in range(0, len(gate_list), 2)]
    reach = settings["spare_reach"] * dbu
    prefix = settings["spare_prefix"]
    groups, skipped = [], []
    control_groups = 0
    for x, y, region in sorted(points, key=lambda point: (point[1], point[0])):
        if any(inside(x, y, box) for box in no_go):
            skipped.append((x, y, region, "under a macro, its halo, the keep-out or a pin strip"))
            continue
        index = len(groups)
        cells = []
        if region == "control" and control_groups % int(settings["spare_flop_every"]) == 0:
            cells.append((f"{prefix}g{index:03d}_{kind(settings['spare_flop'])}", settings["spare_flop"] + flavour))
        for master, count in gates:
            for number in range(count):
                cells.append((f"{prefix}g{index:03d}_{kind(master.replace(flavour, ''))}_{number}", master))
        cells.append((f"{prefix}g{index:03d}_{kind(settings['spare_tie'])}", settings["spare_tie"] + tie_flavour))
        taken = []
        placed = []
        for name, master in sorted(cells, key=lambda cell: -sizes[cell[1]][0]):
            width = round(sizes[master][0] * dbu)
            choice = sites.best(x * dbu, y * dbu, width, reach, grid_x)
            if choice is None:
                break
            distance, left, row_y = choice
            sites.take(row_y, left, left + width)
            taken.append((row_y, left, left + width))
            placed.append((name, master, left, row_y, orientations[row_y]))
        if len(placed) < len(cells):
            for row_y, left, right in taken:
                sites.rows[row_y].append([left, right])
                sites.rows[row_y].sort()
            skipped.append((x, y, region, f"{len(placed)} of {len(cells)} cells fit within {settings['spare_reach']} um"))
            continue
        order = {name: position for position, (name, master) in enumerate(cells)}
        placed.sort(key=lambda cell: order[cell[0]])
        groups.append({"name": f"g{index:03d}", "region": region, "x": x, "y": y, "cells": placed})
        if region == "control":
            control_groups += 1

    # CLOCK AND SCAN OF THE SPARE FLOPS
    # Each flop takes the scan enable net of the nearest chain flop, a clock from a branch of the free-running
    # tree near it, and a place in a chain ahead of a chain flop nearby. A branch is a net that drives leaf
    # buffers alone, none of which feeds a clock gate.
    tree = clock_nets(design, pins, design.pins["clk"]["net"])
    free_leaves = {net for net, driver, ends, buffers in tree
                   if ends and not buffers and not any(component != "PIN" and design.components[component][0].startswith("ICG")
                                                       for component, pin in design.nets[net])}

    def branch(net, driver):
        loads = [(component, pin) for component, pin in design.nets[net] if component not in ("PIN", driver)]
        return loads and all(pin == "A" and pins.get((component, "Y")) in free_leaves for component, pin in loads)

    branches = [(net, driver) for net, driver, ends, buffers in tree if buffers and not ends and branch(net, driver)]
    if not branches:
        raise SystemExit("FAIL no branch of the free-running clock tree that drives leaf buffers alone")
    chains = scan_chains(design, pins, int(settings["scan_chains"]))
    chain_of = {flop: index for index, order in enumerate(chains) for flop in order}

    # A spare goes ahead of a chain flop only where that flop's scan input net feeds nothing else, so that
    # no functional net takes the spare's load. Without this, a spare on the QN net that starts release 1.3's
    # worst path took 5.7 ps from its setup slack at SS.
    def dedicated(flop):
        return [pin for component, pin in design.nets[pins[(flop, "SI")]] if pin not in OUTPUT_PINS] == ["SI"]

    def center(component):
        master, status, x, y, orientation = design.components[component]
        return x + sizes[master][0] * dbu / 2, y + sizes[master][1] * dbu / 2

    # Nor does a spare go ahead of a chain's first flop: it would then take scan_in, and sign-off holds a
    # register at a port to the port registers' clock skew, which a spare on a branch of its own can miss.
    heads = {order[0] for order in chains if order}
    chain_flops = [(name, center(name)) for name in chain_of]
    link_flops = [(name, center(name)) for name in chain_of if dedicated(name) and name not in heads]

    flops = []
    for group in groups:
        name, master, left, row_y, orientation = group["cells"][0]
        if not master.startswith(settings["spare_flop"]):
            continue
        here = (left + sizes[master][0] * dbu / 2, row_y + 135)
        enable = pins.get((min(chain_flops, key=lambda flop: math.dist(here, flop[1]))[0], "SE"))
        nearest = sorted(link_flops, key=lambda flop: math.dist(here, flop[1]))
        flops.append({"name": name, "at": here, "enable": enable, "nearest": nearest})

    # A branch takes at most spare_branch_flops spares, in the assignment of least total squared reach to its
    # driver. Each branch with spares gets a drive buffer beside its driver, which clocks the spares, fed by a
    # tap on the net above the branch.
    tap, drive = settings["spare_clock_tap"], settings["spare_clock_buffer"]
    slots = [number for number in range(len(branches)) for _ in range(int(settings["spare_branch_flops"]))]
    if len(slots) < len(flops):
        raise SystemExit(f"FAIL {len(flops)} spare flops and room for {len(slots)} on the free-running clock's branches")
    reach_to = [[math.dist(flop["at"], center(branches[number][1])) / dbu for number in slots] for flop in flops]

    def reserve(master, where):
        width = round(sizes[master][0] * dbu)
        for factor in (1, 2, 4):
            found = sites.best(where[0], where[1], width, factor * reach, grid_x)
            if found:
                distance, left, row_y = found
                sites.take(row_y, left, left + width)
                return f"{master} {left} {row_y} {orientations[row_y]}"
        raise SystemExit(f"FAIL no free site for a clock buffer near {where[0] / dbu:.1f} {where[1] / dbu:.1f} um")

    taken = defaultdict(list)
    for flop, choice, row in zip(flops, assignment([[value ** 2 for value in row] for row in reach_to]), reach_to):
        taken[slots[choice]].append(flop)
        flop["branch"] = {"branch": branches[slots[choice]][0], "reach": row[choice]}

    # One tap serves every branch below the same net, beside the branch driver nearest the others that have
    # spares, since each tap on that net moved all of its sinks by about 1 ps.
    parents = defaultdict(list)
    for number in taken:
        parents[pins[(branches[number][1], "A")]].append(number)
    for parent, numbers in parents.items():
        drivers = [center(branches[number][1]) for number in numbers]
        middle = (sum(x for x, y in drivers) / len(drivers), sum(y for x, y in drivers) / len(drivers))
        tap_site = reserve(tap, min(drivers, key=lambda where: math.dist(where, middle)))
        for number in numbers:
            drive_site = reserve(drive, center(branches[number][1]))
            for flop in taken[number]:
                flop["branch"].update(parent=parent, tap=tap_site, drive=drive_site)

    lengths = [len(order) for order in chains]
    total = sum(lengths) + len(flops)
    level = total // len(chains)
    extra = total - level * len(chains)
    # The chains end within one flop of each other, the longest ones taking the odd flops.
    targets = sorted(range(len(chains)), key=lambda chain: -lengths[chain])
    room = {}
    for position, chain in enumerate(targets):
        room[chain] = level + (1 if position < extra else 0) - lengths[chain]
    if any(value < 0 for value in room.values()):
        raise SystemExit(f"FAIL chains of lengths {lengths} cannot be evened out with {len(flops)} spare flops")

    # The chains run in strips across the block, so evening them out sends some flops to a strip beside their
    # own. The assignment of flops to the chains' free places is the one of least total link length. Within
    # its chain a flop gets a list of the nearest chain flops, and the stage picks the one whose clock
    # and whose predecessor's clock are nearest its own.
    slots = [chain for chain in range(len(chains)) for _ in range(room[chain])]
    nearest_in = []
    for flop in flops:
        best = {}
        for chain_flop, where in flop["nearest"]:
            chain = chain_of[chain_flop]
            best.setdefault(chain, []).append((math.dist(flop["at"], where) / dbu, chain_flop))
        nearest_in.append(best)
    cost = [[nearest_in[number][chain][0][0] for chain in slots] for number in range(len(flops))]
    used = {}
    for number, slot in enumerate(assignment(cost)):
        chain = slots[slot]
        used[number] = (chain, nearest_in[number][chain][:int(settings["spare_link_choices"])])

    # PLAN
    with open(args.output, "w") as plan:
        plan.write(f"# Spare groups from {args.def_file}, written by flow/spare_plan.py\n")
        plan.write("set spare_groups {\n")
        for group in groups:
            plan.write(f"    {{{group['name']} {group['region']} {group['x']:.3f} {group['y']:.3f} {{\n")
            for name, master, left, row_y, orientation in group["cells"]:
                plan.write(f"        {{{name} {master} {left} {row_y} {orientation}}}\n")
            plan.write("    }}\n")
        plan.write("}\n")
        plan.write("set spare_flops {\n")
        for number, flop in enumerate(flops):
            chain, links = used[number]
            branch = flop["branch"]
            choices = f"{{{branch['branch']}}} {{{branch['parent']}}} {{{branch['tap']}}} {{{branch['drive']}}}"
            nexts = " ".join(f"{{{{{chain_flop}}} {distance:.2f}}}" for distance, chain_flop in links)
            plan.write(f"    {{{flop['name']} {{{choices}}} {{{flop['enable']}}} {{{nexts}}} {chain}}}\n")
        plan.write("}\n")

    summary = {
        "core": core,
        "boxes": boxes,
        "control_pitch": control_pitch,
        "datapath_pitch": datapath_pitch,
        "points": len(points),
        "groups": groups,
        "skipped": skipped,
        "chains_before": lengths,
        "flops": [{"name": flop["name"], "branch": flop["branch"], "enable": flop["enable"],
                   "chain": used[number][0], "next": [[chain_flop, round(distance, 2)]
                                                      for distance, chain_flop in used[number][1]]}
                  for number, flop in enumerate(flops)],
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    # LOG
    by_region = defaultdict(int)
    for group in groups:
        by_region[group["region"]] += 1
    cells = sum(len(group["cells"]) for group in groups)
    print(f"spare plan: {len(points)} grid points ({control_pitch} um over the control regions, {datapath_pitch} um "
          f"elsewhere), {len(groups)} groups ({by_region['control']} control, {by_region['datapath']} datapath), "
          f"{cells} cells")
    for unit, box in sorted(boxes.items()):
        print(f"spare plan: control region {unit} {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um")
    for x, y, region, reason in skipped:
        print(f"spare plan: {region} point at {x:.1f} {y:.1f} um skipped, {reason}")
    chain_after = list(lengths)
    for chain, links in used.values():
        chain_after[chain] += 1
    print(f"spare plan: chains of {' '.join(map(str, lengths))} flops become {' '.join(map(str, chain_after))}")
    if flops:
        print(f"spare plan: {len(flops)} spare flops, nearest chain flop of their chain up to "
              f"{max(links[0][0] for chain, links in used.values()):.1f} um, branch driver up to "
              f"{max(flop['branch']['reach'] for flop in flops):.1f} um, {len(taken)} branches below "
              f"{len(parents)} tapped nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
