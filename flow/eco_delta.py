"""Finds the logic that a patched synthesis adds to a routed netlist and writes it as an edit file.

Both netlists are simulated on the same random values of their ports, registers and macro outputs.
Every register, clock-gate enable, macro input and output port of the patched netlist whose next
value differs from the routed one is rebuilt: its cone is copied from the patched netlist back to
the first nets whose values the routed netlist already has. Where a target's gate matches the patched
one but for one input, that input's net is mended at its source instead, if that mends every target
behind it. Nets named in --cut (the hold net) keep their names: their drivers are replaced.

With --exact no net is matched by its values alone. A target is kept only if it depends on the same
registers, ports and macro outputs as before and its values agree, and every other target's cone
is copied down to those leaves, so that the edit can be proved register by register. Targets that a
proof still found different are given with --force.
"""
import argparse
import collections
import copy
import gzip
import random
import re
import sys

PATTERNS = 32768
MASK = (1 << PATTERNS) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?(\w+)", chunk).group(1)
            cells[name] = read_cell(chunk)
    return cells


def read_cell(body):
    cell = {"inputs": [], "outputs": {}, "sequential": False, "clock_gate": False}
    if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
        cell["sequential"] = True
    if "clock_gating_integrated_cell" in body:
        cell["clock_gate"] = True
    groups = list(re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
    for index, match in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(body)
        rest = body[match.end():end]
        pin = match.group(2)
        if match.group(1) == "pin" and "[" in pin:
            continue
        direction = re.search(r"\n\s*direction\s*:\s*\"?(\w+)\"?", rest)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", rest)
        if not direction:
            continue
        if direction.group(1) == "input":
            cell["inputs"].append(pin)
        elif direction.group(1) == "output":
            cell["outputs"][pin] = function.group(1) if function and match.group(1) == "pin" else None
    return cell


def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(expression.strip(), "<function>", "eval")


# NETLIST
class Netlist:
    def __init__(self, path, library):
        self.ports = {}          # name -> direction
        self.instances = {}      # name -> (master, {pin: net})
        self.assigns = []        # (target, source)
        self.read(path, library)
        self.connect(library)

    def connect(self, library):
        self.drivers = {}        # net -> (instance, pin)
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell and pin_base(pin) in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read(self, path, library):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        buses = {}
        for statement in split_statements(text):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                if statement.startswith("module") and "endmodule" in statement:
                    statement = statement.split("endmodule")[-1].strip()
                if not statement or statement.startswith(("module", "endmodule")):
                    continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, _, high, low, names = match.groups()
                for name in split_names(names):
                    if high is not None:
                        buses[name] = (int(high), int(low))
                    if kind == "wire":
                        continue
                    if high is None:
                        self.ports[name] = kind
                    else:
                        step = -1 if int(high) >= int(low) else 1
                        for bit in range(int(high), int(low) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            if head == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                self.assigns.append((net_name(target), net_name(source)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"eco delta: cannot read the statement: {statement[:120]}")
            master, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
                expression = expression.strip()
                if not expression:
                    pins[pin] = None
                    continue
                if expression.startswith("{"):
                    parts = [part.strip() for part in split_concat(expression[1:-1])]
                    for offset, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - offset}]"] = net_name(part)
                elif net_name(expression) in buses and "[" not in expression:
                    high, low = buses[net_name(expression)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{pin}[{bit}]"] = f"{net_name(expression)}[{bit}]"
                else:
                    pins[pin] = net_name(expression)
            self.instances[name] = (master, pins)


def split_statements(text):
    statements, current, escaped = [], [], False
    for char in text:
        if escaped:
            current.append(char)
            if char in " \t\n":
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
            continue
        current.append(char)
    statements.append("".join(current))
    return statements


def split_names(text):
    names = []
    for part in re.findall(r"\\\S+|[^\s,]+", text):
        names.append(part.lstrip("\\"))
    return names


def split_concat(text):
    return [part for part in re.findall(r"\\\S+\s*|[^,\s]+(?:\s*\[\d+\])?", text) if part.strip()]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    if text in ("1'b0", "1'b1", "1'h0", "1'h1"):
        return "CONST1" if text.endswith("1") else "CONST0"
    return re.sub(r"\s+", "", text)


def base_name(instance):
    return instance.split("$", 1)[0]


# SIMULATION
# The patterns come in blocks in which every leaf is mostly 0, even or mostly 1, so that conditions that
# need many leaves alike (a full buffer, a rare opcode) are met too.
BLOCK = 1024
BIASES = (-4, -2, 0, 2, 4, -3, 3, -8, 8, -12, 12, -6, 6, 0, -16, 16)


def biased_random():
    value = 0
    for block in range(PATTERNS // BLOCK):
        bias = BIASES[block % len(BIASES)]
        bits = random.getrandbits(BLOCK)
        for _ in range(abs(bias)):
            bits = bits & random.getrandbits(BLOCK) if bias < 0 else bits | random.getrandbits(BLOCK)
        value |= bits << (block * BLOCK)
    return value


class Simulation:
    """Net values of a netlist, for leaf values that are keyed by name."""

    def __init__(self, netlist, library, leaves, cut, overrides=None):
        self.overrides = overrides or {}
        self.netlist = netlist
        self.library = library
        self.values = {"CONST0": 0, "CONST1": MASK}
        self.driven = {}
        self.leaves = leaves
        self.cut = cut
        self.compiled = {}
        self.run()

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = biased_random()
        return self.leaves[key]

    def run(self):
        netlist, library = self.netlist, self.library
        values = self.values
        if netlist.assigns:
            sys.exit("eco delta: the netlist has assign statements, which this script does not follow")
        for port, direction in netlist.ports.items():
            if direction == "input":
                values[port] = self.leaf(("port", port))
        for net in self.cut:
            values[net] = self.leaf(("cut", net))
        combinational = []
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                if any(net is not None for net in pins.values()):
                    sys.exit(f"eco delta: no Liberty cell for {master} ({name})")
                continue
            if is_combinational(cell):
                combinational.append(name)
                continue
            for pin, net in pins.items():
                if net is None or pin_base(pin) not in cell["outputs"]:
                    continue
                if cell["clock_gate"]:
                    values[net] = 0
                elif cell["sequential"]:
                    state = self.leaf(("register", base_name(name)))
                    values[net] = state ^ MASK if pin.endswith("N") else state
                else:
                    values[net] = self.leaf(("macro", name, pin))
                values[net] = self.overrides.get(net, values[net])
        pending = {}
        ready = []
        for name in combinational:
            master, pins = netlist.instances[name]
            count = sum(1 for pin in library[master]["inputs"] if pins.get(pin) is not None and pins[pin] not in values)
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = collections.defaultdict(list)
        for name, count in pending.items():
            if count:
                master, pins = netlist.instances[name]
                for pin in library[master]["inputs"]:
                    net = pins.get(pin)
                    if net is not None and net not in values:
                        waiting[net].append(name)
        while ready:
            name = ready.pop()
            master, pins = netlist.instances[name]
            cell = library[master]
            variables = {pin: values[pins[pin]] if pins.get(pin) is not None else 0 for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                code = self.compiled.get(function)
                if code is None:
                    code = self.compiled[function] = compile_function(function)
                result = eval(code, {"MASK": MASK}, {"v": variables}) & MASK
                if net in self.cut:
                    self.driven[net] = result
                    continue
                if net in values:
                    sys.exit(f"eco delta: net {net} has several drivers")
                values[net] = self.overrides.get(net, result)
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            sys.exit(f"eco delta: {len(stuck)} cells never got their inputs, for example {stuck[:3]} (a loop or an undriven net)")


def is_combinational(cell):
    return (not cell["sequential"] and not cell["clock_gate"] and cell["outputs"]
            and all(function is not None for function in cell["outputs"].values()))


# TARGETS
def targets(netlist, library):
    """Pins whose values the layout must keep: register data, gate enables, macro inputs, outputs."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        if cell is None:
            continue
        if cell["clock_gate"]:
            found[("enable", name)] = pins.get("ENA")
        elif cell["sequential"]:
            found[("register", base_name(name))] = pins.get("D")
        elif cell["outputs"] and not is_combinational(cell):
            for pin, net in pins.items():
                if pin_base(pin) in cell["inputs"] and pin_base(pin) != "clk":
                    found[("macro", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def build(arguments, library, routed, patched, veto, forced):
    """The edits that bring the routed netlist to the patched synthesis, without the vetoed substitutions."""
    random.seed(arguments.seed)
    leaves = {("port", arguments.scan_enable): 0}
    routed_values = Simulation(routed, library, leaves, [])
    patched_values = Simulation(patched, library, leaves, [])
    # A second set of values confirms each match, since a rare condition can hide a difference
    second_leaves = {("port", arguments.scan_enable): 0}
    routed_second = Simulation(routed, library, second_leaves, [])
    patched_second = Simulation(patched, library, second_leaves, [])

    routed_targets = targets(routed, library)
    patched_targets = targets(patched, library)
    routed_registers = {base_name(name): name for name, (master, _) in routed.instances.items()
                        if master in library and library[master]["sequential"] and not library[master]["clock_gate"]}

    # Nets of the routed netlist by value. A gate's output is preferred to a port, so that new loads
    # come after the port buffers.
    by_value = {}
    for net, value in routed_values.values.items():
        if net.startswith("CONST") or value in (0, MASK) or net in routed.ports:
            continue
        by_value.setdefault(value, net)
    for net in routed.ports:
        value = routed_values.values.get(net)
        if value is not None and value not in (0, MASK):
            by_value.setdefault(value, net)

    # SUBSTITUTIONS
    # A changed target whose gate matches the patched one in all inputs but one is mended where that
    # input's net starts, if the new value there mends every target behind it and breaks none.
    def forward(netlist, nets):
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, _ in netlist.loads.get(net, []):
                master, pins = netlist.instances[instance]
                cell = library.get(master)
                if cell is not None and is_combinational(cell):
                    stack.extend(pins[pin] for pin in cell["outputs"] if pins.get(pin))
        return reached

    if arguments.exact:
        leaf_index = {}
        routed_supports = supports(routed, library, arguments.cut, leaf_index)
        patched_supports = supports(patched, library, arguments.cut, leaf_index)

        def same_support(routed_net, patched_net):
            mine = routed_supports.get(routed_net)
            return mine is not None and mine == patched_supports.get(patched_net)

        support_differs = {key for key, patched_net in patched_targets.items()
                           if patched_net is not None and routed_targets.get(key) is not None
                           and not same_support(routed_targets[key], patched_net)}
        print(f"eco delta: {len(support_differs)} targets depend on other registers or ports than before")
        forced |= support_differs

    def mismatched(values, patched_values=patched_values, mended=frozenset()):
        found = []
        for key, patched_net in patched_targets.items():
            if patched_net is None or key[0] == "port" and key[1].split("[")[0] == arguments.inserted_outputs:
                continue
            routed_net = routed_targets.get(key)
            if routed_net is None:
                continue
            if patched_values.values.get(patched_net) != values.get(routed_net) or (
                    key in forced and routed_net not in mended):
                found.append(key)
        return found

    def climb(netlist, net):
        """The net above a chain of buffers and inverters, and whether the chain inverts."""
        inverted = False
        while True:
            driver = netlist.drivers.get(net)
            if driver is None:
                return net, inverted
            master, pins = netlist.instances[driver[0]]
            cell = library[master]
            if not is_combinational(cell) or len(cell["inputs"]) != 1:
                return net, inverted
            function = list(cell["outputs"].values())[0].replace(" ", "").strip("()")
            if function == "A":
                net = pins[cell["inputs"][0]]
            elif function in ("!A", "(!A)"):
                net = pins[cell["inputs"][0]]
                inverted = not inverted
            else:
                return net, inverted

    candidates = {}

    def candidate(routed_net, patched_net, depth=0):
        """The routed net to mend for a pair that differs, with the patched source and whether it is
        inverted. Where the gates match and the inputs that differ lead to one net, that net is
        mended instead."""
        if (routed_net, patched_net) not in candidates:
            candidates[(routed_net, patched_net)] = search(routed_net, patched_net, depth)
        return candidates[(routed_net, patched_net)]

    def search(routed_net, patched_net, depth):
        routed_root, routed_inverted = climb(routed, routed_net)
        patched_root, patched_inverted = climb(patched, patched_net)
        invert = routed_inverted != patched_inverted
        result = {(routed_root, patched_root, invert)}
        routed_driver = routed.drivers.get(routed_root)
        patched_driver = patched.drivers.get(patched_root)
        if routed_driver is None or patched_driver is None or depth > 8 or routed_root in arguments.cut:
            return result
        routed_master, routed_pins = routed.instances[routed_driver[0]]
        patched_master, patched_pins = patched.instances[patched_driver[0]]
        routed_cell, patched_cell = library[routed_master], library[patched_master]
        if (invert or not is_combinational(routed_cell) or not is_combinational(patched_cell)
                or routed_cell["outputs"] != patched_cell["outputs"] or routed_cell["inputs"] != patched_cell["inputs"]):
            # The routed gate can still take the new value if one input changes to a value that a
            # patched net has, wherever that input decides the output
            return result
        differing = [pin for pin in routed_cell["inputs"]
                     if base.values.get(routed_pins.get(pin)) != patched_values.values.get(patched_pins.get(pin))]
        below = set()
        for pin in differing:
            below |= candidate(routed_pins[pin], patched_pins[pin], depth + 1)
        # Several inputs that differ are mended where they start only if they meet in one net
        return below if len(below) == 1 else result

    # The named nets are mended first, at their drivers
    named = {net: (patched_values.values[net], net, False) for net in arguments.cut
             if routed_values.values.get(net) != patched_values.values.get(net)}
    base = routed_values
    if named:
        base = Simulation(routed, library, leaves, [], {net: entry[0] for net, entry in named.items()})

    wanted = {}
    conflicting = set()
    before = mismatched(base.values, patched_values, forward(routed, named))
    for routed_net, patched_net, invert in sorted({found for key in before
                                                   for found in candidate(routed_targets[key], patched_targets[key])}):
        if routed_net in routed.ports or routed.drivers.get(routed_net) is None:
            continue
        value = patched_values.values.get(patched_net) ^ (MASK if invert else 0)
        if routed_net in wanted and wanted[routed_net][0] != value:
            conflicting.add(routed_net)
        wanted[routed_net] = (value, patched_net, invert)
    for net in conflicting:
        wanted.pop(net)
    for net in veto:
        wanted.pop(net, None)
    if arguments.exact:
        wanted = {}

    def trial(chosen, second=False):
        values = patched_second.values if second else patched_values.values
        overrides = {net: values[net] for net in named}
        overrides.update({net: values[wanted[net][1]] ^ (MASK if wanted[net][2] else 0) for net in chosen})
        return Simulation(routed, library, second_leaves if second else leaves, [], overrides)

    before_second = mismatched(trial([], True).values, patched_second, forward(routed, named))

    def harmless(chosen):
        mended = forward(routed, list(named) + list(chosen))
        return (not set(mismatched(trial(chosen).values, patched_values, mended)) - set(before)
                and not set(mismatched(trial(chosen, True).values, patched_second, mended)) - set(before_second))

    def accepted(chosen):
        # Halves until each group breaks nothing that matched before
        if not chosen or harmless(chosen):
            return list(chosen)
        if len(chosen) == 1:
            return []
        middle = len(chosen) // 2
        first = accepted(chosen[:middle])
        return first + accepted(chosen[middle:])

    chosen = accepted(sorted(wanted))
    if len(chosen) < len(wanted):
        print(f"eco delta: {len(wanted) - len(chosen)} of {len(wanted)} substitutions would break other targets")
    substitutions = dict(named)
    substitutions.update({net: wanted[net] for net in chosen})
    final = trial(chosen)
    final_second = trial(chosen, True)
    final_mended = forward(routed, list(substitutions))
    print(f"eco delta: {len(substitutions)} nets substituted ({len(named)} named), changed targets "
          f"{len(mismatched(routed_values.values))} -> {len(mismatched(final.values, patched_values, final_mended))}")

    # Nets behind a substituted net are no source for new logic, which could close a loop
    behind = set()
    stack = list(substitutions)
    while stack:
        net = stack.pop()
        for instance, pin in routed.loads.get(net, []):
            master, pins = routed.instances[instance]
            cell = library.get(master)
            if cell is None or not is_combinational(cell):
                continue
            for output in cell["outputs"]:
                if pins.get(output) and pins[output] not in behind:
                    behind.add(pins[output])
                    stack.append(pins[output])
    by_value = {value: net for value, net in by_value.items() if net not in behind or net in arguments.cut}

    edits = []
    new_nets = {}
    new_cells = []
    copied = {}
    mapped = {}

    def fresh_net(name):
        net = "eco_" + re.sub(r"[^\w.\[\]]", "_", name).strip("_")
        while net in new_nets.values() or net in routed.drivers or net in routed.loads:
            net += "_"
        new_nets[name] = net
        edits.append(f"eco_net {{{net}}}")
        return net

    used_names = set()

    def place_cell(name, master, keep_name=False):
        instance = name if keep_name else "eco_" + re.sub(r"[^\w.\[\]$]", "_", name).strip("_")
        while instance in used_names or instance in routed.instances:
            instance += "_"
        used_names.add(instance)
        new_cells.append((instance, master))
        edits.append(f"eco_cell {{{instance}}} {master}")
        return instance

    support_memo = {}

    def support(netlist, net, limit=4000):
        """The registers, ports and macro outputs that a net depends on, or None past the limit."""
        key = (id(netlist), net)
        if key in support_memo:
            return support_memo[key]
        found, seen, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                support_memo[key] = None
                return None
            driver = netlist.drivers.get(current)
            if driver is None:
                found.add(("port", current))
                continue
            master, pins = netlist.instances[driver[0]]
            cell = library[master]
            if not is_combinational(cell):
                found.add((base_name(driver[0]), driver[1]))
                continue
            stack.extend(pins[pin] for pin in cell["inputs"] if pins.get(pin) is not None)
        support_memo[key] = frozenset(found)
        return support_memo[key]

    def alike(routed_net, patched_net):
        # Equal values on both sets, and the same inputs, so that a near miss is not taken for a match
        if arguments.exact:
            mine = routed_supports.get(routed_net)
            return mine is not None and mine == patched_supports.get(patched_net)
        routed_support = support(routed, routed_net)
        patched_support = support(patched, patched_net)
        if routed_support is None or patched_support is None:
            return True
        return routed_support == patched_support

    routed_pins_of = {}
    for name, (master, pins) in routed.instances.items():
        cell = library.get(master)
        if cell is not None and not is_combinational(cell):
            routed_pins_of[base_name(name)] = pins

    def leaf_source(net):
        """In exact mode, a port, register or macro output of the routed layout by its name. An input port
        is taken after its port buffer."""
        if net in patched.ports:
            buffered = by_value.get(patched_values.values.get(net))
            return buffered if buffered is not None and alike(buffered, net) else net
        driver = patched.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        master, _ = patched.instances[instance]
        if is_combinational(library[master]) or library[master]["clock_gate"]:
            return None
        pins = routed_pins_of.get(base_name(instance))
        if pins is None:
            return None
        if pin in pins and pins[pin] is not None:
            return pins[pin]
        return None

    def realize(net):
        """A net of the routed layout that carries the patched net's value, made if needed."""
        if net in mapped:
            return mapped[net]
        if net in ("CONST0", "CONST1"):
            tie = place_cell(f"tie_{len(new_cells)}", arguments.tie_high if net == "CONST1" else arguments.tie_low)
            result = fresh_net(f"{tie}_out")
            edits.append(f"eco_connect {{{tie}}} {'H' if net == 'CONST1' else 'L'} {{{result}}}")
            mapped[net] = result
            return result
        value = patched_values.values.get(net)
        if net in arguments.cut:
            mapped[net] = net
            return net
        if arguments.exact:
            source = leaf_source(net)
            if source is not None:
                mapped[net] = source
                return source
        second = patched_second.values.get(net)
        reusable = net not in arguments.copy_whole
        if (reusable and value is not None and value in by_value and by_value[value] not in veto
                and routed_second.values.get(by_value[value]) == second and alike(by_value[value], net)):
            mapped[net] = by_value[value]
            return mapped[net]
        if (reusable and value is not None and (value ^ MASK) in by_value and by_value[value ^ MASK] not in veto
                and routed_second.values.get(by_value[value ^ MASK]) == second ^ MASK
                and alike(by_value[value ^ MASK], net)):
            inverter = place_cell(f"inv_{net}", arguments.inverter)
            result = fresh_net(f"{net}_inv")
            edits.append(f"eco_connect {{{inverter}}} A {{{by_value[value ^ MASK]}}}")
            edits.append(f"eco_connect {{{inverter}}} Y {{{result}}}")
            mapped[net] = result
            return result
        driver = patched.drivers.get(net)
        if driver is None:
            sys.exit(f"eco delta: the patched net {net} has no driver and no match in the routed netlist")
        instance, pin = driver
        master, pins = patched.instances[instance]
        cell = library[master]
        if cell["sequential"] and not cell["clock_gate"]:
            register = base_name(instance)
            if register in routed_registers:
                sys.exit(f"eco delta: register {register} exists but its output {net} was not matched")
            result = fresh_net(net)
            mapped[net] = result
            flop = place_cell(instance, arguments.scan_flop, keep_name=True)
            edits.append(f"eco_connect {{{flop}}} QN {{{result}}}")
            data = realize(pins["D"])
            edits.append(f"eco_connect {{{flop}}} D {{{data}}}")
            clock_driver = patched.drivers.get(pins["CLK"])
            source = "clk" if clock_driver is None else clock_driver[0]
            edits.append(f"eco_flop {{{flop}}} {{{source}}}")
            copied[instance] = flop
            return result
        if cell["clock_gate"] or not cell["outputs"]:
            sys.exit(f"eco delta: {net} is driven by {master} {instance}, which the edit cannot copy")
        result = fresh_net(net)
        mapped[net] = result
        gate = place_cell(instance, master)
        copied[instance] = gate
        for input_pin in cell["inputs"]:
            source = pins.get(input_pin)
            if source is None:
                continue
            edits.append(f"eco_connect {{{gate}}} {input_pin} {{{realize(source)}}}")
        edits.append(f"eco_connect {{{gate}}} {pin} {{{result}}}")
        return result

    sources = {}
    for net, (value, patched_net, invert) in sorted(substitutions.items()):
        sources[net] = net
        if net in arguments.cut and not invert:
            # A named net keeps its name: its driver is replaced
            instance, pin = patched.drivers[patched_net]
            master, pins = patched.instances[instance]
            routed_instance, routed_pin = routed.drivers[net]
            edits.append(f"eco_disconnect {{{routed_instance}}} {routed_pin}")
            gate = place_cell(instance, master)
            for input_pin in library[master]["inputs"]:
                if pins.get(input_pin) is not None:
                    edits.append(f"eco_connect {{{gate}}} {input_pin} {{{realize(pins[input_pin])}}}")
            edits.append(f"eco_connect {{{gate}}} {pin} {{{net}}}")
            continue
        source = realize(patched_net)
        if invert:
            inverter = place_cell(f"inv_{net}", arguments.inverter)
            inverted = fresh_net(f"{net}_mended")
            edits.append(f"eco_connect {{{inverter}}} A {{{source}}}")
            edits.append(f"eco_connect {{{inverter}}} Y {{{inverted}}}")
            source = inverted
        sources[net] = source
        for instance, pin in routed.loads.get(net, []):
            edits.append(f"eco_connect {{{instance}}} {pin} {{{source}}}")

    changed = [("substituted", net) for net in sorted(substitutions)]
    added = []
    for key, patched_net in sorted(patched_targets.items(), key=lambda item: str(item[0])):
        if patched_net is None or key[0] == "port" and key[1].split("[")[0] == arguments.inserted_outputs:
            continue
        value = patched_values.values.get(patched_net)
        routed_net = routed_targets.get(key)
        if (routed_net is not None and value == final.values.get(routed_net)
                and patched_second.values.get(patched_net) == final_second.values.get(routed_net)
                and (key not in forced or routed_net in final_mended and not arguments.exact)):
            continue
        if key[0] == "register" and routed_net is None:
            added.append(key[1])
            output = find_output(patched, library, key[1])
            if output is None:
                sys.exit(f"eco delta: the new register {key[1]} drives nothing")
            realize(output)
            continue
        if routed_net is None:
            sys.exit(f"eco delta: {key} has no counterpart in the routed netlist")
        changed.append(key)
        source = realize(patched_net)
        if key[0] == "register":
            edits.append(f"eco_connect {{{routed_registers[key[1]]}}} D {{{source}}}")
        elif key[0] == "enable":
            edits.append(f"eco_connect {{{key[1]}}} ENA {{{source}}}")
        elif key[0] == "macro":
            edits.append(f"eco_connect {{{key[1]}}} {key[2]} {{{source}}}")
        else:
            sys.exit(f"eco delta: output port {key[1]} changes, which the edit does not support")

    # Registers of the routed netlist that the patched one no longer has
    patched_registers = {base_name(name) for name, (master, _) in patched.instances.items()
                         if library[master]["sequential"] and not library[master]["clock_gate"]}
    dropped = sorted(set(routed_registers) - patched_registers)

    return {"edits": edits, "new_cells": new_cells, "added": added, "changed": changed, "dropped": dropped,
            "substitutions": substitutions, "sources": sources}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cut", nargs="*", default=[], help="named nets that keep their names when their drivers change")
    parser.add_argument("--scan-flop", required=True)
    parser.add_argument("--inverter", required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--inserted-outputs", default="scan_out", help="outputs that layout rewires, not compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist-out", help="the edited netlist, for the equivalence proof")
    parser.add_argument("--check-rounds", type=int, default=4, help="sets of random values for the final check")
    parser.add_argument("--veto", help="file of routed nets not to substitute or reuse, one a line")
    parser.add_argument("--whole-trees", help="file of registers whose parity trees are copied whole, one a line")
    parser.add_argument("--exact", action="store_true",
                        help="copy every changed target's cone down to ports, registers and macros, matching no other net")
    parser.add_argument("--force", help="file of targets that a proof found different: registers, REGISTER:data, "
                                        "GATE:input or MACRO/PIN, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    arguments.copy_whole = set()
    random.seed(arguments.seed)

    library = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, library)
    patched = Netlist(arguments.patched, library)
    print(f"eco delta: routed netlist {len(routed.instances)} cells, patched synthesis {len(patched.instances)} cells")

    veto = set()
    forced = set()
    if arguments.veto:
        with open(arguments.veto) as handle:
            veto.update(handle.read().split())
    whole = []
    if arguments.whole_trees:
        with open(arguments.whole_trees) as handle:
            whole = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        registers = whole
        tree = parity_tree(routed, library, registers)
        arguments.copy_whole = parity_tree(patched, library, registers)
        print(f"eco delta: the parity trees of {len(registers)} registers are copied whole "
              f"({len(arguments.copy_whole)} nets), and the {len(tree)} nets of their 1.0 trees are not reused")
        veto.update(tree)
    if arguments.force:
        with open(arguments.force) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    forced.add(target_key(line.strip()))
        # The substitutions above a forced target are left out as well
        first = build(arguments, library, routed, patched, veto, forced)
        edited = copy.deepcopy(routed)
        apply_edits(edited, library, first["edits"], arguments.scan_enable)
        veto.update(substituted_above(edited, library, sorted(forced), first["sources"]))
    levels = {base_name(register): 0 for register in whole}
    for attempt in range(1, 9):
        result = build(arguments, library, routed, patched, veto, forced)
        failures, edited = verify(routed, patched, library, result["edits"], arguments)
        if not failures:
            break
        # A copied tree whose leaves matched 1.0 nets only on the first random values is copied a level deeper
        if all(key[0] == "register" and key[1] in levels for key in failures):
            for key in failures:
                levels[key[1]] += 1
            arguments.copy_whole = set().union(*(parity_tree(patched, library, [register], depth)
                                                 for register, depth in levels.items()))
            print(f"eco delta: attempt {attempt}: the copied trees of {', '.join(key[1] for key in failures)} differ "
                  f"on other random values, and are copied deeper ({len(arguments.copy_whole)} nets)")
            continue
        upstream = substituted_above(edited, library, failures, result["sources"])
        print(f"eco delta: attempt {attempt}: {len(failures)} targets differ on other random values; "
              f"{len(upstream)} substitutions above them are left out, and the targets are rebuilt")
        if not upstream and set(failures) <= forced:
            break
        veto.update(upstream)
        forced.update(failures)
    edits, new_cells, added = result["edits"], result["new_cells"], result["added"]
    changed, dropped, substitutions = result["changed"], result["dropped"], result["substitutions"]
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by flow/eco_delta.py from the routed netlist and the patched synthesis.\n")
        handle.write("\n".join(edits) + "\n")

    if arguments.netlist_out:
        write_netlist(edited, arguments.routed, arguments.netlist_out)
    if failures:
        for key in failures[:20]:
            print("eco delta: after the edit, differs: " + " ".join(key))
        sys.exit(f"eco delta: the edited netlist differs from the patched synthesis at {len(failures)} targets")
    print("eco delta: the edited netlist equals the patched synthesis at every target on a second set of random values")
    masters = collections.Counter(master for _, master in new_cells)
    with open(arguments.summary, "w") as handle:
        handle.write(f"cells_added {len(new_cells)}\n")
        handle.write(f"registers_added {len(added)}\n")
        handle.write(f"targets_changed {len(changed)}\n")
        handle.write(f"registers_dropped {len(dropped)}\n")
        for key in changed:
            handle.write("changed " + " ".join(key) + "\n")
        for net, (value, patched_net, invert) in sorted(substitutions.items()):
            routed_driver = routed.drivers.get(net)
            patched_driver = patched.drivers.get(patched_net)
            handle.write(f"substitution {net} {routed.instances[routed_driver[0]][0] if routed_driver else '-'} "
                         f"{len(routed.loads.get(net, []))} <- {patched_net} "
                         f"{patched.instances[patched_driver[0]][0] if patched_driver else '-'}{' inverted' if invert else ''}\n")
        for register in added:
            handle.write(f"added {register}\n")
        for register in dropped:
            handle.write(f"dropped {register}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"master {master} {count}\n")
    print(f"eco delta: {len(changed)} targets changed, {len(added)} registers added, {len(new_cells)} cells added, "
          f"{len(dropped)} registers dropped")
    if dropped:
        sys.exit(f"eco delta: the patched synthesis drops registers of the layout, for example {dropped[:3]}")


def apply_edits(netlist, library, edits, scan_enable):
    """The routed netlist with the edit file applied, scan inputs held by the scan enable."""
    for line in edits:
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [braced or plain for braced, plain in words]
        command = words[0]
        if command == "eco_cell":
            netlist.instances[words[1]] = (words[2], {})
        elif command == "eco_connect":
            netlist.instances[words[1]][1][words[2]] = words[3]
        elif command == "eco_disconnect":
            netlist.instances[words[1]][1][words[2]] = None
        elif command == "eco_flop":
            pins = netlist.instances[words[1]][1]
            pins["SE"] = scan_enable
            pins["SI"] = "CONST0"
            source = words[2]
            pins["CLK"] = source if source in netlist.ports else netlist.instances[source][1]["GCLK"]
        elif command != "eco_net":
            sys.exit(f"eco delta: unknown edit {command}")
    netlist.connect(library)


def verify(routed, patched, library, edits, arguments):
    """Targets that differ between the edited netlist and the patched synthesis, on sets of random
    values that the search did not use."""
    edited = copy.deepcopy(routed)
    apply_edits(edited, library, edits, arguments.scan_enable)
    edited_targets = targets(edited, library)
    failures = set()
    for round in range(arguments.check_rounds):
        random.seed(arguments.seed + 1000 + round)
        leaves = {("port", arguments.scan_enable): 0}
        edited_values = Simulation(edited, library, leaves, [])
        patched_values = Simulation(patched, library, leaves, [])
        for key, net in targets(patched, library).items():
            if net is None or key[0] == "port" and key[1].split("[")[0] == arguments.inserted_outputs:
                continue
            if key not in edited_targets or edited_values.values.get(edited_targets[key]) != patched_values.values.get(net):
                failures.add(key)
    return sorted(failures), edited


def substituted_above(edited, library, failures, sources):
    """The substituted nets whose new sources stand in the cones of the failing targets."""
    present = targets(edited, library)
    seen = set()
    stack = [present[key] for key in failures if present.get(key)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = edited.drivers.get(net)
        if driver is None:
            continue
        master, pins = edited.instances[driver[0]]
        cell = library.get(master)
        if cell is None or not is_combinational(cell):
            continue
        stack.extend(pins[pin] for pin in cell["inputs"] if pins.get(pin) is not None)
    return {net for net, source in sources.items() if source in seen and not net.startswith("error_hold")}


def write_netlist(netlist, source, path):
    """The edited netlist as Verilog, with the module header and port declarations of the source."""
    with open(source) as handle:
        text = handle.read()
    start = text.index("module")
    declarations = []
    for statement in split_statements(text[start:]):
        stripped = statement.strip()
        if stripped.startswith("module") or stripped.split(None, 1)[0] in ("input", "output", "inout"):
            declarations.append(stripped + ";")
        elif stripped.split(None, 1)[0] not in ("wire",):
            break

    def name(net):
        if net in netlist.ports or net.startswith("CONST"):
            return {"CONST0": "1'b0", "CONST1": "1'b1"}.get(net, net)
        return "\\" + net + " "

    nets = set()
    lines = declarations[:]
    body = []
    spare = 0
    for instance, (master, pins) in netlist.instances.items():
        connections = []
        buses = collections.defaultdict(dict)
        for pin, net in pins.items():
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
                continue
            if net is None:
                connections.append(f".{pin}()")
                continue
            nets.add(net)
            connections.append(f".{pin}({name(net)})")
        for bus, bits in buses.items():
            parts = []
            for bit in range(max(bits), -1, -1):
                net = bits.get(bit)
                if net is None:
                    net = f"eco_open_{spare}"
                    spare += 1
                nets.add(net)
                parts.append(name(net))
            connections.append(f".{bus}({{{', '.join(parts)}}})")
        body.append(f"  {master} \\{instance} ({', '.join(connections)});")
    for net in sorted(nets):
        if net not in netlist.ports and not net.startswith("CONST"):
            lines.append(f"  wire {name(net)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines + body) + "\nendmodule\n")


def supports(netlist, library, cut, index):
    """For each net, the set of registers, ports and macro outputs that it depends on, as a bit set
    over the leaf names of index, which both netlists share. The named nets stand for their drivers."""

    def bit(name):
        if name not in index:
            index[name] = len(index)
        return 1 << index[name]

    found = {}
    order = []
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        if cell is None:
            continue
        if is_combinational(cell):
            order.append(name)
            continue
        for pin, net in pins.items():
            if net is not None and pin_base(pin) in cell["outputs"]:
                found[net] = 0 if cell["clock_gate"] else bit(("leaf", base_name(name), pin) if not cell["sequential"]
                                                             else ("leaf", base_name(name)))
    for port, direction in netlist.ports.items():
        if direction == "input":
            found[port] = bit(("port", port))
    for net in cut:
        found.setdefault(net, None)
    pending = list(order)
    progress = True
    while pending and progress:
        progress = False
        waiting = []
        for name in pending:
            master, pins = netlist.instances[name]
            cell = library[master]
            inputs = [pins.get(pin) for pin in cell["inputs"] if pins.get(pin) is not None]
            if any(net not in found or found[net] is None and net not in cut for net in inputs):
                waiting.append(name)
                continue
            value = 0
            for net in inputs:
                value |= found[net] if found[net] is not None else bit(("cut", net))
            for pin in cell["outputs"]:
                if pins.get(pin):
                    if pins[pin] in cut:
                        found[("driver", pins[pin])] = value
                    else:
                        found[pins[pin]] = value
            progress = True
        pending = waiting
    for net in cut:
        found[net] = bit(("cut", net))
    return found


def target_key(name):
    """A target as a proof names it."""
    if name.endswith(":input"):
        return ("enable", name[:-len(":input")])
    if name.endswith(":data"):
        return ("register", base_name(name[:-len(":data")]))
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        return ("macro", instance, pin)
    return ("register", base_name(name))


# PARITY TREES
# A parity tree that synthesis has grouped otherwise is hard for a SAT-based equivalence check, which
# cannot match its inner nets to the other netlist's. Such a tree is copied whole from the patched
# synthesis, so that both netlists share its structure, and no net of the 1.0 tree is reused. A tree is
# taken from the register's data pin down through XOR, XNOR, full-adder, buffer and inverter cells, and
# through any cell in the two levels that select the tree.
TREE_CELLS = re.compile(r"^(XOR|XNOR|FA|BUF|HB|INV)")
PARITY_CELLS = re.compile(r"^(XOR|XNOR|FA)")
BUFFERS = re.compile(r"^(BUF|HB|INV)")


def parity_tree(netlist, library, registers, levels=0):
    """The tree's nets, and the given number of levels of any logic below its leaves."""
    nets = {}
    for register in registers:
        pins = next((pins for name, (master, pins) in netlist.instances.items()
                     if base_name(name) == base_name(register)), None)
        if pins is None or pins.get("D") is None:
            sys.exit(f"eco delta: no register {register} with a data pin in the netlist")
        stack = [(pins["D"], 0, levels)]
        while stack:
            net, depth, left = stack.pop()
            if nets.get(net, -1) >= left:
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                continue
            master, cell_pins = netlist.instances[driver[0]]
            cell = library.get(master)
            if cell is None or not is_combinational(cell):
                continue
            if not (TREE_CELLS.match(master) or depth < 2):
                if not left:
                    continue
                left -= 1
            nets[net] = left
            stack.extend((cell_pins[pin], depth + 1, left) for pin in cell["inputs"] if cell_pins.get(pin))
    if levels:
        return set(nets)

    # The tree's lowest XORs, such as the sum bits of an incrementer, combine no other tree net and stay
    # reusable
    def combines(net):
        driver = netlist.drivers.get(net)
        while driver is not None and BUFFERS.match(netlist.instances[driver[0]][0]):
            master, cell_pins = netlist.instances[driver[0]]
            driver = netlist.drivers.get(cell_pins.get(library[master]["inputs"][0]))
        return driver is not None and PARITY_CELLS.match(netlist.instances[driver[0]][0])

    inner = set()
    while True:
        found = set()
        for net in set(nets) - inner:
            master, cell_pins = netlist.instances[netlist.drivers[net][0]]
            inputs = [cell_pins.get(pin) for pin in library[master]["inputs"]]
            if BUFFERS.match(master):
                if inputs[0] in inner:
                    found.add(net)
            elif any(source in inner or source in nets and combines(source) for source in inputs):
                found.add(net)
        if not found:
            return inner
        inner |= found


def find_output(netlist, library, register):
    for name, (master, pins) in netlist.instances.items():
        if base_name(name) == register:
            cell = library[master]
            for pin in cell["outputs"]:
                if pins.get(pin):
                    return pins[pin]
    return None


if __name__ == "__main__":
    main()
