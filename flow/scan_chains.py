#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_files import read_def, read_settings  # noqa: E402


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").replace("\\.", ".")


def split_even(items, parts):
    """Consecutive slices whose sizes differ by one at most."""
    size, extra = divmod(len(items), parts)
    slices, start = [], 0
    for part in range(parts):
        end = start + size + (part < extra)
        slices.append(items[start:end])
        start = end
    return slices


def order_strip(flops):
    """Up the west half of a strip and down its east half, so that both ends lie at the south edge."""
    by_x = sorted(flops, key=lambda flop: (flop[1], flop[2], flop[0]))
    west, east = by_x[:len(by_x) // 2], by_x[len(by_x) // 2:]
    return (sorted(west, key=lambda flop: (flop[2], flop[1], flop[0]))
            + sorted(east, key=lambda flop: (-flop[2], -flop[1], flop[0])))


def main():
    parser = argparse.ArgumentParser(
        description="Orders the placed scan flops into chains by location; "
                    "writes the order as a Tcl list for stitching.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    family = settings["scan_flop_family"]
    flops = [(name, x, y) for name, (master, _, x, y, _) in design.components.items() if master.startswith(family)]
    if not flops:
        raise SystemExit(f"{args.def_file}: no {family} flops")

    # A flop whose D comes straight from a port is a port register or a synchronizer's first stage, and
    # ends no chain, so that no port reaches scan_out through a single flop.
    port_nets = {net for net, pins in design.nets.items() if any(component == "PIN" for component, _ in pins)}
    from_port = {component for net in port_nets for component, pin in design.nets[net] if pin == "D"}

    strips = split_even(sorted(flops, key=lambda flop: (flop[1], flop[2], flop[0])), settings["scan_chains"])
    chains = []
    for strip in strips:
        chain = order_strip(strip)
        last = len(chain) - 1
        while last >= 0 and chain[last][0] in from_port:
            last -= 1
        if last < 0:
            raise SystemExit("a chain holds only port registers")
        chain.append(chain.pop(last))
        chains.append([unescape(name) for name, _, _ in chain])

    lines = [f"# Written by flow/scan_chains.py from {args.def_file}", "set scan_chains {"]
    for chain in chains:
        lines.append("    {")
        lines += [f"        {{{name}}}" for name in chain]
        lines.append("    }")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("chain lengths: " + " ".join(str(len(chain)) for chain in chains))


if __name__ == "__main__":
    main()
