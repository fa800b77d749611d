#!/usr/bin/env python3
"""Idle standard-cell power of conv_engine as a share of its power under the sustained workload, from
gate-level activity on the routed netlists of both levels."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from gate_sim import Failure as ModelFailure, cell_library, read_netlist

PARTS = ("top", "u_strip0", "u_strip1", "u_strip2", "u_strip3")
BUILD_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                 "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique"]
RUN_OPTIONS = ["+verilator+seed+1", "+verilator+rand+reset+2"]


class Failure(Exception):
    pass


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"{command[0]} did not start: {error}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        raise Failure(f"{os.path.basename(command[0])} ended with {result.returncode}, see {log}")
    return text


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def snapshot(args, out):
    """Copies the netlists and parasitics, because a new sign-off run empties
    their folder first, and names the layout each level's netlist came from."""
    folder = os.path.join(out, "inputs")
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for key in ("top_netlist", "partition_netlist", "top_spef", "partition_spef"):
        path = getattr(args, key)
        if not os.path.exists(path):
            raise Failure(f"missing input: {path}")
        copies[key] = os.path.join(folder, f"{key}{os.path.splitext(path)[1]}")
        shutil.copy2(path, copies[key])

    for report in (args.top_report, args.partition_report):
        if not os.path.exists(report):
            raise Failure(f"missing sign-off report: {report}")
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
        layouts = [path for path in inputs if path.endswith("final.def")]
        if not layouts:
            raise Failure(f"{report} names no layout")
        for layout in layouts:
            state = "is unchanged"
            if not os.path.exists(layout) or sha256(layout) != inputs[layout]:
                state = "has changed"
            print(f"power: netlist of {layout} {inputs[layout][:12]} from sign-off, the layout {state} since")
    return copies


def build_bench(inputs, args, out):
    """Builds the testbench on both levels' netlists, unless one was built
    before from the same command and the same sources."""
    os.makedirs(out, exist_ok=True)
    with open(args.design) as stream:
        design = json.load(stream)
    _, top_masters = read_netlist(inputs["top_netlist"], "conv_engine")
    _, partition_masters = read_netlist(inputs["partition_netlist"], "strip_unit")
    if "strip_unit" not in top_masters:
        raise Failure(f"{args.top_netlist} places no strip_unit")
    masters = (top_masters | partition_masters) - {"strip_unit"}
    files = [inputs["top_netlist"], inputs["partition_netlist"]] + cell_library(out, masters)
    files += design["bench"]["files"] + ["scripts/activity_trace.sv"]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    objects = os.path.join(out, "obj")
    binary = os.path.join(objects, "trace_bench")
    command = shlex.split(args.simulator) + BUILD_OPTIONS + [
        "-j", str(args.threads), "--Mdir", objects, "--top-module", "activity_trace", "-o", "trace_bench",
        "-I" + args.bench_include, "-f", file_list]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(sha256(path).encode())
    stamp = os.path.join(out, "build.sha256")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as stream:
            if stream.read() == digest.hexdigest():
                return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command, os.path.join(out, "build.log"), args.timeout)
    if not os.path.exists(binary):
        raise Failure(f"the build left no {binary}, see {out}/build.log")
    with open(stamp, "w") as stream:
        stream.write(digest.hexdigest())
    return binary


def find_window(args, binary, test, out):
    """Runs the test untraced and returns the slice of its window to trace.
    The idle run goes to its end and must pass. The workload run stops soon
    after the busy window opens, because the bench needs hours on the netlists
    to finish it."""
    if test == "idle":
        text = run([binary, "+test=idle"] + RUN_OPTIONS, os.path.join(out, "idle_find.log"), args.timeout)
        found = figures(text)
        if "BENCH PASS" not in text or "idle_start_ns" not in found or "idle_end_ns" not in found:
            raise Failure(f"the idle run on the netlists did not pass, see {out}/idle_find.log")
        start = found["idle_start_ns"] + args.idle_offset_ns
        end = start + args.idle_length_ns
        if end > found["idle_end_ns"]:
            raise Failure(f"the idle slice ends at {end} ns, after the idle window")
        return "idle_start_ns", start, end

    text = run([binary, "+test=workload", f"+stop_ns={args.find_ns}"] + RUN_OPTIONS,
               os.path.join(out, "workload_find.log"), args.timeout)
    found = figures(text)
    if "busy_start_ns" not in found or "BENCH FAIL" in text:
        raise Failure(f"the workload run printed no busy_start_ns in {args.find_ns} ns, "
                      f"see {out}/workload_find.log")
    start = found["busy_start_ns"] + args.busy_offset_ns
    return "busy_start_ns", start, start + args.busy_length_ns


