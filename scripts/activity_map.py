#!/usr/bin/env python3
"""Cuts the design's part out of a gate-level simulation's SAIF and puts it in the power tool's names."""

import argparse
import itertools
import re
import sys

INSTANCE = re.compile(r"^\(INSTANCE\s+(\S+)$")
RECORD = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\)$")
STATE = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$")


class Failure(Exception):
    pass


def lines(stream):
    for number, raw in enumerate(stream, 1):
        line = raw.strip()
        if line and not line.startswith("//"):
            yield number, line


def states(text):
    values = {name: int(value) for name, value in STATE.findall(text)}
    return values.get("T1", 0), values.get("TX", 0) + values.get("TZ", 0), values.get("TC", 0)


# The simulator writes an instance's own name as it stands in the netlist,
# where brackets are part of the name (u_macro.gen[0].u_sram). The power
# tool reads an unescaped bracket in an instance name as a bus index, so
# brackets are escaped here. Net names come escaped already.
def instance_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def convert(trace, baseline, scope, window, output):
    """Writes the scope's subtree with each record's time high and toggles
    between the end of the baseline and the end of the trace. Returns the
    instances and records written."""
    path = []
    depth_in_scope = None
    in_net = False
    instances = 0
    records = 0
    timescale = None
    found = False

    for (number, line), (_, base) in itertools.zip_longest(lines(trace), lines(baseline), fillvalue=(0, None)):
        if base is None or not number:
            raise Failure("the trace and its baseline differ in length")
        record = RECORD.match(line)
        if record is None and line != base and not line.startswith("(DURATION"):
            raise Failure(f"line {number} of the trace differs from its baseline: {line[:60]}")

        match = TIMESCALE.match(line)
        if match:
            timescale = (int(match.group(1)), match.group(2))
            continue

        match = INSTANCE.match(line)
        if match:
            path.append(match.group(1))
            in_net = False
            if depth_in_scope is None and "/".join(path) == scope:
                depth_in_scope = len(path)
                found = True
                if timescale != (1, "ps"):
                    raise Failure(f"timescale {timescale} is not 1 ps")
                output.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                             f"(TIMESCALE 1 ps)\n(DURATION {window})\n")
                for name in path:
                    output.write(f"(INSTANCE {name}\n")
            elif depth_in_scope is not None:
                output.write(f"(INSTANCE {instance_name(match.group(1))}\n")
                instances += 1
            continue

        if line in ("(NET", "(PORT"):
            in_net = True
            if depth_in_scope is not None:
                output.write("(NET\n")
            continue

        if line == ")":
            if in_net:
                in_net = False
                if depth_in_scope is not None:
                    output.write(")\n")
                continue
            if not path:
                continue
            if depth_in_scope is not None:
                output.write(")\n")
                if len(path) == depth_in_scope:
                    output.write(")\n" * depth_in_scope)
                    depth_in_scope = None
            path.pop()
            continue

        if record and in_net:
            if depth_in_scope is None:
                continue
            earlier = RECORD.match(base)
            if earlier is None or earlier.group(1) != record.group(1):
                raise Failure(f"line {number} of the trace names another net than its baseline")
            high, unknown, toggles = (now - then for now, then in
                                      zip(states(record.group(2)), states(earlier.group(2))))
            if min(high, unknown, toggles) < 0 or high + unknown > window:
                raise Failure(f"line {number}: {record.group(1)} does not fit the window")
            output.write(f"({record.group(1)} (T0 {window - high - unknown}) (T1 {high}) (TX {unknown}) "
                         f"(TC {toggles}))\n")
            records += 1
            continue

        if line.startswith("(") and not in_net and not path:
            continue
        raise Failure(f"line {number} is not understood: {line[:80]}")

    if not found:
        raise Failure(f"no instance {scope} in the simulation's activity")
    return instances, records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="SAIF written by the gate-level simulation, from the baseline's start")
    parser.add_argument("--baseline", required=True,
                        help="SAIF of the same run from the same start, ending where the window starts")
    parser.add_argument("--scope", required=True, help="path of the design in the simulation, with /")
    parser.add_argument("--window-ps", type=int, required=True, help="time from the end of the baseline to "
                        "the end of the trace")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.trace) as trace, open(args.baseline) as baseline, open(args.output, "w") as output:
            instances, records = convert(trace, baseline, args.scope, args.window_ps, output)
    except (OSError, Failure) as error:
        print(f"activity: {error}")
        return 2
    print(f"activity: {instances} instances and {records} nets or pins under {args.scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
