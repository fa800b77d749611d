#!/usr/bin/env python3
"""Idle standard-cell power of conv_engine as a share of its power under the sustained workload."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

SCOPE = "activity_trace/bench/dut"
WINDOWS = {"workload": ("busy_start_ns", "busy_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
PARTS = ("top", "u_strip0", "u_strip1", "u_strip2", "u_strip3")


class Failure(Exception):
    pass


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise Failure(f"{' '.join(command[:2])} timed out after {timeout} s, see {log}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        raise Failure(f"{' '.join(command[:2])} ended with {result.returncode}, see {log}")
    return text


def build_bench(out):
    """Builds the bench with activity tracing, unless it is newer than every source."""
    with open("designs/conv_engine.json") as stream:
        design = json.load(stream)
    # Models of the memories and of the cells that the RTL instantiates
    models = sorted(glob.glob("sim/models/*.v"))
    sources = models + design["files"] + design["bench"]["files"] + ["scripts/activity_trace.sv"]
    binary = os.path.join(out, "obj", "trace_bench")
    os.makedirs(out, exist_ok=True)
    if os.path.exists(binary) and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in sources):
        return binary

    # Tracing is limited to arrays of 64 entries, so that the bench's memory
    # model stays out; the engine keeps every larger store in macros.
    run(["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
         "--trace-saif", "--trace-underscore", "--trace-max-array", "64",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
         "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
         "--Mdir", os.path.join(out, "obj"), "--prefix", "Vtrace", "--top-module", "activity_trace",
         "-o", "trace_bench", "-Itb", "-Irtl"] + sources,
        os.path.join(out, "verilate.log"), 600)
    run(["make", "-s", "-C", os.path.join(out, "obj"), "-f", "Vtrace.mk", "-j", "4",
         "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], os.path.join(out, "compile.log"), 1200)
    return binary


def trace(binary, test, out, timeout):
    """Runs one test twice: untraced to find its window, then traced over that window."""
    plain = run([binary, f"+test={test}", "+verilator+seed+1"], os.path.join(out, f"{test}.log"), timeout)
    if "BENCH PASS" not in plain:
        raise Failure(f"the {test} run did not pass, see {out}/{test}.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", plain, re.M))
    start_key, end_key = WINDOWS[test]
    if start_key not in figures or end_key not in figures:
        raise Failure(f"the {test} run printed no {start_key} or {end_key}")
    start, end = float(figures[start_key]), float(figures[end_key])

    saif = os.path.join(out, f"{test}_rtl.saif")
    traced = run([binary, f"+test={test}", "+verilator+seed+1", f"+trace_start_ns={start}",
                  f"+trace_end_ns={end}", f"+trace_file={saif}"],
                 os.path.join(out, f"{test}_trace.log"), timeout)
    if f"FIGURE {start_key} {figures[start_key]}" not in traced or "TRACE window" not in traced \
            or not os.path.exists(saif):
        raise Failure(f"the traced {test} run did not repeat the untraced one, see {out}/{test}_trace.log")
    return saif, start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--top-netlist", default="build/signoff_conv_engine/layout/final.v")
    parser.add_argument("--partition-netlist", default="build/signoff_strip_unit/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff_conv_engine/parasitics/TT.spef")
    parser.add_argument("--partition-spef", default="build/signoff_strip_unit/parasitics/TT.spef")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--out", default="build/targets/power")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in (args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef):
            if not os.path.exists(path):
                raise Failure(f"missing input: {path}")
        binary = build_bench(os.path.join(args.out, "bench"))

        netlist_saifs = {}
        for test in WINDOWS:
            saif, start, end = trace(binary, test, args.out, args.timeout)
            print(f"power: {test} window {start:.1f} to {end:.1f} ns")
            netlist_saifs[test] = os.path.join(args.out, f"{test}_netlist.saif")
            mapped = run([sys.executable, "scripts/activity_map.py", saif, "--scope", SCOPE,
                          "--window-ps", str(round((end - start) * 1000)), "--top", "conv_engine",
                          "--netlist", args.top_netlist, "--netlist", args.partition_netlist,
                          "--output", netlist_saifs[test]],
                         os.path.join(args.out, f"{test}_map.log"), args.timeout)
            print(f"power: {test} {mapped.strip().splitlines()[-1].removeprefix('activity: ')}")

        report = os.path.join(args.out, "idle_power.rpt")
        environment = dict(os.environ, TOP_NETLIST=args.top_netlist, PARTITION_NETLIST=args.partition_netlist,
                           TOP_SPEF=args.top_spef, PARTITION_SPEF=args.partition_spef,
                           WORKLOAD_SAIF=netlist_saifs["workload"], IDLE_SAIF=netlist_saifs["idle"],
                           SCOPE=SCOPE, REPORT=report)
        session = run(shlex.split(args.timer) + ["scripts/idle_power.tcl"],
                      os.path.join(args.out, "session.log"), args.timeout, environment)
        if "power: done" not in session:
            raise Failure(f"the power session did not finish, see {args.out}/session.log")
        watts = {(test, part): float(value)
                 for test, part, value in re.findall(r"^power: (\w+) (\w+) (\S+)$", session, re.M)}
        if any((test, part) not in watts for test in WINDOWS for part in PARTS):
            raise Failure(f"the power session left out a part, see {args.out}/session.log")
        with open(report) as stream:
            annotation = re.findall(r"^(\w+)\s+(\d+)$", stream.read(), re.M)
    except (Failure, OSError) as error:
        print(f"power: {error}")
        print("FAIL")
        return 2

    # The SAIF annotates flop outputs, macro pins and ports. Every other pin
    # gets its activity by propagation from those.
    counts = dict(annotation[:len(annotation) // 2])
    annotated = sum(int(value) for key, value in counts.items() if key != "unannotated")
    total = annotated + int(counts.get("unannotated", 0))
    print(f"power: {annotated} of {total} pins ({100.0 * annotated / max(total, 1):.1f}%) take activity "
          "from the simulation, the rest by propagation, so the figures are estimates")

    print(f"{'part':10} {'workload mW':>12} {'idle mW':>9} {'idle %':>7}")
    rows = [("top", ["top"]), ("partitions", list(PARTS[1:])), ("engine", list(PARTS))]
    shares = {}
    for label, parts in rows:
        busy = sum(watts["workload", part] for part in parts)
        idle = sum(watts["idle", part] for part in parts)
        shares[label] = 100.0 * idle / busy if busy > 0 else float("inf")
        print(f"{label:10} {busy * 1000:12.3f} {idle * 1000:9.3f} {shares[label]:7.2f}")

    share = shares["engine"]
    print(f"FIGURE idle_power_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL: idle standard-cell power is {share:.2f}% of full load, over the limit of {args.limit:g}%")
        return 1
    print(f"PASS: idle standard-cell power is {share:.2f}% of full load, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
