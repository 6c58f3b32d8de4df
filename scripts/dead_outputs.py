#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def read_lef_masters(paths):
    """Class and output pins of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master, pin = words[1], None
                masters[master] = {"class": None, "outputs": []}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None and masters[master]["class"] is None:
                masters[master]["class"] = words[1]
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[master]["outputs"].append(pin)
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def roots(netlist):
    def root(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net
    return {root(bit): name for name, (direction, bits) in netlist.ports.items() for bit in bits}


def chain_only(netlist, ports, net, driver, seen):
    """True when every other pin on the net is a scan input, through buffers and inverters, or scan_out."""
    if net in seen:
        return True
    seen.add(net)
    if net in ports and ports[net] != "scan_out":
        return False
    for instance, pin in netlist.loads.get(net, []):
        if (instance, pin) == driver:
            continue
        master = netlist.cells[instance]
        if pin == "SI" and SCAN_FLOP.match(master):
            continue
        if pin == "A" and PASS_THROUGH.match(master):
            following = next((net for pin, net in netlist.pins[instance].items() if pin in ("Y", "Z")), None)
            if following and chain_only(netlist, ports, following, (instance, "Y"), seen):
                continue
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="Standard cells that drive nothing in a flat netlist, and the unused "
                                                 "outputs of cells whose other outputs are used.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max", type=int, required=True, help="most dead cells that pass")
    parser.add_argument("--show", type=int, default=20, help="dead outputs listed in the log")
    parser.add_argument("--list", help="file for the whole list of dead outputs")
    parser.add_argument("--spare-prefix", help="instances named so are spare cells, listed apart and not counted")
    args = parser.parse_args()

    for path in [args.netlist] + args.lef:
        if not Path(path).is_file():
            print(f"FAIL no file {path}")
            return 1
    masters = read_lef_masters(args.lef)
    netlist = read_netlist(args.netlist, args.top)
    ports = roots(netlist)

    # COUNT
    dead, spare, macro_dead, chain_fed, spare_cells = [], [], [], [], []
    unknown = Counter()
    cells = macros = 0
    for instance, master in netlist.cells.items():
        view = masters.get(master)
        if view is None or view["class"] is None:
            unknown[master] += 1
            continue
        standard = view["class"] == "CORE"
        if standard and args.spare_prefix and instance.startswith(args.spare_prefix):
            spare_cells.append((instance, master))
            cells += 1
            continue
        cells += standard
        macros += not standard
        connections = netlist.pins[instance]
        found = []
        for pin in view["outputs"]:
            net = connections.get(pin)
            if net is None or net.startswith("const:"):
                where = "unconnected" if net is None else f"tied to {net[6:]}"
            elif net not in ports and all(load == (instance, pin) for load in netlist.loads.get(net, [])):
                where = f"net {net}"
            else:
                if standard and SCAN_FLOP.match(master) and chain_only(netlist, ports, net, (instance, pin), set()):
                    chain_fed.append(instance)
                continue
            found.append((instance, pin, master, where))
        # A full adder whose carry is unused still drives its sum: only a cell with no used output is dead.
        if not standard:
            macro_dead += found
        elif len(found) == len(view["outputs"]):
            dead += found
        else:
            spare += found

    print(f"{args.netlist}: {cells} standard cells, {macros} macros, {len(netlist.cells)} instances")
    if unknown:
        for master, count in sorted(unknown.items()):
            print(f"FAIL {count} instances of {master}, which no LEF file defines")
        return 1

    # REPORT
    by_master = Counter(master for _, _, master, _ in dead)
    if dead:
        print("dead cells    cell")
        for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0])):
            print(f"{count:12}  {master}")
    for instance, pin, master, where in dead[:args.show]:
        print(f"dead output {instance}/{pin} ({master}), {where}")
    if len(dead) > args.show:
        print(f"... and {len(dead) - args.show} more")
    if args.list:
        with open(args.list, "w") as listing:
            for instance, pin, master, where in dead:
                listing.write(f"{instance}/{pin} {master} {where}\n")

    # Unused outputs of used cells, macro pins and scan flops that only feed the chain are not cells that
    # drive nothing. They are counted apart so that none is hidden.
    spare_by_master = Counter(master for _, _, master, _ in spare)
    print(f"unused outputs of cells whose other outputs are used (not counted): {len(spare)}"
          + "".join(f", {count} {master}" for master, count in sorted(spare_by_master.items())))
    for instance, pin, master, where in spare[:args.show]:
        print(f"unused output {instance}/{pin} ({master}), {where}")
    print(f"macro outputs that drive nothing (not counted): {len(macro_dead)}")
    for instance, pin, master, where in macro_dead[:args.show]:
        print(f"macro output {instance}/{pin} ({master}), {where}")
    print(f"scan flops whose output reaches only the scan chain (not counted): {len(chain_fed)}")
    for instance in chain_fed[:args.show]:
        print(f"chain only {instance} ({netlist.cells[instance]})")

    if args.spare_prefix:
        spare_masters = Counter(master for _, master in spare_cells)
        print(f"spare cells (not counted): {len(spare_cells)}"
              + "".join(f", {count} {master}" for master, count in sorted(spare_masters.items())))
        for instance, master in spare_cells[:args.show]:
            print(f"spare {instance} ({master})")
        if len(spare_cells) > args.show:
            print(f"... and {len(spare_cells) - args.show} more spares")

    cells_dead = len({instance for instance, _, _, _ in dead})
    if cells_dead > args.max:
        print(f"FAIL {cells_dead} dead cells, above {args.max}")
        return 1
    print(f"{cells_dead} dead cells, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
