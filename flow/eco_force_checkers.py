"""Writes the edit that turns injected checkers from inverted into forced on a routed netlist.

Each injection register named feeds exactly one gate that joins it to its checker's outcome by an
exclusive OR. The gate's output net is read as the error or its complement, by whether the checker's
flag register rises or falls with it, and its loads are moved to a new net that also carries the
injection: error OR injection, or complement AND NOT injection. The edited netlist must then equal the
patched synthesis at every target on random values, as flow/eco_delta.py checks its own edits.
"""
import argparse
import copy
import importlib.util
import os
import random
import sys

spec = importlib.util.spec_from_file_location("eco_delta", os.path.join(os.path.dirname(__file__), "eco_delta.py"))
delta = importlib.util.module_from_spec(spec)
spec.loader.exec_module(delta)


def register_output(netlist, register):
    master, pins = netlist.instances[register]
    for pin in ("QN", "Q"):
        if pins.get(pin):
            return pins[pin], pin == "QN"
    sys.exit(f"eco force: {register} drives nothing")


def reaches_only_scan(netlist, library, net, seen=None):
    """True where every path from the net ends on scan inputs, through buffers only."""
    seen = seen if seen is not None else set()
    if net in seen:
        return True
    seen.add(net)
    for instance, pin in netlist.loads.get(net, []):
        master, pins = netlist.instances[instance]
        if pin == "SI":
            continue
        if master.startswith(("BUF", "HB")):
            output = pins.get("Y")
            if output and reaches_only_scan(netlist, library, output, seen):
                continue
        return False
    return True


def xor_gate(netlist, library, net):
    """The one logic gate that reads the injection, and its output net."""
    gates = []
    for instance, pin in netlist.loads.get(net, []):
        master, pins = netlist.instances[instance]
        if pin == "SI":
            continue
        if master.startswith(("BUF", "HB")) and reaches_only_scan(netlist, library, pins.get("Y")):
            continue
        gates.append((instance, master, pin))
    if len(gates) != 1:
        sys.exit(f"eco force: {net} feeds {len(gates)} logic gates, want one: {gates}")
    instance, master, pin = gates[0]
    if not master.startswith(("XOR2", "XNOR2", "FA")):
        sys.exit(f"eco force: {instance} ({master}) is no exclusive OR")
    output = "SN" if master.startswith("FA") else "Y"
    pins = netlist.instances[instance][1]
    if master.startswith("FA") and netlist.loads.get(pins.get("CON")):
        sys.exit(f"eco force: the carry of {instance} has loads")
    return instance, master, pins[output]


def rises_with(netlist, library, net, flag, seed):
    """+1 where the flag register's data rises with the net, -1 where it falls, 0 where it does not follow."""
    random.seed(seed)
    leaves = {("port", "scan_en"): 0}
    low = delta.Simulation(netlist, library, leaves, [], {net: 0})
    high = delta.Simulation(netlist, library, leaves, [], {net: delta.MASK})
    data = netlist.instances[flag][1]["D"]
    before, after = low.values[data], high.values[data]
    if before == after:
        return 0
    if before & ~after & delta.MASK == 0:
        return 1
    if after & ~before & delta.MASK == 0:
        return -1
    sys.exit(f"eco force: {flag} neither rises nor falls with {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--checker", nargs=2, action="append", metavar=("INJECTION", "FLAG"), required=True,
                        help="an injection register and its checker's flag register, by their names in the RTL")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--inserted-outputs", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-rounds", type=int, default=4)
    parser.add_argument("--output", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    library = delta.read_liberty(arguments.liberty)
    routed = delta.Netlist(arguments.routed, library)
    patched = delta.Netlist(arguments.patched, library)
    registers = {}
    for instance in routed.instances:
        registers.setdefault(delta.base_name(instance), []).append(instance)
    edits, summary = [], []
    for index, names in enumerate(arguments.checker):
        found = [registers.get(name, []) for name in names]
        for name, instances in zip(names, found):
            if len(instances) != 1:
                sys.exit(f"eco force: {len(instances)} registers named {name} in {arguments.routed}")
        injection, flag = found[0][0], found[1][0]
        source, inverted = register_output(routed, injection)
        gate, master, error = xor_gate(routed, library, source)
        sense = rises_with(routed, library, error, flag, arguments.seed + index)
        if sense == 0:
            sys.exit(f"eco force: {flag} does not follow {error}")
        loads = [(instance, pin) for instance, pin in routed.loads[error]]
        forced = f"eco_forced_{index}"
        cell = f"eco_force_{index}"
        edits.append(f"eco_net {{{forced}}}")
        # error OR injection, or complement AND NOT injection
        if (sense > 0) == inverted:
            edits += [f"eco_net {{eco_injection_{index}}}", f"eco_cell {{eco_injection_inv_{index}}} {arguments.inverter}",
                      f"eco_connect {{eco_injection_inv_{index}}} A {{{source}}}",
                      f"eco_connect {{eco_injection_inv_{index}}} Y {{eco_injection_{index}}}"]
            injection_net = f"eco_injection_{index}"
        else:
            injection_net = source
        edits += [f"eco_cell {{{cell}}} {arguments.or_cell if sense > 0 else arguments.and_cell}",
                  f"eco_connect {{{cell}}} A {{{error}}}", f"eco_connect {{{cell}}} B {{{injection_net}}}",
                  f"eco_connect {{{cell}}} Y {{{forced}}}"]
        edits += [f"eco_connect {{{instance}}} {pin} {{{forced}}}" for instance, pin in loads]
        summary.append(f"{injection} ({'QN' if inverted else 'Q'}) -> {gate} {master} -> {error} "
                       f"({'error' if sense > 0 else 'complement'}), {len(loads)} loads moved")
        print(f"eco force: {summary[-1]}")

    failures, edited = delta.verify(routed, patched, library, edits, arguments)
    delta.write_netlist(edited, arguments.routed, arguments.netlist_out)
    added = sum(1 for line in edits if line.startswith("eco_cell"))
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by flow/eco_force_checkers.py from the routed netlist.\n")
        handle.write("\n".join(edits) + "\n")
    with open(arguments.summary, "w") as handle:
        handle.write(f"cells_added {added}\n" + "".join(f"checker {line}\n" for line in summary))
    if failures:
        for key in failures[:20]:
            print("eco force: after the edit, differs: " + " ".join(key))
        sys.exit(f"eco force: the edited netlist differs from the patched synthesis at {len(failures)} targets")
    print(f"eco force: {added} cells added; the edited netlist equals the patched synthesis at every target "
          f"on {arguments.check_rounds} sets of random values")


if __name__ == "__main__":
    main()
