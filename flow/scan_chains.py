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


def order_band(flops, clocks, previous):
    """Flops of one band grouped by clock net, the previous band's last net first, larger groups next."""
    groups = {}
    for flop in flops:
        groups.setdefault(clocks.get(flop[0]), []).append(flop)
    order = sorted(groups, key=lambda net: (net != previous, -len(groups[net]), str(net)))
    return [flop for net in order for flop in groups[net]]


def order_half(flops, clocks, band, upward, previous):
    """One half of a strip in bands of the given height, each band grouped by clock net."""
    bands = {}
    for flop in flops:
        bands.setdefault(int(flop[2] // band), []).append(flop)
    chain = []
    for key in sorted(bands, reverse=not upward):
        members = sorted(bands[key], key=lambda flop: (flop[2] if upward else -flop[2], flop[1], flop[0]))
        chain += order_band(members, clocks, previous)
        previous = clocks.get(chain[-1][0])
    return chain


def order_strip(flops, clocks, band):
    """Up the west half of a strip and down its east half, so that both ends lie at the south edge.
    Links between flops of one clock net see almost no skew, so each band keeps them together."""
    by_x = sorted(flops, key=lambda flop: (flop[1], flop[2], flop[0]))
    west, east = by_x[:len(by_x) // 2], by_x[len(by_x) // 2:]
    chain = order_half(west, clocks, band, True, None)
    return chain + order_half(east, clocks, band, False, clocks.get(chain[-1][0]) if chain else None)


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

    # The clock net of each flop before the tree is built: a clock gate's output or the clock itself.
    clocks = {component: net for net, pins in design.nets.items() for component, pin in pins if pin == "CLK"}
    band = settings["scan_band_height"] * design.units

    strips = split_even(sorted(flops, key=lambda flop: (flop[1], flop[2], flop[0])), settings["scan_chains"])
    chains = []
    links = crossing = 0
    length = 0.0
    for strip in strips:
        chain = order_strip(strip, clocks, band)
        last = len(chain) - 1
        while last >= 0 and chain[last][0] in from_port:
            last -= 1
        if last < 0:
            raise SystemExit("a chain holds only port registers")
        chain.append(chain.pop(last))
        for first, second in zip(chain, chain[1:]):
            links += 1
            crossing += clocks.get(first[0]) != clocks.get(second[0])
            length += (abs(first[1] - second[1]) + abs(first[2] - second[2])) / design.units
        chains.append([unescape(name) for name, _, _ in chain])

    lines = [f"# Written by flow/scan_chains.py from {args.def_file}", "set scan_chains {"]
    for chain in chains:
        lines.append("    {")
        lines += [f"        {{{name}}}" for name in chain]
        lines.append("    }")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("chain lengths: " + " ".join(str(len(chain)) for chain in chains))
    print(f"links: {links}, {crossing} between clock nets, {length:.0f} um")


if __name__ == "__main__":
    main()
