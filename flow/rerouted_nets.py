"""Counts the nets of an ECO layout whose wires differ from those of its start, by cause."""
import argparse
import hashlib
import re


def read_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            lines.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join("".join(lines).split())
            lines = []
            name = text.split()[1]
            head, _, rest = text.partition(" + ")
            pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
            start = rest.find("ROUTED")
            wires = rest[start:] if start >= 0 else ""
            nets[name] = (pins, hashlib.sha256(wires.encode()).hexdigest())
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the ECO layout")
    arguments = parser.parse_args()

    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    new = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    pins = [name for name in after if name in before and after[name][0] != before[name][0]]
    moved = [name for name in after if name in before and after[name][0] == before[name][0]
             and after[name][1] != before[name][1]]
    print(f"new nets {len(new)}")
    print(f"removed nets {len(removed)}")
    print(f"nets whose pins changed {len(pins)}")
    print(f"nets whose wires alone changed {len(moved)}")
    print(f"nets with other wires {len(new) + len(pins) + len(moved)}")


if __name__ == "__main__":
    main()
