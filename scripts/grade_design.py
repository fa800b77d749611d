#!/usr/bin/env python3
"""Writes a speed grade's design description from the changed design's."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description of the patched copy")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {args.source} has no single clock {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
