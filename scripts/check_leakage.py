#!/usr/bin/env python3
"""Leakage of a layout from sign-off's power figures, against a bound."""
import argparse
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run that ran the power check")
    parser.add_argument("--max-mw", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL no readable sign-off report: {error}")
    figures = report.get("figures", {})
    leakage = figures.get("leakage_power_mw")
    if not isinstance(leakage, (int, float)) or not math.isfinite(leakage):
        sys.exit(f"FAIL {args.report} gives no leakage_power_mw (power check not run?)")
    total = figures.get("power_mw")
    line = f"leakage {leakage:.4f} mW of {total:.3f} mW" if isinstance(total, (int, float)) else f"leakage {leakage:.4f} mW"
    if leakage > args.max_mw:
        sys.exit(f"FAIL {line}, above {args.max_mw} mW")
    print(f"{line}, within {args.max_mw} mW ({args.report})")


if __name__ == "__main__":
    main()
