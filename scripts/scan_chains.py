#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

CHAINS = 8
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|\S")


class Netlist:
    """One module of a flat structural netlist: port and wire widths, cells and their pin nets."""

    def __init__(self):
        self.ports = {}          # name -> (direction, [bit names])
        self.widths = {}         # name -> (msb, lsb)
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.loads = defaultdict(list)
        self.aliases = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bits(netlist, name, msb=None, lsb=None):
    if msb is None:
        if name not in netlist.widths:
            return [name]
        msb, lsb = netlist.widths[name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression(netlist, words, at):
    """Bit names of a connection (name, bit, part select, constant or concatenation) and the next index."""
    word = words[at]
    if word == "{":
        result = []
        at += 1
        while words[at] != "}":
            part, at = expression(netlist, words, at)
            result += part
            if words[at] == ",":
                at += 1
        return result, at + 1
    if word == ")":
        return [], at
    if re.match(r"\d+'", word):
        width = int(word.split("'")[0])
        return [f"const:{word}"] * width, at + 1
    name = word
    at += 1
    if at < len(words) and words[at] == "[":
        msb = int(words[at + 1])
        if words[at + 2] == ":":
            lsb = int(words[at + 3])
            return bits(netlist, name, msb, lsb), at + 5
        return [f"{name}[{msb}]"], at + 3
    return bits(netlist, name), at


def read_netlist(path, top):
    words = tokens(open(path).read())
    netlist = Netlist()
    try:
        start = next(i for i in range(len(words) - 1) if words[i] == "module" and words[i + 1] == top)
    except StopIteration:
        raise SystemExit(f"FAIL {path}: module {top} not found")
    at = words.index(";", start) + 1
    while words[at] != "endmodule":
        word = words[at]
        if word in ("input", "output", "inout", "wire"):
            at += 1
            msb = lsb = None
            if words[at] == "[":
                msb, lsb = int(words[at + 1]), int(words[at + 3])
                at += 5
            while words[at] != ";":
                if words[at] != ",":
                    if msb is not None:
                        netlist.widths[words[at]] = (msb, lsb)
                    if word != "wire":
                        netlist.ports[words[at]] = (word, bits(netlist, words[at]))
                at += 1
            at += 1
        elif word == "assign":
            left, at = expression(netlist, words, at + 1)
            right, at = expression(netlist, words, at + 1)
            if len(left) != len(right):
                raise SystemExit(f"FAIL {path}: assign of unequal widths near token {at}")
            netlist.aliases.update(zip(left, right))
            at += 1
        elif re.match(r"[A-Za-z_\\]", word) and words[at + 1] not in ("=", "("):
            master, instance = word, words[at + 1].lstrip("\\")
            at += 2
            if words[at] != "(":
                raise SystemExit(f"FAIL {path}: cannot read the instance {instance}")
            at += 1
            netlist.cells[instance] = master
            connections = {}
            while words[at] != ")":
                if words[at] == ".":
                    pin = words[at + 1]
                    nets, at = expression(netlist, words, at + 3)
                    at += 1
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            connections[f"{pin}[{index}]"] = net
                elif words[at] == ",":
                    at += 1
                else:
                    raise SystemExit(f"FAIL {path}: cannot read the pins of {instance}")
            netlist.pins[instance] = connections
            at += 2
        else:
            raise SystemExit(f"FAIL {path}: unexpected '{word}' in module {top}")
    return resolve(netlist)


def resolve(netlist):
    """Follows assigns to one name per net and indexes the loads of every net."""
    def root(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net
    for instance, connections in netlist.pins.items():
        for pin, net in connections.items():
            connections[pin] = root(net)
            netlist.loads[connections[pin]].append((instance, pin))
    netlist.outputs = {root(bit): bit for name, (direction, port_bits) in netlist.ports.items()
                       if direction == "output" for bit in port_bits}
    return netlist


def output_net(netlist, instance):
    connections = netlist.pins[instance]
    for pin in ("QN", "Q", "Y"):
        if pin in connections:
            return connections[pin], pin == "QN" or INVERTING.match(netlist.cells[instance]) is not None
    return None, False


def successors(netlist, net, inverted, seen):
    """Scan inputs and scan outputs reached from a net through buffers and inverters, with their polarity."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    if net in netlist.outputs and netlist.outputs[net].startswith("scan_out["):
        found.append((netlist.outputs[net], inverted))
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.cells[instance]
        if pin == "SI" and FLOP.match(master):
            found.append((instance, inverted))
        elif pin == "A" and PASS_THROUGH.match(master):
            following, inverts = output_net(netlist, instance)
            if following:
                found += successors(netlist, following, inverted ^ inverts, seen)
    return found


def trace(netlist):
    flops = {name for name, master in netlist.cells.items() if FLOP.match(master)}
    in_chain = set()
    chains, faults = [], []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        length, inversions, net, inverted = 0, 0, start, False
        end = None
        while True:
            found = successors(netlist, net, False, set())
            if len(found) != 1:
                where = f"after {length} flops" if length else "at scan_in"
                faults.append(f"chain {chain}: {len(found)} scan successors {where} on net {net}"
                              + (f" ({', '.join(name for name, _ in found[:3])})" if found else ""))
                break
            name, inverts = found[0]
            inversions += inverts
            if name.startswith("scan_out["):
                end = name
                break
            if name in in_chain:
                faults.append(f"chain {chain}: {name} is reached a second time")
                break
            in_chain.add(name)
            length += 1
            net, flop_inverts = output_net(netlist, name)
            inversions += flop_inverts
            if net is None:
                faults.append(f"chain {chain}: {name} has no output")
                break
        if end is not None and end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end}")
        chains.append({"chain": chain, "length": length, "inversions": inversions, "end": end})
    missing = sorted(flops - in_chain)
    if missing:
        faults.append(f"{len(missing)} flops in no chain ({', '.join(missing[:3])})")
    return chains, faults, len(flops)


def main():
    parser = argparse.ArgumentParser(description="Follows every scan chain of a flat netlist from scan_in to scan_out.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="writes each chain's length and inversion count for the shift bench")
    parser.add_argument("--json", help="writes the chains as JSON")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    chains, faults, flop_count = trace(netlist)
    print(f"{flop_count} flops in {args.netlist}")
    print("chain  length  inversions  end")
    for chain in chains:
        print(f"{chain['chain']:5}  {chain['length']:6}  {chain['inversions']:10}  {chain['end'] or '-'}")
    for fault in faults:
        print(f"FAIL {fault}")
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain in chains:
                out.write(f"+chain_length_{chain['chain']}={chain['length']}\n")
                out.write(f"+chain_inversions_{chain['chain']}={chain['inversions']}\n")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"flops": flop_count, "chains": chains, "faults": faults}, out, indent=1)
    if faults:
        print(f"{len(faults)} faults")
        return 1
    print(f"{CHAINS} chains hold all {flop_count} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
