#!/usr/bin/env python3
"""Summary of the error-injection campaign's logs: injection, checkstop and upset tables."""

import argparse
import fnmatch
import re
import shlex
import sys
from collections import Counter, defaultdict

REPLAY_LIMIT = 24
RETIRE_CHECKERS = {1, 10}
WEST_CHECKERS = {2, 3}
BAD_VERDICTS = {"FAIL", "HANG", "NOT_PLANTED", "CORE_OVERFLOW"}


def fields(line):
    """The key=value fields of a record line, quoted values included."""
    record = {}
    for word in shlex.split(line)[1:]:
        if "=" in word:
            key, value = word.split("=", 1)
            record[key] = value
    return record


CASE_START = re.compile(r"^case (\d+): (?:upset at (\S+)|.*)")
ASSERTION = re.compile(r"Scope: \S+\.(a_\w+)")


def read_logs(paths):
    """Records by kind, the CAMPAIGN DONE line of each log, and every other error of the simulator.
    An RTL assertion that fails in an upset case is kept with that case, because the planted upset
    can break what the assertion assumes."""
    records = defaultdict(list)
    done = {}
    assertions = defaultdict(list)
    errors = []
    for path in paths:
        seed = "?"
        number = None
        site = None
        pending = None
        with open(path, encoding="utf-8", errors="replace") as log:
            for line in log:
                kind = line.split(" ", 1)[0]
                start = CASE_START.match(line)
                if start:
                    number, site = start.group(1), start.group(2)
                elif kind in ("INJECTION", "CHECKSTOP", "UPSET", "SITE"):
                    record = fields(line)
                    record["path"] = path
                    records[kind].append(record)
                    seed = record.get("seed", seed)
                elif line.startswith("CAMPAIGN DONE"):
                    done[path] = fields(line[len("CAMPAIGN"):])
                elif line.startswith("ERROR:"):
                    pending = line.strip()
                elif pending and ASSERTION.search(line):
                    if site:
                        assertions[(path, number)].append(ASSERTION.search(line).group(1))
                    else:
                        errors.append(f"{path}: {pending} {line.strip()} outside an upset case")
                    pending = None
                elif pending:
                    errors.append(f"{path}: {pending}")
                    pending = None
        if pending:
            errors.append(f"{path}: {pending}")
    return records, done, assertions, errors


def read_status(path):
    """Exit status of the simulation that wrote the log, kept beside it."""
    status = path[:-len(".log")] + ".status" if path.endswith(".log") else path + ".status"
    try:
        with open(status, encoding="utf-8") as text:
            return int(text.read().split()[0])
    except (OSError, ValueError, IndexError):
        return None


def read_outcomes(path):
    allowed = {}
    with open(path, encoding="utf-8") as table:
        for number, line in enumerate(table, 1):
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            if len(text) < 2:
                raise SystemExit(f"{path} line {number}: a site needs at least one outcome")
            allowed[text[0]] = text[1:]
    return allowed


