#!/usr/bin/env python3
import argparse
import json
import math
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import read_def, read_lef_sizes, read_settings
from spare_plan import Sites, control_registers, grid_points, inside, kind, read_row_orientations


def nearest(registers, groups):
    """Distance in um from each control register to the nearest group's grid point."""
    return [min(math.hypot(x - group["x"], y - group["y"]) for group in groups) if groups else math.inf
            for name, unit, x, y in registers]


def report(args):
    """Every planned spare where the plan put it in the final layout, and each control register's reach."""
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    plan = json.load(open(args.plan))
    design = read_def(args.final_def)
    dbu = design.units
    faults = []
    masters = defaultdict(int)
    for group in plan["groups"]:
        for name, master, left, row_y, orientation in group["cells"]:
            masters[master] += 1
            found = design.components.get(name)
            if found is None:
                faults.append(f"spare {name} is not in the layout")
            elif (found[0], found[2], found[3]) != (master, left, row_y):
                faults.append(f"spare {name} is {found[0]} at {found[2]} {found[3]}, planned {master} at {left} {row_y}")
    flop_master = settings["spare_flop"] + settings["spare_flavour"]
    scan_in = {component: net for net, pins in design.nets.items() for component, pin in pins if pin == "SI"}
    unchained = [name for name, (master, *rest) in design.components.items()
                 if name.startswith(settings["spare_prefix"]) and master == flop_master
                 and len(design.nets.get(scan_in.get(name), [])) < 2]
    faults += [f"spare flop {name} is on no scan chain" for name in unchained]
    registers = control_registers(design, sizes, settings)
    distances = nearest(registers, plan["groups"])
    aim = settings["spare_register_reach"]
    by_unit = defaultdict(list)
    for distance, (name, unit, x, y) in zip(distances, registers):
        by_unit[unit].append(distance)
    cells = sum(masters.values())
    lines = ["Spare groups", "============", "",
             f"Written by ``flow/spare_groups.py --report`` from ``{args.plan}`` and ``{args.final_def}``.", "",
             f"{len(plan['groups'])} groups, {cells} cells, every one checked where the plan put it.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Cell", "     - Count"]
    for master, count in sorted(masters.items()):
        lines += [f"   * - ``{master}``", f"     - {count}"]
    lines += ["", f"Control registers of the final layout by their distance to the nearest group (aim {aim} um):", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Unit", "     - Registers",
              f"     - Within {aim} um", "     - Farthest, um"]
    for unit, values in sorted(by_unit.items()):
        lines += [f"   * - ``{unit}``", f"     - {len(values)}", f"     - {sum(value <= aim for value in values)}",
                  f"     - {max(values):.1f}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    far = sum(distance > aim for distance in distances)
    print(f"spare report: {len(plan['groups'])} groups, {cells} cells, {len(registers)} control registers, "
          f"{far} beyond {aim} um, farthest {max(distances):.1f} um")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Plans spare groups on free sites of a floorplan, over the control "
                                                 "registers of a first placement, before global placement; with "
                                                 "--report, holds a final layout to the plan.")
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--fixed-def", help="the floorplan, with only fixed cells placed")
    parser.add_argument("--trial-def", help="the same design after a first global placement")
    parser.add_argument("--plan", help="with --report: the plan's JSON")
    parser.add_argument("--final-def", help="with --report: the final layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True, help="Tcl plan for the spare stage, or the report")
    parser.add_argument("--json", help="the groups and the register distances, for the report")
    args = parser.parse_args()
    if args.report:
        return report(args)

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.fixed_def, with_nets=False)
    trial = read_def(args.trial_def, with_nets=False)
    dbu = design.units

    # BLOCKED AREAS
    # Macros with their halos, the sites at each macro's clock pin where placement puts its clock gate,
    # placement blockages (the keep-out and the pin strips), the band north of the keep-out where the flag
    # fence goes, and every fixed cell.
    blocked = []
    no_go = []
    keepout = None
    for name, (master, status, x, y, orientation) in design.components.items():
        if master not in sizes:
            raise SystemExit(f"FAIL {name}: no LEF size for {master}")
        if master == settings["macro_master"]:
            width, height = sizes[master]
            halo_x, halo_y = settings["macro_halo_x"] * dbu, settings["macro_halo_y"] * dbu
            box = (x - halo_x, y - halo_y, x + width * dbu + halo_x, y + height * dbu + halo_y)
            blocked.append(box)
            no_go.append(box)
            # The row of the macro's clock pin, out to where its clock gate goes past the pin strip
            room = settings["spare_gate_room"] * dbu
            pin_y = y + settings["spare_clock_pin_y"] * dbu
            east = orientation == "FN"
            edge = x + width * dbu if east else x
            gate_box = (edge if east else edge - room, pin_y - 0.54 * dbu, edge + room if east else edge, pin_y + 0.54 * dbu)
            blocked.append(gate_box)
    for kind_name, x1, y1, x2, y2 in design.blockages:
        if kind_name != "PLACEMENT":
            continue
        blocked.append((x1, y1, x2, y2))
        no_go.append((x1, y1, x2, y2))
        if abs((x2 - x1) - settings["keepout_size"] * dbu) < 2 and abs((y2 - y1) - settings["keepout_size"] * dbu) < 2:
            keepout = (x1, y1, x2, y2)
    if keepout is None:
        raise SystemExit("FAIL no placement blockage of the keep-out's size in the floorplan")
    fence = (keepout[0], keepout[3], keepout[2], keepout[3] + round(settings["spare_fence_clearance"] * dbu))
    blocked.append(fence)
    sites = Sites(design, blocked)
    for name, (master, status, x, y, orientation) in design.components.items():
        if status is None or master == settings["macro_master"]:
            continue
        width, height = sizes[master]
        sites.take_box(x, y, x + round(width * dbu), y + round(height * dbu))
    grid_x = {}
    for x, y, width, height in design.rows:
        grid_x.setdefault(y, x % sites.site)
    orientations = read_row_orientations(args.fixed_def)
    no_go_um = [tuple(value / dbu for value in box) for box in no_go]

    # GRID POINTS
    # A control point stands at the centre of each cell of the control grid that holds a control register of
    # the first placement, a datapath point on the coarser grid wherever no control point is near.
    registers = control_registers(trial, sizes, settings)
    if not registers:
        raise SystemExit("FAIL no control register placed in the first placement")
    rows_x = [x for x, y, w, h in design.rows] + [x + w for x, y, w, h in design.rows]
    rows_y = [y for x, y, w, h in design.rows] + [y + 270 for x, y, w, h in design.rows]
    core = (min(rows_x) / dbu, min(rows_y) / dbu, max(rows_x) / dbu, max(rows_y) / dbu)
    control_pitch = settings["spare_control_pitch"]
    datapath_pitch = settings["spare_datapath_pitch"]
    half = control_pitch / 2
    points = [(x, y, "control") for x, y in grid_points(core, control_pitch)
              if any(abs(rx - x) <= half and abs(ry - y) <= half for name, unit, rx, ry in registers)]
    control_points = [(x, y) for x, y, region in points]
    points += [(x, y, "datapath") for x, y in grid_points(core, datapath_pitch)
               if not any(abs(cx - x) <= control_pitch and abs(cy - y) <= control_pitch for cx, cy in control_points)]

    # GROUPS
    flavour = settings["spare_flavour"]
    tie_flavour = settings["spare_tie_flavour"]
    gate_list = settings["spare_gates"]
    gates = [(gate_list[i] + flavour, int(gate_list[i + 1])) for i in range(0, len(gate_list), 2)]
    reach = settings["spare_reach"] * dbu
    prefix = settings["spare_prefix"]
    groups, skipped = [], []
    counts = {"control": 0}

    def build(x, y, region):
        """A group at (x, y) um, or None where its cells do not fit within reach."""
        index = len(groups)
        cells = []
        if region != "datapath" and counts["control"] % int(settings["spare_flop_every"]) == 0:
            cells.append((f"{prefix}g{index:03d}_{kind(settings['spare_flop'])}", settings["spare_flop"] + flavour))
        for master, count in gates:
            for number in range(count):
                cells.append((f"{prefix}g{index:03d}_{kind(master.replace(flavour, ''))}_{number}", master))
        cells.append((f"{prefix}g{index:03d}_{kind(settings['spare_tie'])}", settings["spare_tie"] + tie_flavour))
        taken, placed = [], []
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
            return None
        order = {name: position for position, (name, master) in enumerate(cells)}
        placed.sort(key=lambda cell: order[cell[0]])
        group = {"name": f"g{index:03d}", "region": region, "x": x, "y": y, "cells": placed}
        groups.append(group)
        if region != "datapath":
            counts["control"] += 1
        return group

    for x, y, region in sorted(points, key=lambda point: (point[1], point[0])):
        if any(inside(x, y, box) for box in no_go_um):
            skipped.append((x, y, region, "under a macro, its halo, the keep-out or a pin strip"))
            continue
        if build(x, y, region) is None:
            skipped.append((x, y, region, f"its cells do not fit within {settings['spare_reach']} um"))

    # COVER
    # A control register farther than the planning reach from every group gets a group of its own, at the
    # free sites nearest it, the farthest register first, until every register is within reach or none can
    # be. The planning reach is shorter than the aim, since the registers of the final placement move from
    # where the first placement put them.
    aim = settings["spare_plan_reach"]
    beyond = set()
    for attempt in range(len(registers)):
        distances = nearest(registers, groups)
        far = [(distance, register) for distance, register in zip(distances, registers)
               if distance > aim and register[0] not in beyond]
        if not far:
            break
        distance, (name, unit, x, y) = max(far, key=lambda item: (item[0], item[1][0]))
        targets = sorted(((x + dx, y + dy) for dx in range(-7, 8) for dy in range(-7, 8)
                          if math.hypot(dx, dy) <= aim and not any(inside(x + dx, y + dy, box) for box in no_go_um)),
                         key=lambda point: math.dist(point, (x, y)))
        if not targets or build(*targets[0], "cover") is None:
            skipped.append((x, y, "cover", f"no room for a group within {aim} um of {name}"))
            beyond.add(name)

    # PLAN
    with open(args.output, "w") as plan:
        plan.write(f"# Spare groups from {args.trial_def}, written by flow/spare_groups.py\n")
        plan.write("set spare_groups {\n")
        for group in groups:
            plan.write(f"    {{{group['name']} {group['region']} {group['x']:.3f} {group['y']:.3f} {{\n")
            for name, master, left, row_y, orientation in group["cells"]:
                plan.write(f"        {{{name} {master} {left} {row_y} {orientation}}}\n")
            plan.write("    }}\n")
        plan.write("}\n")

    distances = nearest(registers, groups)
    by_unit = defaultdict(list)
    for distance, (name, unit, x, y) in zip(distances, registers):
        by_unit[unit].append(distance)
    summary = {"core": core, "control_pitch": control_pitch, "datapath_pitch": datapath_pitch, "aim_um": aim,
               "groups": groups, "skipped": skipped,
               "registers": {unit: {"count": len(values), "max_um": round(max(values), 2),
                                    "within_aim": sum(value <= aim for value in values)}
                             for unit, values in sorted(by_unit.items())}}
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    # LOG
    by_region = defaultdict(int)
    for group in groups:
        by_region[group["region"]] += 1
    cells = sum(len(group["cells"]) for group in groups)
    flops = sum(1 for group in groups for name, master, *rest in group["cells"] if master.startswith(settings["spare_flop"]))
    print(f"spare plan: {len(points)} grid points ({control_pitch} um where control registers stand, {datapath_pitch} um "
          f"elsewhere), {len(groups)} groups ({by_region['control']} control, {by_region['cover']} cover, "
          f"{by_region['datapath']} datapath), {cells} cells, {flops} flops")
    for unit, values in sorted(by_unit.items()):
        print(f"spare plan: {unit} {len(values)} control registers, {sum(value <= aim for value in values)} within "
              f"{aim} um of a group, farthest {max(values):.1f} um")
    for x, y, region, reason in skipped:
        print(f"spare plan: {region} point at {x:.1f} {y:.1f} um skipped, {reason}")
    worst = max(distances)
    if worst > aim:
        print(f"spare plan: {sum(value > aim for value in distances)} control registers farther than {aim} um, "
              f"up to {worst:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
