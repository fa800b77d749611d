#!/usr/bin/env python3
"""Static IR drop per rail, summed over the partition and the top, against the shared limit."""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
PERCENT = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%")


class Failure(Exception):
    pass


def rail_drops(path):
    """Design name and drop per rail in percent, from a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise Failure(f"{path} is not a sign-off report")

    if "ir" in report.get("not_run", []):
        raise Failure(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Failure(f"{path}: no ir check in the report")
    if check.get("status") != "pass":
        raise Failure(f"{path}: the ir check did not pass (status {check.get('status')})")

    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Failure(f"{path}: the ir check states no drop for {rail}")
        if item.get("status") != "pass":
            raise Failure(f"{path}: drop/{rail} did not pass (status {item.get('status')})")
        match = PERCENT.match(item.get("text", ""))
        if match is None:
            raise Failure(f"{path}: no percentage in drop/{rail}: {item.get('text')!r}")
        drops[rail] = float(match.group(1))
    return report.get("top", "?"), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition", help="sign-off report.json of the partition")
    parser.add_argument("top", help="sign-off report.json of the top")
    parser.add_argument("--limit", type=float, default=3.0, help="largest summed drop per rail in percent")
    parser.add_argument("--partition-limit", type=float, default=1.0, help="largest partition drop in percent")
    parser.add_argument("--top-limit", type=float, default=2.0, help="largest top drop in percent")
    args = parser.parse_args()

    try:
        partition_name, partition = rail_drops(args.partition)
        top_name, top = rail_drops(args.top)
    except Failure as error:
        print(f"drop_sum: {error}")
        print("FAIL")
        return 2

    if partition_name == top_name:
        print(f"drop_sum: both reports are of {top_name}")
        print("FAIL")
        return 2

    # Table
    summed = {rail: partition[rail] + top[rail] for rail in RAILS}
    rows = [(partition_name, partition, args.partition_limit), (top_name, top, args.top_limit),
            ("both levels", summed, args.limit)]
    width = max(len(name) for name, _, _ in rows)
    print(f"drop_sum: {'level':{width}}  {'VDD %':>7}  {'VSS %':>7}  {'limit %':>7}")
    for name, drops, limit in rows:
        print(f"drop_sum: {name:{width}}  {drops['VDD']:7.3f}  {drops['VSS']:7.3f}  {limit:7g}")

    misses = []
    for name, drops, limit in rows:
        for rail in RAILS:
            if drops[rail] > limit:
                misses.append(f"{rail} drop of {name} is {drops[rail]:.3f}%, over {limit:g}%")

    print(f"FIGURE drop_sum_vdd_pct {summed['VDD']:.2f}")
    print(f"FIGURE drop_sum_vss_pct {summed['VSS']:.2f}")
    if misses:
        for miss in misses:
            print(f"drop_sum: MISS {miss}")
        print(f"FAIL: {len(misses)} drop limits missed")
        return 1
    print(f"PASS: static IR drop within {args.partition_limit:g}% and {args.top_limit:g}% per level "
          f"and {args.limit:g}% per rail over both")
    return 0


if __name__ == "__main__":
    sys.exit(main())