def trace(args, binary, test, out):
    """Simulates one window with tracing and returns its activity in the
    netlists' names.

    The simulator counts a toggle on every signal that is high when the trace
    starts. So each window is traced twice from a point just before it, once
    to its start and once to its end, and the first is taken from the second."""
    key, start, end = find_window(args, binary, test, out)
    opened = start - args.before_ns
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for part, until in (("baseline", start), ("sim", end)):
            saif = os.path.join(out, f"{test}_{part}.saif")
            log = os.path.join(out, f"{test}_{part}.log")
            command = [binary, f"+test={test}", f"+trace_start_ns={opened}", f"+trace_end_ns={until}",
                       f"+trace_file={saif}"] + RUN_OPTIONS
            runs[part] = (saif, log, pool.submit(run, command, log, args.timeout))
    for part, (saif, log, job) in runs.items():
        text = job.result()
        found = figures(text)
        if "TRACE window" not in text or not os.path.exists(saif):
            raise Failure(f"the traced {test} run wrote no window, see {log}")
        if "BENCH FAIL" in text:
            raise Failure(f"the bench failed in the traced {test} run, see {log}")

        # Each traced run must open its window where the untraced one did,
        # and the busy window must not have ended by the end of the slice.
        reference = found.get(key)
        offset = args.idle_offset_ns if test == "idle" else args.busy_offset_ns
        if reference is None or abs(reference + offset - start) > 0.05:
            raise Failure(f"the traced {test} run did not repeat the untraced one, see {log}")
        if "busy_end_ns" in found:
            raise Failure(f"the busy window ended inside the traced slice, see {log}")

    mapped = os.path.join(out, f"{test}.saif")
    text = run([sys.executable, "scripts/activity_map.py", runs["sim"][0], "--baseline", runs["baseline"][0],
                "--scope", args.scope, "--window-ps", str(round((end - start) * 1000)), "--output", mapped],
               os.path.join(out, f"{test}_map.log"), args.timeout)
    print(f"power: {test} window {start:.1f} to {end:.1f} ns, {text.strip().splitlines()[-1]}")
    return mapped


