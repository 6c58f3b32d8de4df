import argparse
import re
import shlex
import sys
from pathlib import Path

SITE = "port.write_restore"
RECOVERED = {"checker": None, "outcome": "10r", "injection": "named"}

parser = argparse.ArgumentParser(description=f"Checks the {SITE} cases of campaign logs. Without --cases every "
                                             "case must recover with 10r, its injection on the FMADD that it names.")
parser.add_argument("logs", nargs="+")
parser.add_argument("--cases", help="the kept sequences, whose listed cases must end as listed")
parser.add_argument("--run", choices=["full", "site"], help="the kind of run of the logs, with --cases")
arguments = parser.parse_args()
if bool(arguments.cases) != bool(arguments.run):
    parser.error("--cases and --run go together")
failures = []

# KEPT SEQUENCES
listed = {}
if arguments.cases:
    for number, line in enumerate(Path(arguments.cases).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 6 or words[0] not in ("full", "site") or not words[1].isdigit() or not words[2].isdigit():
            sys.exit(f"FAIL {arguments.cases} line {number} is not RUN SEED CASE CHECKER OUTCOME INJECTION: {line}")
        if words[0] == arguments.run:
            listed[(words[1], words[2])] = {"checker": words[3], "outcome": words[4], "injection": words[5]}
    if not listed:
        sys.exit(f"FAIL {arguments.cases} lists no {arguments.run} case")

# LOGS
seen = set()
for path in arguments.logs:
    text = Path(path).read_text(errors="replace")
    done = re.search(r"^CAMPAIGN DONE seed=(\d+) ", text, re.MULTILINE)
    if not done:
        failures.append(f"{path}: no CAMPAIGN DONE line")
        continue
    cases = [dict(word.split("=", 1) for word in shlex.split(line)[1:] if "=" in word)
             for line in text.splitlines() if line.startswith("UPSET ") and f" site={SITE} " in line]
    if not cases:
        failures.append(f"{path}: no {SITE} case")
    for case in cases:
        key = (case["seed"], case["case"])
        want = listed.get(key, RECOVERED)
        seen.add(key)
        name = f"seed {case['seed']} case {case['case']}"
        if "injection" not in case:
            failures.append(f"{name}: the bench reports no injection for the case")
            continue
        got = f"checker {case['checker']}, {case['outcome']}, injection {case['injection']}, {case['verdict']}"
        if case["verdict"] != "detected" or any(value is not None and case[field] != value
                                                 for field, value in want.items()):
            wanted = f"checker {want['checker']}, " if want["checker"] else ""
            failures.append(f"{name}: {got}, want {wanted}{want['outcome']}, injection {want['injection']}, detected")
        elif key in listed:
            print(f"{arguments.run} {name}: {got}, as listed")

for key in sorted(set(listed) - seen):
    failures.append(f"seed {key[0]} case {key[1]}: listed, and no such {SITE} case in the logs")

for failure in failures:
    print(f"FAIL {failure}")
kept = sum(key in listed for key in seen)
print(f"{SITE}: {len(seen)} cases in {len(arguments.logs)} logs, {kept} of them listed, {len(failures)} failures")
sys.exit(1 if failures else 0)
