#!/usr/bin/env python3
# ============================================================================
# ir_targets.py  Static IR drop of both levels added per rail
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def drops(path):
    """The level's worst drop in percent, and the drop of each rail where the report lists it."""
    if not path.is_file():
        fail(f"cannot read {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    # The run's figures hold plain numbers, the check's own figures hold
    # dictionaries with a value.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")

    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not value:
            fail(f"{path}: cannot read the drop of {name} from {item.get('text')!r}")
        rails[name[len("drop/"):]] = float(value.group(1))
    return figure, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/lane/report.json")
    parser.add_argument("--top", default="build/signoff/dpd/report.json")
    args = parser.parse_args()

    lane_worst, lane_rails = drops(Path(args.lane))
    top_worst, top_rails = drops(Path(args.top))

    print(f"{'rail':<8} {'lane %':>8} {'dpd %':>8} {'sum %':>8} {'limit %':>8}")
    sums = {}
    for rail in sorted(lane_rails.keys() & top_rails.keys()):
        sums[rail] = lane_rails[rail] + top_rails[rail]
        print(f"{rail:<8} {lane_rails[rail]:>8.3f} {top_rails[rail]:>8.3f} {sums[rail]:>8.3f} {LIMIT_PCT:>8.1f}")
    print(f"{'worst':<8} {lane_worst:>8.3f} {top_worst:>8.3f} {lane_worst + top_worst:>8.3f} {LIMIT_PCT:>8.1f}")

    # Where the two levels do not list the same rails, the sum of their worst
    # rails stands in as a bound on every rail.
    if not sums or lane_rails.keys() != top_rails.keys():
        print("note: the levels do not list the same rails, so the worst rails are added")
        sums = {"worst": lane_worst + top_worst}
    over = {rail: total for rail, total in sums.items() if total > LIMIT_PCT}
    if over:
        fail(", ".join(f"{rail} drops {total:.3f}% across both levels" for rail, total in over.items())
             + f", above the {LIMIT_PCT}% limit")
    print(f"PASS: static IR drop of both levels is at most {max(sums.values()):.3f}% on every rail")

if __name__ == "__main__":
    main()
