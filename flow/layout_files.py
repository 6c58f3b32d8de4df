import re
from dataclasses import dataclass, field
from pathlib import Path


def tcl_list(text):
    """The elements of a Tcl list, nested braces as nested lists."""
    items, depth, current = [], 0, ""
    for char in text + " ":
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                items.append(tcl_list(current))
                current = None
        elif char.isspace() and not depth:
            if current:
                items.append(current)
            current = ""
        else:
            current = (current or "") + char
    if depth:
        raise ValueError(f"unbalanced braces in {text}")
    return items


def read_settings(path):
    """The 'set name value' lines of a Tcl settings file, as numbers, strings or lists. A line that sources
    another settings file from the same folder, as [file join [file dirname [info script]] NAME.tcl], reads
    that file's settings in its place."""
    settings = {}
    pending = ""
    for number, line in enumerate(open(path), 1):
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        line, pending = pending + line, ""
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        included = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\w+\.tcl)\]", line)
        if included:
            settings.update(read_settings(Path(path).parent / included.group(1)))
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{.*\}|\S+)", line)
        if not match:
            raise ValueError(f"{path}:{number}: not a plain 'set name value' line: {line}")
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = tcl_list(value[1:-1])
            continue
        try:
            settings[name] = float(value) if re.fullmatch(r"-?\d+\.\d*|-?\d*\.\d+", value) else int(value)
        except ValueError:
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    """Width and height in um of every MACRO and SITE in the LEF files."""
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_netlist(path, top):
    """Ports (name, direction, msb, lsb) and instances (master, name) of one module of a flat netlist."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: module {top} not found")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            ports.append((name, direction, int(msb) if msb else None, int(lsb) if lsb else None))
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances


def port_bits(ports):
    """Every bit of the ports as a name, buses as name[i]."""
    bits = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits.append((name, direction))
        else:
            step = 1 if lsb >= msb else -1
            bits.extend((f"{name}[{i}]", direction) for i in range(msb, lsb + step, step))
    return bits


@dataclass
class Def:
    units: int = 1000
    die: tuple = None
    rows: list = field(default_factory=list)          # (x, y, width, height) in DBU
    components: dict = field(default_factory=dict)    # name -> (master, status, x, y, orientation)
    pins: dict = field(default_factory=dict)          # name -> dict(net, direction, use, layers, x, y, special)
    blockages: list = field(default_factory=list)     # (layer or 'PLACEMENT', x1, y1, x2, y2)
    nets: dict = field(default_factory=dict)          # name -> [(component or 'PIN', pin)]
    net_layers: dict = field(default_factory=dict)    # name -> set of routing layers in its wiring
    special_nets: dict = field(default_factory=dict)  # name -> set of layers

    def um(self, value):
        return value / self.units


def _statements(lines):
    """Statements of a DEF section: text from '-' to ';', joined over lines."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def read_def(path, with_nets=True):
    """The parts of a DEF that the checks need."""
    design = Def()
    lines = open(path).read().splitlines()
    index = 0
    rows_pattern = re.compile(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            design.units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif line.startswith("ROW "):
            match = rows_pattern.match(line)
            x, y, count_x, count_y, step_x, step_y = (int(n) for n in match.groups())
            design.rows.append((x, y, count_x * step_x, step_y if count_y > 1 else 0))
        elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS)\s+\d+", line):
            section = line.split()[0]
            end = index
            while not lines[end].strip().startswith(f"END {section}"):
                end += 1
            body = lines[index:end]
            index = end + 1
            if section == "COMPONENTS":
                _components(design, body)
            elif section == "PINS":
                _pins(design, body)
            elif section == "BLOCKAGES":
                _blockages(design, body)
            elif section == "NETS" and with_nets:
                _nets(design, body)
            elif section == "SPECIALNETS":
                _special_nets(design, body)
    return design


def _components(design, body):
    for statement in _statements(body):
        words = statement.split()
        name, master = words[1], words[2]
        status, x, y, orientation = None, None, None, None
        for status_word in ("PLACED", "FIXED", "COVER"):
            if status_word in words:
                at = words.index(status_word)
                status, x, y, orientation = status_word, int(words[at + 2]), int(words[at + 3]), words[at + 5]
        design.components[name] = (master, status, x, y, orientation)


def _pins(design, body):
    for statement in _statements(body):
        words = statement.split()
        pin = {"net": None, "direction": None, "use": None, "layers": [], "x": None, "y": None,
               "special": "SPECIAL" in words}
        for at, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[at + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "LAYER":
                pin["layers"].append(words[at + 1])
            elif word in ("PLACED", "FIXED") and words[at + 1] == "(":
                pin["x"], pin["y"] = int(words[at + 2]), int(words[at + 3])
        design.pins[words[1]] = pin


def _blockages(design, body):
    for statement in _statements(body):
        words = statement.split()
        if words[1] not in ("LAYER", "PLACEMENT"):
            continue
        kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
        numbers = [int(v) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for v in pair]
        for at in range(0, len(numbers), 4):
            x1, y1, x2, y2 = numbers[at:at + 4]
            design.blockages.append((kind, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def _nets(design, body):
    for statement in _statements(body):
        head = statement.split("+")[0]
        words = head.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routed = statement.split("+", 1)[1] if "+" in statement else ""
        design.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", routed))


def _special_nets(design, body):
    for statement in _statements(body):
        words = statement.split()
        if words and words[0] == "-":
            design.special_nets[words[1]] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