def power(args, inputs, test, saif, out):
    """Reads the activity into the routed design and returns the pin counts and
    the standard-cell power of each part."""
    report = os.path.join(out, f"{test}_power.rpt")
    environment = dict(os.environ, TOP_NETLIST=inputs["top_netlist"], PARTITION_NETLIST=inputs["partition_netlist"],
                       TOP_SPEF=inputs["top_spef"], PARTITION_SPEF=inputs["partition_spef"], SDC=args.sdc,
                       SAIF=saif, SCOPE=args.scope, REPORT=report, THREADS=str(max(1, args.threads // 2)),
                       UNANNOTATED=os.path.join(out, f"{test}_unannotated.txt"))
    log = os.path.join(out, f"{test}_session.log")
    text = run(shlex.split(args.timer) + ["scripts/idle_power.tcl"], log, args.timeout, environment)
    if "power: done" not in text:
        raise Failure(f"the {test} power session did not finish, see {log}")
    pins = re.search(r"^power: pins (\d+)$", text, re.M)
    origins = {origin: int(count) for origin, count in re.findall(r"^power: origin (\w+) (\d+)$", text, re.M)}
    watts = dict(re.findall(r"^power: part (\w+) (\S+)$", text, re.M))
    if pins is None or not origins or any(part not in watts for part in PARTS):
        raise Failure(f"the {test} power session left out a figure, see {log}")
    others = ", ".join(f"{count} {origin}" for origin, count in sorted(origins.items()) if origin != "saif")
    print(f"power: {test}: pins not taken from the simulation: {others or 'none'}")
    return int(pins.group(1)), origins.get("saif", 0), {part: float(watts[part]) for part in PARTS}


def measure(args, inputs, binary, test):
    return power(args, inputs, test, trace(args, binary, test, args.out), args.out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="command that builds a simulation from Verilator's options")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--top-netlist", default="build/signoff_conv_engine/layout/final.v")
    parser.add_argument("--partition-netlist", default="build/signoff_strip_unit/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff_conv_engine/parasitics/TT.spef")
    parser.add_argument("--partition-spef", default="build/signoff_strip_unit/parasitics/TT.spef")
    parser.add_argument("--top-report", default="build/signoff_conv_engine/report.json")
    parser.add_argument("--partition-report", default="build/signoff_strip_unit/report.json")
    parser.add_argument("--sdc", default="constraints/conv_engine.func.sdc")
    parser.add_argument("--design", default="designs/conv_engine.json", help="design description that names the bench")
    parser.add_argument("--bench-include", default="tb", help="folder of the bench's included files")
    parser.add_argument("--scope", default="activity_trace/bench/dut", help="the engine in the simulation")
    parser.add_argument("--find-ns", type=float, default=1000.0, help="untraced run to the busy start")
    parser.add_argument("--idle-offset-ns", type=float, default=1000.0, help="traced slice after the idle start")
    parser.add_argument("--idle-length-ns", type=float, default=4000.0)
    parser.add_argument("--busy-offset-ns", type=float, default=6000.0, help="traced slice after the busy start")
    parser.add_argument("--busy-length-ns", type=float, default=4000.0)
    parser.add_argument("--before-ns", type=float, default=10.0, help="tracing starts this long before a window")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="smallest annotated share in percent")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--period-ns", type=float, help="core clock period of the bench, where it is not the bench's own")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/targets/power")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.period_ns:
        RUN_OPTIONS.append(f"+period_ns={args.period_ns}")
        print(f"power: the bench runs the core clock at {args.period_ns} ns")

    try:
        inputs = snapshot(args, args.out)
        binary = build_bench(inputs, args, os.path.join(args.out, "bench"))
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {test: pool.submit(measure, args, inputs, binary, test) for test in ("workload", "idle")}
            results = {test: job.result() for test, job in jobs.items()}
    except (Failure, ModelFailure, OSError, ValueError) as error:
        print(f"power: {error}")
        print("FAIL")
        return 2

    shares = {}
    for test, (pins, annotated, _) in results.items():
        shares[test] = 100.0 * annotated / pins if pins else 0.0
        print(f"power: {test}: {annotated} of {pins} pins ({shares[test]:.2f}%) annotated from the simulation")

    watts = {test: results[test][2] for test in results}
    print(f"{'part':10} {'workload mW':>12} {'idle mW':>9} {'idle %':>7}")
    rows = [("top", ["top"]), ("partitions", list(PARTS[1:])), ("engine", list(PARTS))]
    ratios = {}
    for label, parts in rows:
        busy = sum(watts["workload"][part] for part in parts)
        idle = sum(watts["idle"][part] for part in parts)
        ratios[label] = 100.0 * idle / busy if busy > 0 else float("inf")
        print(f"{label:10} {busy * 1000:12.3f} {idle * 1000:9.3f} {ratios[label]:7.2f}")

    print(f"FIGURE idle_annotated_pct {shares['idle']:.2f}")
    print(f"FIGURE workload_annotated_pct {shares['workload']:.2f}")
    short = [test for test in ("workload", "idle") if shares[test] < args.min_annotated]
    if short:
        print(f"FAIL: the simulation annotates less than {args.min_annotated:g}% of the pins in the "
              f"{' and '.join(short)} {'windows' if len(short) > 1 else 'window'}, so power is not measured")
        return 2

    share = ratios["engine"]
    print(f"FIGURE idle_power_mw {sum(watts['idle'].values()) * 1000:.3f}")
    print(f"FIGURE full_load_power_mw {sum(watts['workload'].values()) * 1000:.3f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL: idle standard-cell power is {share:.2f}% of full load, over the limit of {args.limit:g}%")
        return 1
    print(f"PASS: idle standard-cell power is {share:.2f}% of full load, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
