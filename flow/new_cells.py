"""Lists the cells of a DEF that another DEF lacks, fill left out, one a line."""
import argparse
import re


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    return set(re.findall(r"^\s*- (\S+) ", section, re.M))


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--fill", default="FILLER_", help="prefix of the fill cells")
arguments = parser.parse_args()

added = components(arguments.after) - components(arguments.before)
print("\n".join(sorted(name for name in added if not name.startswith(arguments.fill))))