def table(header, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def checker_list(text):
    """Checker numbers from a list such as 0-10,14."""
    numbers = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        numbers += range(int(first), int(last or first) + 1)
    return numbers


def injection_table(records, failures, minimum, coverage, checkers):
    by_checker = defaultdict(list)
    for record in records:
        by_checker[int(record["checker"])].append(record)
    rows = []
    for checker in sorted(set(checkers) | set(by_checker)):
        cases = by_checker.get(checker, [])
        fired = sum(record["fired"] == "1" for record in cases)
        recovered = sum(record["recovered"] == "1" for record in cases)
        equal = sum(record["state"] == "1" for record in cases)
        second = sum(record["second"] == "1" and record["stop"] == "100" for record in cases)
        replays = [int(record["error_to_replay"]) for record in cases if int(record["error_to_replay"]) >= 0]
        from_e = [int(record["e_to_replay"]) for record in cases if int(record["e_to_replay"]) >= 0]
        threads = Counter(record["thread"] for record in cases if record["mode"] == "once")
        meet = Counter()
        for record in cases:
            for case in record["meet"].split(","):
                meet[case] += 1
        worst = max(replays) if replays else -1
        worst_e = max(from_e) if from_e else -1
        rows.append([checker, len(cases), fired, recovered, equal, second, worst, worst_e,
                     f"{threads['0']}/{threads['1']}",
                     " ".join(f"{case} {meet[case]}" for case in ("both", "c1", "c2", "port", "write"))])

        for record in cases:
            if record["verdict"] != "pass":
                failures.append(f"checker {checker}: seed {record['seed']} case {record['case']} ({record['mode']}, "
                                f"thread {record['thread']}) failed: fired {record['fired']} recovered "
                                f"{record['recovered']} state {record['state']} errors {record['errors']}")
        if len(cases) < minimum:
            failures.append(f"checker {checker}: {len(cases)} injections, at least {minimum} wanted")
        if worst > REPLAY_LIMIT:
            failures.append(f"checker {checker}: worst error to replay {worst} cycles, above {REPLAY_LIMIT}")
        if coverage:
            wanted = ["both", "c1", "port"]
            wanted += [] if checker in RETIRE_CHECKERS else ["c2"]
            wanted += [] if checker in WEST_CHECKERS else ["write"]
            for case in wanted:
                if meet[case] == 0:
                    failures.append(f"checker {checker}: no injection met '{case}' in E")
            if threads["0"] == 0 or threads["1"] == 0:
                failures.append(f"checker {checker}: injections in thread 0 and 1: {threads['0']} and {threads['1']}")
            if second == 0:
                failures.append(f"checker {checker}: no second failure")
    header = ["Checker", "Injections", "Fired", "Recovered", "State equal", "Second failures",
              "Error to replay", "E to replay", "Threads 0/1", "Met in E"]
    return table(header, rows)


def checkstop_table(stops, injections, failures, coverage):
    rows = []
    by_name = defaultdict(list)
    for record in stops:
        by_name[(int(record["cause"]), record["name"])].append(record)
        if record["verdict"] != "pass":
            failures.append(f"checkstop {record['cause']}: seed {record['seed']} case {record['case']} "
                            f"({record['name']}) failed with FIR {record['fir']}, {record['errors']} errors")
    for (cause, name), cases in sorted(by_name.items()):
        passed = sum(record["verdict"] == "pass" for record in cases)
        rows.append([cause, name, len(cases), passed, cases[0]["fir"]])
    seconds = [record for record in injections if record["mode"] == "sticky"]
    passed = sum(record["verdict"] == "pass" and record["stop"] == "100" for record in seconds)
    rows.append([13, "second failure under a sticky injection", len(seconds), passed, "bit 13 and the first record"])
    causes = {cause for cause, _ in by_name} | ({13} if seconds else set())
    if coverage or stops:
        for cause in (11, 12, 13):
            if cause not in causes:
                failures.append(f"checkstop {cause}: no case")
    return table(["FIR bit", "Case", "Runs", "Passed", "FIR read after S (first run)"], rows)


def upset_table(upsets, sites, allowed, failures, minimum, assertions):
    by_site = defaultdict(list)
    for record in upsets:
        by_site[record["site"]].append(record)
    rows = []
    escapes = []
    for site in list(allowed) + sorted(set(by_site) - set(allowed)):
        cases = by_site.get(site, [])
        outcomes = Counter()
        site_escapes = 0
        unexpected = 0
        patterns = allowed.get(site)
        if patterns is None:
            failures.append(f"upset {site}: no expected outcome in the outcome table")
            patterns = []
        for record in cases:
            verdict = record["verdict"]
            outcome = record["outcome"]
            broken = assertions.get((record["path"], record["case"]), [])
            if broken:
                record["what"] += " (RTL assertion " + ", ".join(broken) + " failed)"
                if verdict != "ESCAPE":
                    unexpected += 1
                    failures.append(f"upset {site}: seed {record['seed']} case {record['case']} failed RTL assertion "
                                    f"{', '.join(broken)}")
            if verdict == "ESCAPE":
                outcomes["escape"] += 1
                site_escapes += 1
                escapes.append(record)
                if "escape" not in patterns:
                    unexpected += 1
                    failures.append(f"upset {site}: seed {record['seed']} case {record['case']} committed a wrong "
                                    f"value without a flag: {record['what']}")
                continue
            outcomes[outcome] += 1
            if verdict in BAD_VERDICTS:
                unexpected += 1
                failures.append(f"upset {site}: seed {record['seed']} case {record['case']} {verdict}, outcome "
                                f"{outcome}: {record['what']}")
            elif not any(fnmatch.fnmatchcase(outcome, pattern) for pattern in patterns if pattern != "escape"):
                unexpected += 1
                failures.append(f"upset {site}: seed {record['seed']} case {record['case']} outcome {outcome}, "
                                f"expected {' or '.join(patterns)}")
        if len(cases) < minimum and site in allowed:
            failures.append(f"upset {site}: {len(cases)} cases, at least {minimum} wanted")
        detected = ", ".join(f"{outcome} x{count}" for outcome, count in sorted(outcomes.items()))
        rows.append([site, sites.get(site, ""), len(cases), detected or "-", site_escapes, unexpected])
    return table(["Site", "Location", "Cases", "Outcomes", "Escapes", "Unexpected"], rows), escapes


UPSET_FAILURE = re.compile(r"^upset (\S+): (.*)")


def closed_check(failures, upsets, closed, absent):
    """The run is on RTL without the change that closes the given sites: every one of them must fail, and
    nothing else may, apart from sites of state that this RTL lacks, which have no cases."""
    failing = Counter()
    unexpected = []
    for failure in failures:
        match = UPSET_FAILURE.match(failure)
        if match and match.group(1) in closed:
            failing[match.group(1)] += 1
        elif match and match.group(1) in absent and match.group(2).startswith("0 cases"):
            continue
        elif "the bench counted" in failure:
            continue
        else:
            unexpected.append(failure)
    cases = Counter(record["site"] for record in upsets)
    rows = [[site, cases[site], failing[site]] for site in closed]
    verdicts = [f"closed site {site} passes all of its {cases[site]} cases" for site in closed if not failing[site]]
    verdicts += [f"not a closed site: {failure}" for failure in unexpected]
    return table(["Closed site", "Cases", "Failing"], rows), verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--outcomes", help="allowed outcomes of each upset site")
    parser.add_argument("--output", required=True)
    parser.add_argument("--injections", type=int, default=1, help="injections wanted at each checker")
    parser.add_argument("--upsets", type=int, default=0, help="cases wanted at each upset site")
    parser.add_argument("--coverage", action="store_true", help="every meeting case, thread and second failure")
    parser.add_argument("--gates", action="store_true", help="the netlist run, injections only")
    parser.add_argument("--checkers", type=checker_list, default=list(range(11)),
                        help="checkers that must have injections, such as 0-10,14")
    parser.add_argument("--closed", help="sites that must fail, on RTL without the change that closes them")
    parser.add_argument("--absent", default="", help="sites of state that this RTL lacks")
    options = parser.parse_args()

    records, done, assertions, errors = read_logs(options.logs)
    failures = list(errors)
    for path in options.logs:
        status = read_status(path)
        if path not in done:
            failures.append(f"{path}: no CAMPAIGN DONE line")
        elif done[path].get("failures") != "0":
            failures.append(f"{path}: the bench counted {done[path].get('failures')} failed cases")
        if status is None:
            failures.append(f"{path}: no exit status of its simulation")
        elif status != 0 and (errors or not any(key[0] == path for key in assertions)):
            failures.append(f"{path}: the simulation ended with status {status}")

    lines = ["Error-injection campaign", "========================", "",
             "Logs: " + ", ".join(options.logs), "",
             "Injections", "----------", ""]
    lines += injection_table(records["INJECTION"], failures, options.injections, options.coverage, options.checkers)
    if not options.gates:
        lines += ["", "Checkstops", "----------", ""]
        lines += checkstop_table(records["CHECKSTOP"], records["INJECTION"], failures, options.coverage)
        sites = {record["id"]: record["name"] for record in records["SITE"]}
        allowed = read_outcomes(options.outcomes) if options.outcomes else {}
        upsets, escapes = upset_table(records["UPSET"], sites, allowed, failures, options.upsets, assertions)
        lines += ["", "Upsets", "------", ""] + upsets
        lines += ["", "Escapes", "-------", ""]
        if escapes:
            for record in escapes:
                lines.append(f"* ``{record['site']}`` (seed {record['seed']}, case {record['case']}): "
                             f"{record['upset']}, then {record['what']}")
        else:
            lines.append("None.")
    lines += ["", "Failures", "--------", ""]
    lines += [f"* {failure}" for failure in failures] or ["None."]
    if options.closed is not None:
        closed_rows, verdicts = closed_check(failures, records["UPSET"], options.closed.replace(",", " ").split(),
                                             set(options.absent.replace(",", " ").split()))
        lines += ["", "Closed sites", "------------", ""] + closed_rows
        lines += ["", "Verdict", "-------", ""]
        lines += [f"* {verdict}" for verdict in verdicts] or ["Every closed site fails, and nothing else does."]

    with open(options.output, "w", encoding="utf-8") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"campaign summary: {len(failures)} failures, written to {options.output}")
    if options.closed is not None:
        for verdict in verdicts:
            print(f"FAIL {verdict}")
        print(f"closed sites: {len(verdicts)} faults")
        return 1 if verdicts else 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
