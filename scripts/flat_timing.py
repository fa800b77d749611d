#!/usr/bin/env python3
"""Flat timing of conv_engine with its four partitions, in both modes at the slow and fast corners."""

import argparse
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PROCESS = {"slow": "SS", "fast": "FF"}
FIGURES = ("setup_ps", "hold_ps", "boundary_setup_ps", "boundary_hold_ps")


def run_session(args, mode, corner):
    """Times one mode at one corner and returns its figures, or None if the session failed."""
    report = os.path.join(args.out, f"{mode}_{corner}.rpt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ,
                       MODE=mode, CORNER=corner, ESTIMATED="1" if args.estimated else "0",
                       TOP_NETLIST=args.top_netlist, PARTITION_NETLIST=args.partition_netlist,
                       TOP_SPEF=args.top_spef.format(corner=corner, process=PROCESS[corner]),
                       PARTITION_SPEF=args.partition_spef.format(corner=corner, process=PROCESS[corner]),
                       SDC=args.constraints.format(mode=mode), REPORT=report)
    command = shlex.split(args.timer) + ["scripts/flat_timing.tcl"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"flat: {mode} {corner} timed out after {args.timeout} s")
        return None
    with open(log) as stream:
        text = stream.read()
    figures = dict(re.findall(r"^flat: (\w+) (\S+)$", text, re.M))
    if result.returncode != 0 or "done" not in text.split("flat: ")[-1] \
            or any(name not in figures for name in FIGURES):
        print(f"flat: {mode} {corner} did not finish (exit {result.returncode}), see {log}")
        for line in text.splitlines()[-5:]:
            print(f"  {line}")
        return None
    return {name: None if figures[name] == "none" else float(figures[name]) for name in FIGURES}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--top-netlist", default="build/signoff_conv_engine/layout/final.v")
    parser.add_argument("--partition-netlist", default="build/signoff_strip_unit/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff_conv_engine/parasitics/{process}.spef",
                        help="SPEF of the top; {corner} stands for slow or fast, {process} for SS or FF")
    parser.add_argument("--partition-spef", default="build/signoff_strip_unit/parasitics/{process}.spef",
                        help="SPEF of the partition; {corner} stands for slow or fast, {process} for SS or FF")
    parser.add_argument("--constraints", default="constraints/conv_engine.{mode}.sdc",
                        help="the top's SDC; {mode} stands for func or shift")
    parser.add_argument("--estimated", action="store_true",
                        help="the parasitics are estimated from placement, so clocks stay ideal")
    parser.add_argument("--out", default="build/targets/flat")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    results = {}
    for mode in MODES:
        for corner in CORNERS:
            results[mode, corner] = run_session(args, mode, corner)

    source = "estimated from placement, ideal clocks" if args.estimated else "extracted, propagated clocks"
    summary = [f"Flat timing of conv_engine with u_strip0 to u_strip3 ({source})",
               f"Top: {args.top_netlist}, {args.top_spef}",
               f"Partition: {args.partition_netlist}, {args.partition_spef}",
               f"Constraints: {args.constraints}",
               "Slack in ps; boundary paths pass through a pin of a partition.",
               "",
               f"{'mode':6} {'corner':6} {'setup':>9} {'hold':>9} {'boundary setup':>15} {'boundary hold':>14}"]
    for (mode, corner), figures in results.items():
        if figures is None:
            summary.append(f"{mode:6} {corner:6} {'did not run':>9}")
            continue
        cells = ["none" if figures[name] is None else f"{figures[name]:.1f}" for name in FIGURES]
        summary.append(f"{mode:6} {corner:6} {cells[0]:>9} {cells[1]:>9} {cells[2]:>15} {cells[3]:>14}")

    report = os.path.join(args.out, "flat_timing.rpt")
    with open(report, "w") as stream:
        stream.write("\n".join(summary) + "\n")
        for mode, corner in results:
            section = os.path.join(args.out, f"{mode}_{corner}.rpt")
            if results[mode, corner] is not None and os.path.exists(section):
                stream.write(f"\n\n==== {mode} at the {corner} corner ====\n\n")
                with open(section) as part:
                    stream.write(part.read())
    print("\n".join(summary))
    print(f"flat: report {report}")

    if any(figures is None for figures in results.values()):
        print("FAIL: a session did not finish")
        return 2
    setup = min(figures["setup_ps"] for figures in results.values())
    hold = min(figures["hold_ps"] for figures in results.values())
    print(f"FIGURE flat_setup_slack_ns {setup / 1000:.3f}")
    print(f"FIGURE flat_hold_slack_ns {hold / 1000:.3f}")
    if setup < 0 or hold < 0:
        print(f"FAIL: worst setup slack {setup:.1f} ps, worst hold slack {hold:.1f} ps")
        return 1
    print(f"PASS: worst setup slack {setup:.1f} ps, worst hold slack {hold:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
