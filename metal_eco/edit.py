"""Writes release 1.4's metal-only ECO as an edit file on the spare-cell base, and the edited netlist.

The nets that the change reads are found by their values: the base netlist is simulated on random register
and port values, and each net is compared with the function that the RTL gives it (c1_hit, the completion
parity, the entry's control parity and so on). A register-by-register proof of the edited netlist against
the patched synthesis then decides.
"""
import argparse
import collections
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import eco_delta  # noqa: E402

MASK = eco_delta.MASK
DEPTH = 12
SPARE_PREFIX = "spare_"

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the base's routed netlist")
parser.add_argument("--def", dest="def_file", required=True, help="the base's routed DEF, for places and spares")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--output", required=True, help="the edit file")
parser.add_argument("--netlist-out", required=True, help="the base netlist with the edits applied")
parser.add_argument("--summary", required=True)
parser.add_argument("--hold-groups", help="a Tcl file of the error-to-hold groups that the change adds")
parser.add_argument("--golden", help="the patched synthesis, whose register inputs the edited netlist must match")
parser.add_argument("--seed", type=int, default=7)
arguments = parser.parse_args()


# BASE
def read_def(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[name.replace("\\", "")] = (master, int(x) / 1000, int(y) / 1000)
    if not places:
        sys.exit(f"metal eco: no placed components in {path}")
    return places


library = eco_delta.read_liberty(arguments.liberty)
base = eco_delta.Netlist(arguments.netlist, library)
places = read_def(arguments.def_file)

# The flags, the checkstop and the mask are drawn mostly idle, so that dropped retires are frequent among
# the patterns and every net that the edit reads is told apart from its neighbours there.
random.seed(arguments.seed)
leaves = {}


def mostly(value, ones):
    result = random.getrandbits(eco_delta.PATTERNS)
    for _ in range(3):
        result = result | random.getrandbits(eco_delta.PATTERNS) if ones else result & random.getrandbits(eco_delta.PATTERNS)
    return result & MASK


for name in [f"u_flags.flags[{bit}]" for bit in range(11)] + ["u_flags.write_flag", "u_recovery.checkstop"]:
    leaves[("register", name)] = mostly(0, False)
for name in ("u_cfg.check_mask[10]", "u_ports.c1_valid"):
    leaves[("register", name)] = mostly(1, True)
simulation = eco_delta.Simulation(base, library, leaves, [])
values = simulation.values


def register(name):
    key = ("register", name)
    if key not in leaves:
        sys.exit(f"metal eco: no register {name} in the base netlist")
    return leaves[key]


def parity(bits):
    result = 0
    for bit in bits:
        result ^= bit
    return result


def instance_of(prefix):
    found = [name for name in base.instances if eco_delta.base_name(name) == prefix]
    if len(found) != 1:
        sys.exit(f"metal eco: expected one register {prefix}, found {found}")
    return found[0]


# FUNCTIONS OF THE RTL
# The leaves hold each register's true value, so these follow the RTL of release 1.3 directly.
c1_valid = register("u_ports.c1_valid")
masked_10 = register("u_cfg.check_mask[10]")
discard = register("u_recovery.checkstop") | register("u_flags.write_flag")
for bit in range(11):
    discard |= register(f"u_flags.flags[{bit}]")
reset = MASK ^ register("rst_q")  # rst_q holds rst_n
c1_thread = register("u_ports.c1_thread")
c1_tag = [register(f"u_ports.c1_tag[{bit}]") for bit in range(8)]
c1_parity = [register(f"u_ports.c1_parity[{bit}]") for bit in range(2)]
completion_bad = (MASK ^ parity(c1_tag + [c1_parity[0]])) | (MASK ^ c1_thread ^ c1_parity[1])
c2_valid = register("u_ub.c2_valid_q")

entry_bad, not_free, hit = {}, {}, 0
bad_of_thread = [0, 0]
for entry in range(DEPTH):
    prefix = f"u_ub.g_entry[{entry}]."
    tag = [register(f"{prefix}entry_tag_q[{bit}]") for bit in range(8)]
    fields = tag + [register(f"{prefix}entry_vr_q[{bit}]") for bit in range(5)] \
        + [register(f"{prefix}entry_mask_q[{bit}]") for bit in range(4)] + [register(f"{prefix}entry_control_parity_q")]
    entry_bad[entry] = MASK ^ parity(fields)
    first, second, third = (register(f"{prefix}entry_thread_q"), register(f"{prefix}entry_thread_copy_q[0]"),
                            register(f"{prefix}entry_thread_copy_q[1]"))
    thread = (first & second) | (first & third) | (second & third)
    valid = register(f"u_ub.valid_q[{entry}]")
    not_free[entry] = valid & (MASK ^ (register(f"u_ub.c2_entry_q[{entry}]") & c2_valid))
    tag_equal = MASK
    for bit in range(8):
        tag_equal &= MASK ^ tag[bit] ^ c1_tag[bit]
    hit |= c1_valid & not_free[entry] & (MASK ^ entry_bad[entry]) & (MASK ^ thread ^ c1_thread) & tag_equal
    bad_of_thread[0] |= valid & entry_bad[entry] & (MASK ^ thread)
    bad_of_thread[1] |= valid & entry_bad[entry] & thread
thread_bad = (c1_thread & bad_of_thread[1]) | ((MASK ^ c1_thread) & bad_of_thread[0])
dropped = (MASK ^ completion_bad) & (MASK ^ hit) & thread_bad
drop = c1_valid & dropped & masked_10 & (MASK ^ discard)
if bin(drop).count("1") < 100:
    sys.exit(f"metal eco: only {bin(drop).count('1')} patterns drop a retire, too few to tell nets apart")

by_value = collections.defaultdict(list)
for net, value in values.items():
    if net not in ("CONST0", "CONST1"):
        by_value[value].append(net)


def functional(net):
    """A net of the logic: not a scan link, nor behind a hold buffer of one."""
    driver = base.drivers.get(net)
    if driver and driver[0].startswith(("hold", "base_hold")):
        return False
    loads = base.loads.get(net, [])
    return not loads or any(pin != "SI" for _, pin in loads)


def find(name, function, polarity):
    """A net of the logic that carries function (polarity 1) or its complement (polarity 0)."""
    nets = [net for net in by_value.get(function if polarity else MASK ^ function, []) if functional(net)]
    if not nets:
        sys.exit(f"metal eco: no net of the logic carries {'' if polarity else 'the complement of '}{name}")
    # Among equals, a net that a gate or buffer drives rather than a register's own output, which may not
    # take a far load within the slew limit, then the fewest loads, then the name, so that the choice repeats
    def from_register(net):
        driver = base.drivers.get(net)
        return bool(driver) and base.instances[driver[0]][0].startswith(("SDF", "DFF"))
    return sorted(nets, key=lambda net: (from_register(net), len(base.loads.get(net, [])), net))[0]


def find_any(name, function):
    for polarity in (1, 0):
        if any(functional(net) for net in by_value.get(function if polarity else MASK ^ function, [])):
            return find(name, function, polarity), polarity
    sys.exit(f"metal eco: no net carries {name} in either polarity")


nets = {
    "not_dropped": find("the dropped-retire condition", dropped, 0),
    "not_discard": find("the discard", discard, 0),
    "not_masked_10": find("checker 10's mask", masked_10, 0),
    "not_c1_valid": find("the C1 valid", c1_valid, 0),
    "not_reset": find("the reset", reset, 0),
}
for entry in range(DEPTH):
    nets[f"not_free_{entry}"] = find(f"entry {entry} not free", not_free[entry], 1)
    nets[f"not_not_free_{entry}"] = find(f"entry {entry} free", not_free[entry], 0)
    nets[f"bad_{entry}"], nets[f"bad_polarity_{entry}"] = find_any(f"entry {entry}'s bad control parity", entry_bad[entry])

# The commit register's valid flop and the flop of each entry's commit select
c2_valid_flop = instance_of("u_ub.c2_valid_q")
c2_entry_flops = [instance_of(f"u_ub.c2_entry_q[{entry}]") for entry in range(DEPTH)]
c2_valid_d = base.instances[c2_valid_flop][1]["D"]
c2_valid_qn = base.instances[c2_valid_flop][1]["QN"]
if values[c2_valid_d] & reset:
    sys.exit("metal eco: the commit valid's D input is not low in reset")


# LOADS OF THE COMMIT VALID
# The commit valid becomes the entry free register and keeps every load but those whose cone reaches the
# checkpoint macros or the recovery's arming. Those take the commit (c2_write) from the new flop.
SEQUENTIAL = ("SDF", "DFF", "ICG", "fakeram")


def output_nets(instance):
    master, pins = base.instances[instance]
    cell = library.get(master)
    return [net for pin, net in pins.items() if net and cell and eco_delta.pin_base(pin) in cell["outputs"]]


def reaches_commit(net):
    seen, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in base.loads.get(current, []):
            master = base.instances[instance][0]
            if master.startswith(SEQUENTIAL):
                if instance.startswith(("u_ckpt.", "u_recovery.armed_")):
                    return True
            else:
                stack.extend(output_nets(instance))
    return False


def is_buffer(instance):
    return base.instances[instance][0].startswith(("BUF", "HB"))


moves_to_commit = []
for instance, pin in base.loads[c2_valid_qn]:
    master = base.instances[instance][0]
    if pin == "SI":
        continue
    if master.startswith(SEQUENTIAL):
        sys.exit(f"metal eco: the commit valid drives {instance}/{pin}, which this edit does not expect")
    if not is_buffer(instance):
        if reaches_commit(output_nets(instance)[0]):
            moves_to_commit.append((instance, pin))
        continue
    for follower, follower_pin in base.loads[output_nets(instance)[0]]:
        follower_master = base.instances[follower][0]
        if follower_pin == "SI":
            continue
        if follower_master.startswith(SEQUENTIAL) or is_buffer(follower):
            sys.exit(f"metal eco: the commit valid's buffer drives {follower}/{follower_pin}, which this edit does not expect")
        if reaches_commit(output_nets(follower)[0]):
            moves_to_commit.append((follower, follower_pin))
if not moves_to_commit:
    sys.exit("metal eco: no load of the commit valid reaches the checkpoint macros")


# GATES
# Each gate is (name, master, {pin: net}, output net). The dropped-retire condition arrives late, from the C1
# match of every entry, as the complement from one NAND2x1. A buffer takes it to a NOR2 of each cluster of
# entries, which adds the early terms (C1 valid, mask, no discard), and a buffer beside each NOR2 drives the
# cluster's commit selects, since neither the NOR2 nor an AND-OR cell drives those wires within the slew
# limit. A gate input left out of a pin map stays on its group's tie-low net.
CLUSTERS = 4
entry_points = {entry: places[c2_entry_flops[entry]][1:] for entry in range(DEPTH)}
ordered = sorted(range(DEPTH), key=lambda entry: (entry_points[entry][1], entry_points[entry][0]))
cluster_of = {entry: index * CLUSTERS // DEPTH for index, entry in enumerate(ordered)}
dropped_driver = places[base.drivers[nets["not_dropped"]][0]][1:]

gates = [
    ("dropped_buffer", "BUFx4f_ASAP7_75t_R", {"A": nets["not_dropped"]}, "eco_not_dropped"),
    ("drop_enable", "NOR2x1_ASAP7_75t_R", {"A": nets["not_masked_10"], "B": nets["not_c1_valid"]}, "eco_drop_enable"),
    ("drop_block", "NAND2x1_ASAP7_75t_R", {"A": "eco_drop_enable", "B": nets["not_discard"]}, "eco_drop_block_low"),
    ("drop_block_buffer", "BUFx4f_ASAP7_75t_R", {"A": "eco_drop_block_low"}, "eco_drop_block"),
]
for cluster in range(CLUSTERS):
    gates.append((f"drop_{cluster}", "NOR2x1_ASAP7_75t_R", {"A": "eco_not_dropped", "B": "eco_drop_block"},
                  f"eco_drop_low_{cluster}"))
    gates.append((f"drop_buffer_{cluster}", "BUFx4f_ASAP7_75t_R", {"A": f"eco_drop_low_{cluster}"}, f"eco_drop_{cluster}"))
gates.append(("free_d", "AO21x1_ASAP7_75t_R", {"A1": "eco_drop_0", "A2": nets["not_reset"], "B": c2_valid_d}, "eco_free_d"))
entry_d = {}
for entry in range(DEPTH):
    old_d = base.instances[c2_entry_flops[entry]][1]["D"]
    entry_d[entry] = old_d
    drop = f"eco_drop_{cluster_of[entry]}"
    if nets[f"bad_polarity_{entry}"]:
        gates.append((f"select_{entry}", "AO31x2_ASAP7_75t_R", {"A1": drop, "A2": nets[f"not_free_{entry}"],
                      "A3": nets[f"bad_{entry}"], "B": old_d}, f"eco_select_{entry}"))
    else:
        gates.append((f"bad_free_{entry}", "NOR2x1_ASAP7_75t_R", {"A": nets[f"not_not_free_{entry}"],
                      "B": nets[f"bad_{entry}"]}, f"eco_bad_free_{entry}"))
        gates.append((f"select_{entry}", "AO21x1_ASAP7_75t_R", {"A1": drop, "A2": f"eco_bad_free_{entry}",
                      "B": old_d}, f"eco_select_{entry}"))


# SPARES
def centre(net_names):
    points = []
    for net in net_names:
        for instance, _ in base.loads.get(net, []) + ([base.drivers[net]] if net in base.drivers else []):
            if instance in places and not instance.startswith(SPARE_PREFIX):
                points.append(places[instance][1:])
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Spares are taken by cell and drive, whatever their threshold flavour (the part of the name before _ASAP7)
def kind(master):
    return master.split("_ASAP7")[0]


spares = collections.defaultdict(list)
for name, (master, x, y) in places.items():
    if name.startswith(SPARE_PREFIX) and name in base.instances:
        spares[kind(master)].append((name, x, y, master))
used = {}


def take(master, point):
    free = [spare for spare in spares[kind(master)] if spare[0] not in used]
    if not free:
        sys.exit(f"metal eco: no spare {kind(master)} left")
    best = min(free, key=lambda spare: (math.hypot(spare[1] - point[0], spare[2] - point[1]), spare[0]))
    used[best[0]] = (best[3], point, math.hypot(best[1] - point[0], best[2] - point[1]))
    return best[0]


# Gates that only read existing nets go first, so that the drop tree is placed near its readers' centre
mapping = {}
flop_point = places[c2_valid_flop][1:]
commit_points = [places[load][1:] for load, _ in moves_to_commit] + [flop_point]
mapping["commit_flop"] = take("SDFHx1_ASAP7_75t_R", (sum(point[0] for point in commit_points) / len(commit_points),
                                                     sum(point[1] for point in commit_points) / len(commit_points)))
def middle(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Each entry's gates stand at its commit select flop, each cluster's drop gate amid its entries, and the early
# gates and the commit valid's input gate at the commit valid.
for name, master, pins, output in gates:
    if name.startswith(("select_", "bad_free_")):
        point = entry_points[int(name.rsplit("_", 1)[1])]
    elif name == "dropped_buffer":
        point = middle([dropped_driver, middle(list(entry_points.values()))])
    elif name.startswith(("drop_", "drop_buffer_")) and name.rsplit("_", 1)[1].isdigit():
        point = middle([entry_points[entry] for entry in range(DEPTH) if cluster_of[entry] == int(name.rsplit("_", 1)[1])])
    else:
        point = flop_point
    mapping[name] = take(master, point)


# EDIT FILE
lines = ["# Release 1.4: a retire dropped under a masked checker 10 frees the bad entries at the end of C2",
         "# written by metal_eco/edit.py from the base's netlist and DEF"]
new_nets = sorted({output for _, _, _, output in gates} - {gate[3] for gate in gates if gate[0].startswith("select_")})
for net in new_nets:
    lines.append(f"net {net}")
for name, master, pins, output in gates:
    spare = mapping[name]
    for pin, net in sorted(pins.items()):
        lines.append(f"connect {spare} {pin} {net}")
    if name.startswith("select_"):
        entry = int(name.split("_")[1])
        lines.append(f"net {output}")
        lines.append(f"connect {spare} Y {output}")
        lines.append(f"connect {c2_entry_flops[entry]} D {output}")
    else:
        lines.append(f"connect {spare} Y {output}")
flop = mapping["commit_flop"]
commit_qn = base.instances[flop][1].get("QN")
if not commit_qn:
    sys.exit(f"metal eco: the spare flop {flop} drives no scan successor")
lines.append(f"connect {flop} D {c2_valid_d}")
lines.append(f"connect {c2_valid_flop} D eco_free_d")
for instance, pin in moves_to_commit:
    lines.append(f"connect {instance} {pin} {commit_qn}")
Path(arguments.output).write_text("\n".join(lines) + "\n")

# The hold must still block the commit, now written by the new flop, and it reaches the commit selects
# through the dropped-retire condition.
if arguments.hold_groups:
    Path(arguments.hold_groups).write_text(
        "# Endpoint groups of release 1.4's metal-only ECO, written by metal_eco/edit.py\n"
        f"lappend groups ub_commit_write \"update buffer, commit write (C2 commit)\" {{{{^{re.escape(flop)}/D$}}}}\n"
        "lappend groups ub_select \"update buffer, commit select\" {{^u_ub\\.c2_entry_q\\[\\d+\\](\\$\\S*)?/D$}}\n")


# EDITED NETLIST
text = Path(arguments.netlist).read_text()


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


edits = collections.defaultdict(dict)
for line in lines:
    words = line.split()
    if words and words[0] == "connect":
        edits[words[1]][words[2]] = words[3]
for instance, pins in edits.items():
    pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(verilog_name(instance)) + r"\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"metal eco: no instance {instance} in {arguments.netlist}")
    body = match.group(2)
    for pin, net in pins.items():
        body, count = re.subn(r"\.(" + pin + r")\s*\((?:[^()]*)\)", lambda found: f".{found.group(1)}({verilog_name(net)})", body)
        if count == 0:
            # An open output is left out of the instance by the netlist writer
            body = body.rstrip() + f",\n    .{pin}({verilog_name(net)})"
        elif count != 1:
            sys.exit(f"metal eco: pin {pin} of {instance} found {count} times in the netlist")
    text = text[:match.start(2)] + body + text[match.end(2):]
declarations = "".join(f" wire {net};\n" for net in new_nets + [f"eco_select_{entry}" for entry in range(DEPTH)])
text = re.sub(r"(\n\s*wire\s)", "\n" + declarations.rstrip("\n") + r"\1", text, count=1)
Path(arguments.netlist_out).write_text(text)


# CHECK AGAINST THE PATCHED SYNTHESIS
# The edited netlist and the patched synthesis are simulated on the same values; the new flop takes the
# value of the synthesis's commit free register. Every register input and macro input must agree.
mismatches = []
if arguments.golden:
    golden = eco_delta.Netlist(arguments.golden, library)
    edited = eco_delta.Netlist(arguments.netlist_out, library)
    leaves[("register", eco_delta.base_name(flop))] = leaves.setdefault(("register", "u_ub.c2_commit_q"), eco_delta.biased_random())
    golden_values = eco_delta.Simulation(golden, library, leaves, []).values
    edited_values = eco_delta.Simulation(edited, library, leaves, []).values
    golden_targets = eco_delta.targets(golden, library)
    edited_targets = eco_delta.targets(edited, library)
    edited_targets[("register", "u_ub.c2_commit_q")] = edited_targets.pop(("register", eco_delta.base_name(flop)))
    for key, net in golden_targets.items():
        if key[0] == "port" and key[1].startswith("scan_out"):
            continue
        if key not in edited_targets:
            mismatches.append(f"{key} is missing from the edited netlist")
        elif golden_values.get(net) != edited_values.get(edited_targets[key]):
            mismatches.append(f"{key} differs")
    for key in edited_targets:
        if key not in golden_targets and not (key[0] == "register" and key[1].startswith(SPARE_PREFIX)):
            mismatches.append(f"{key} is not in the patched synthesis")

# SUMMARY
summary = [f"metal eco: {len(used)} spares used, {len(moves_to_commit)} loads of the commit valid moved to the new commit flop"]
for spare, (master, point, distance) in sorted(used.items()):
    summary.append(f"{spare} {master} {distance:.1f} um from its readers at ({point[0]:.1f}, {point[1]:.1f})")
for key in sorted(nets):
    summary.append(f"net {key}: {nets[key]}")
if arguments.golden:
    summary.insert(1, f"metal eco: {len(mismatches)} register and macro inputs differ from the patched synthesis")
    summary[2:2] = mismatches[:20]
Path(arguments.summary).write_text("\n".join(summary) + "\n")
print("\n".join(summary[:2 + min(len(mismatches), 20)]))
if mismatches:
    sys.exit(1)
print(f"metal eco: farthest spare {max(distance for _, _, distance in used.values()):.1f} um from its readers")
