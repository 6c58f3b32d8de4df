#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
from collections import Counter

from layout_files import read_def, read_lef_sizes, read_settings
from spare_plan import control_registers, inside, net_index, scan_chains


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def cell_area(design, sizes, macro):
    return sum(sizes[master][0] * sizes[master][1] for master, status, x, y, orientation in design.components.values()
               if status and master != macro)


def free_row_area(design, sizes, macro):
    """Row area outside the macros, in um2."""
    rows = sum(design.um(width) * 0.27 for x, y, width, height in design.rows)
    covered = 0.0
    for master, status, x, y, orientation in design.components.values():
        if master != macro:
            continue
        width, height = sizes[master]
        for row_x, row_y, row_width, row_height in design.rows:
            if y <= row_y < y + height * design.units:
                overlap = min(row_x + row_width, x + width * design.units) - max(row_x, x)
                covered += max(overlap, 0) / design.units * 0.27
    return rows - covered


def region_area(core, boxes, pitch):
    """Area of the core inside and outside the control regions, in um2, on a grid of fine steps."""
    step = 0.27
    inner = outer = 0
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            if any(inside(x, y, box) for box in boxes.values()):
                inner += 1
            else:
                outer += 1
            x += step
        y += step
    return inner * step * step, outer * step * step


def leakage(paths, masters):
    """Mean leakage from VDD over the listed states of each master, in pW, from Liberty files."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        values = []
        pending = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    if cell in masters and values:
                        found[cell] = sum(values) / len(values)
                    cell, values = match.group(1), []
                    continue
                if cell not in masters:
                    continue
                match = re.match(r"\s*value\s*:\s*([-\d.eE+]+)", line)
                if match:
                    pending = float(match.group(1))
                elif pending is not None and re.match(r"\s*related_pg_pin\s*:\s*VDD", line):
                    values.append(pending)
                    pending = None
                elif re.match(r"\s*}", line):
                    pending = None
        if cell in masters and values:
            found[cell] = sum(values) / len(values)
    return found


def main():
    parser = argparse.ArgumentParser(description="Report of the spare cells of a layout against the layout before them.")
    parser.add_argument("--before", required=True, help="DEF without the spares")
    parser.add_argument("--after", required=True, help="DEF with the spares, before fill")
    parser.add_argument("--final", required=True, help="filled DEF")
    parser.add_argument("--plan", required=True, help="JSON of the spare plan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty files, for leakage")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    plan = json.load(open(args.plan))
    before = read_def(args.before)
    after = read_def(args.after)
    final = read_def(args.final, with_nets=False)
    for design, path in ((before, args.before), (after, args.after), (final, args.final)):
        unknown = sorted({master for master, *rest in design.components.values() if master not in sizes})
        if unknown:
            print(f"FAIL {path}: no LEF size for {', '.join(unknown[:3])}")
            return 1
    prefix = settings["spare_prefix"]
    hold_prefix = settings["spare_hold_prefix"]
    base_prefix = settings["spare_base_prefix"]
    clock_prefix = settings["spare_clock_prefix"]
    macro = settings["macro_master"]
    faults = []

    # CELLS OF RELEASE 1.3
    moved = [name for name, state in before.components.items() if after.components.get(name) != state]
    moved_final = [name for name, state in before.components.items() if final.components.get(name) != state]
    added = [name for name in after.components if name not in before.components]
    strays = [name for name in added if not name.startswith((prefix, base_prefix))]
    spares = [name for name in added if name.startswith(prefix)]
    holds = [name for name in added if name.startswith(hold_prefix)]
    clock_buffers = [name for name in added if name.startswith(clock_prefix)]
    spares_lost = [name for name in spares if final.components.get(name) != after.components[name]]
    if moved:
        faults.append(f"{len(moved)} cells of {args.before} moved, resized or removed, first {moved[0]}")
    if moved_final:
        faults.append(f"{len(moved_final)} cells of {args.before} differ in {args.final}, first {moved_final[0]}")
    if strays:
        faults.append(f"{len(strays)} new cells named neither {prefix}* nor {base_prefix}*, first {strays[0]}")
    if spares_lost:
        faults.append(f"{len(spares_lost)} spares moved or removed by fill, first {spares_lost[0]}")

    # PLACEMENT
    # No spare on a macro's halo, in the keep-out or in a pin strip; hold buffers are only counted there.
    blocked = [box[1:] for box in after.blockages if box[0] == "PLACEMENT"]
    for master, status, x, y, orientation in after.components.values():
        if master == macro:
            width, height = sizes[master]
            halo_x, halo_y = settings["macro_halo_x"] * after.units, settings["macro_halo_y"] * after.units
            blocked.append((x - halo_x, y - halo_y, x + width * after.units + halo_x, y + height * after.units + halo_y))

    def on_blocked(name):
        master, status, x, y, orientation = after.components[name]
        x2, y2 = x + sizes[master][0] * after.units, y + sizes[master][1] * after.units
        return any(x < box[2] and x2 > box[0] and y < box[3] and y2 > box[1] for box in blocked)

    spares_blocked = [name for name in spares if on_blocked(name)]
    holds_blocked = [name for name in holds if on_blocked(name)]
    if spares_blocked:
        faults.append(f"{len(spares_blocked)} spares on a macro halo, the keep-out or a pin strip, first {spares_blocked[0]}")

    # COUNTS
    group_of = {}
    for group in plan["groups"]:
        for cell in group["cells"]:
            group_of[cell[0]] = group
    unplanned = [name for name in spares if name not in group_of]
    if unplanned:
        faults.append(f"{len(unplanned)} spares not in the plan, first {unplanned[0]}")
    if len(spares) != len(group_of):
        faults.append(f"{len(group_of)} spares planned, {len(spares)} placed")
    by_master = Counter((after.components[name][0], group_of[name]["region"]) for name in spares if name in group_of)
    masters = sorted({master for master, region in by_master})
    groups = Counter(group["region"] for group in plan["groups"])

    control_area, datapath_area = region_area(plan["core"], plan["boxes"], plan["control_pitch"])
    in_region = Counter(group_of[name]["region"] for name in spares if name in group_of)

    placed_before = sum(1 for master, status, x, y, o in before.components.values()
                        if status and master != macro and master != settings["tap_master"])
    area_before = cell_area(before, sizes, macro)
    area_after = cell_area(after, sizes, macro)
    rows = free_row_area(before, sizes, macro)

    # DISTANCES
    centres = []
    for group in plan["groups"]:
        xs = [after.um(cell[2]) + sizes[cell[1]][0] / 2 for cell in group["cells"]]
        ys = [after.um(cell[3]) + 0.135 for cell in group["cells"]]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    registers = control_registers(before, sizes, settings)
    distances = sorted(((min(math.dist((x, y), centre) for centre in centres), name, unit)
                        for name, unit, x, y in registers), reverse=True)
    values = sorted(distance for distance, name, unit in distances)
    percentile = values[min(len(values) - 1, math.ceil(0.95 * len(values)) - 1)]
    bound = settings["spare_register_reach"]
    beyond = [entry for entry in distances if entry[0] > bound]

    # CHAINS
    pins = net_index(after)
    chains = scan_chains(after, pins, int(settings["scan_chains"]))
    lengths = [len(order) for order in chains]
    in_chains = {flop for order in chains for flop in order}
    scan_flops = {name for name, (master, *rest) in after.components.items() if master.startswith("SDF")}
    if scan_flops - in_chains:
        faults.append(f"{len(scan_flops - in_chains)} scan flops in no chain, first {sorted(scan_flops - in_chains)[0]}")
    if max(lengths) - min(lengths) > 2:
        faults.append(f"chains of {' '.join(map(str, lengths))} flops are not of nearly equal length")

    # REPORT
    lines = ["Spare cells of release 1.4", "==========================", "",
             f"Written by ``flow/spare_report.py`` from ``{args.before}``, ``{args.after}``, ``{args.final}`` and the "
             f"plan ``{args.plan}``.", ""]
    lines += ["Groups", "------", "",
              f"The grid has a pitch of {plan['control_pitch']} um over the control regions and "
              f"{plan['datapath_pitch']} um elsewhere. Of its {plan['points']} points, {groups['control']} hold a "
              f"control group and {groups['datapath']} a datapath group, and {len(plan['skipped'])} were skipped.", ""]
    reasons = Counter(reason if "fit" not in reason else "not every cell fits within the reach"
                      for x, y, region, reason in plan["skipped"])
    lines += table(["Skipped points", "Reason"], [[count, reason] for reason, count in sorted(reasons.items())])
    lines += table(["Unit", "Control region (um)"],
                   [[unit, " ".join(f"{value:.1f}" for value in box)] for unit, box in sorted(plan["boxes"].items())])
    rows_by_master = [[master, by_master[(master, "control")], by_master[(master, "datapath")],
                       by_master[(master, "control")] + by_master[(master, "datapath")]] for master in masters]
    rows_by_master.append(["Total", in_region["control"], in_region["datapath"], len(spares)])
    lines += ["Spares by cell", "--------------", ""]
    lines += table(["Cell", "Control", "Datapath", "Total"], rows_by_master)
    lines += table(["Region", "Area (um2)", "Spares", "Per 100 um2"],
                   [["Control", f"{control_area:.0f}", in_region["control"],
                     f"{100 * in_region['control'] / control_area:.2f}"],
                    ["Datapath", f"{datapath_area:.0f}", in_region["datapath"],
                     f"{100 * in_region['datapath'] / datapath_area:.2f}"]])
    lines += [f"The spares are {100 * len(spares) / placed_before:.2f}% of the {placed_before:,} placed standard cells "
              f"of release 1.3, taps left out. {len(holds)} hold buffers ({hold_prefix}*) serve the new scan links.", ""]
    lines += ["Utilization", "-----------", ""]
    lines += table(["Layout", "Cell area (um2)", "Utilization"],
                   [["Release 1.3", f"{area_before:.1f}", f"{100 * area_before / rows:.2f}%"],
                    ["With the spares", f"{area_after:.1f}", f"{100 * area_after / rows:.2f}%"]])
    lines += [f"Utilization is the standard-cell area, taps included and fill excluded, over the {rows:.0f} um2 of "
              "rows outside the macros.", ""]
    lines += ["Distance to the nearest group", "-----------------------------", ""]
    lines += [f"From the centre of each of the {len(registers):,} control registers to the centre of the nearest "
              f"group: at most {values[-1]:.1f} um, 95th percentile {percentile:.1f} um. {len(beyond)} registers are "
              f"farther than {bound} um.", ""]
    by_unit = Counter(unit for distance, name, unit in beyond)
    if beyond:
        lines += table(["Unit", f"Registers beyond {bound} um"], [[unit, count] for unit, count in sorted(by_unit.items())])
        lines += table(["Register", "Distance (um)"],
                       [[f"``{name.replace(chr(92), '')}``", f"{distance:.1f}"] for distance, name, unit in beyond[:5]])
    lines += ["Scan chains", "-----------", ""]
    lines += table(["Chain"] + [str(index) for index in range(len(lengths))],
                   [["Before"] + plan["chains_before"], ["After"] + lengths])
    def follow(net, pin_names):
        """The flop at the end of a scan net, through buffers and inverters."""
        for _ in range(64):
            loads = [(component, pin) for component, pin in after.nets.get(net, []) if pin in pin_names]
            if not loads:
                return None
            component, pin = loads[0]
            master = after.components[component][0]
            if master.startswith(("SDF", "DFF")):
                return component
            net = pins.get((component, "Y"))
        return None

    def at(name):
        master, status, x, y, orientation = after.components[name]
        return after.um(x) + sizes[master][0] / 2, after.um(y) + sizes[master][1] / 2

    flop_rows = []
    for flop in plan["flops"]:
        name = flop["name"]
        clock_net = pins.get((name, "CLK"))
        driver = next((component for component, pin in after.nets.get(clock_net, []) if pin == "Y"), None)
        following = follow(pins.get((name, "QN")), ("SI", "A"))
        flop_rows.append([name, driver or "none", f"{flop['branch']['reach']:.1f}",
                          following.replace(chr(92), "") if following else "none",
                          f"{math.dist(at(name), at(following)):.1f}" if following else "none", flop["chain"]])
        if driver is None or not driver.startswith(clock_prefix):
            faults.append(f"{name} is clocked by {driver}, not by a {clock_prefix}* buffer")
    if flop_rows:
        lines += [f"{len(flop_rows)} spare flops, {len(clock_buffers)} clock buffers ({clock_prefix}*). Each flop is "
                  "clocked by the drive buffer of the nearest branch of the free-running tree, and goes into its chain "
                  "ahead of a chain flop whose clock is near its own.", ""]
        lines += table(["Spare flop", "Clock buffer", "Branch driver (um)", "Goes ahead of", "Link (um)", "Chain"],
                       flop_rows)

    # LEAKAGE
    counts = Counter(after.components[name][0] for name in added)
    per_cell = leakage(args.liberty, set(counts))
    missing = sorted(master for master in counts if master not in per_cell)
    if missing:
        faults.append(f"no leakage in the typical Liberty for {', '.join(missing[:3])}")
    spare_leakage = sum(per_cell.get(after.components[name][0], 0.0) for name in spares) / 1e6
    base_leakage = sum(per_cell.get(after.components[name][0], 0.0) for name in added if name not in spares) / 1e6
    before_mw, bound_mw = settings["spare_leakage_before"], settings["spare_leakage_bound"]
    lines += ["Leakage", "-------", ""]
    lines += [f"Leakage at TT of each new cell is the mean of its leakage states from VDD in the typical Liberty, "
              "which gives no cell_leakage_power.", ""]
    lines += table(["Cells", "Count", "Leakage at TT (uW)"],
                   [["Spares", len(spares), f"{spare_leakage:.3f}"],
                    ["Clock and hold buffers of the base", len(added) - len(spares), f"{base_leakage:.3f}"],
                    ["All new cells", len(added), f"{spare_leakage + base_leakage:.3f}"]])
    lines += [f"Release 1.3 leaks {before_mw:.3f} mW against a bound of {bound_mw:.3f} mW, so the new cells take "
              f"{spare_leakage + base_leakage:.2f} uW of the {1000 * (bound_mw - before_mw):.0f} uW left.", ""]

    lines += ["Checks", "------", ""]
    lines += [f"- {len(before.components):,} cells of release 1.3: {len(moved)} moved, resized or removed before fill, "
              f"{len(moved_final)} after.",
              f"- {len(added)} new cells: {len(spares)} spares, {len(clock_buffers)} clock buffers, {len(holds)} hold "
              f"buffers, {len(strays)} others.",
              f"- {len(spares_blocked)} spares and {len(holds_blocked)} hold buffers on a macro halo, the keep-out or a "
              "pin strip.",
              f"- {len(scan_flops):,} scan flops, {len(scan_flops - in_chains)} in no chain.", ""]
    if faults:
        lines += ["Faults:", ""] + [f"- {fault}" for fault in faults] + [""]
    with open(args.output, "w") as report:
        report.write("\n".join(lines))

    print(f"spare report: {len(spares)} spares, {len(clock_buffers)} clock buffers, {len(holds)} hold buffers, "
          f"{spare_leakage + base_leakage:.2f} uW at TT, {100 * len(spares) / placed_before:.2f}% of "
          f"the placed cells; control registers at most {values[-1]:.1f} um from a group, 95th percentile "
          f"{percentile:.1f} um, {len(beyond)} beyond {bound} um; utilization {100 * area_before / rows:.2f}% to "
          f"{100 * area_after / rows:.2f}%")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
