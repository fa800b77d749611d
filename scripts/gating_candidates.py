#!/usr/bin/env python3
"""Register banks of conv_engine that hold their value for most of a window, from the gate-level activity."""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PARTITIONS = ("u_strip0", "u_strip1", "u_strip2", "u_strip3")


class Failure(Exception):
    pass


def registers(path, module):
    """Register instances of a flat netlist with the name of their output pin."""
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    end = text.find("endmodule", start.end()) if start else -1
    if start is None or end < 0:
        raise Failure(f"{path} holds no complete module {module}")
    found = {}
    for master, name, connections in STATEMENT.findall(text[start.end():end]):
        if not SEQUENTIAL.match(master) or name.startswith("spare_"):
            continue
        outputs = re.findall(r"\.(QN?)\s*\(", connections)
        if len(outputs) != 1:
            raise Failure(f"{path}: register {name} has no single Q or QN pin")
        found[name.lstrip("\\")] = outputs[0]
    if not found:
        raise Failure(f"{path} holds no register")
    return found


def read_saif(path, scope, wanted, clock):
    """Toggle counts of the wanted pins, keyed by instance path below the
    scope, and the window's duration and clock toggles."""
    counts = {}
    duration = None
    clock_toggles = None
    stack = []
    scale = 1.0
    pin = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$")
    try:
        with open(path) as stream:
            for line in stream:
                line = line.strip()
                if line.startswith("(INSTANCE "):
                    stack.append(line[10:].replace("\\", ""))
                elif line == "(NET":
                    stack.append(None)
                elif line == ")":
                    if stack:
                        stack.pop()
                elif line.startswith("(DURATION "):
                    duration = float(line[10:].rstrip(")"))
                elif line.startswith("(TIMESCALE "):
                    value, unit = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", line).groups()
                    scale = int(value) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[unit]
                elif line.startswith("(") and stack and stack[-1] is None:
                    match = pin.match(line)
                    if match is None:
                        raise Failure(f"{path}: cannot read {line[:80]}")
                    instances = [name for name in stack if name is not None]
                    if "/".join(instances[:len(scope)]) != "/".join(scope):
                        continue
                    below = "/".join(instances[len(scope):])
                    if below == "" and match.group(1) == clock:
                        clock_toggles = int(match.group(2))
                    elif below in wanted:
                        counts[(below, match.group(1))] = int(match.group(2))
    except (OSError, UnicodeDecodeError, KeyError, AttributeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if duration is None or clock_toggles is None:
        raise Failure(f"{path} gives no duration or no toggles of {clock} under {'/'.join(scope)}")
    return counts, duration * scale, clock_toggles


def bank_of(name):
    """Bank and unit of a register: its name without the bit index."""
    partition = ""
    if name.split("/")[0] in PARTITIONS:
        partition, name = name.split("/", 1)
    base = re.sub(r"\$_\w+$", "", name)
    bank = re.sub(r"\[\d+\]$", "", base)
    unit = re.sub(r"\[\d+\]$", "", bank.split(".")[0]) if "." in bank else "(top)"
    return ("partition" if partition else "top"), bank, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="activity of the workload window, in the netlists' names")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--scope", default="activity_trace/bench/dut", help="the engine in the simulation")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ps", type=float, default=833.0, help="the grade's clock period")
    parser.add_argument("--rows", type=int, default=25, help="banks listed")
    args = parser.parse_args()

    try:
        top = registers(args.top_netlist, "conv_engine")
        partition = registers(args.partition_netlist, "strip_unit")
        wanted = dict(top)
        for strip in PARTITIONS:
            wanted.update({f"{strip}/{name}": pin for name, pin in partition.items()})
        counts, duration_ps, clock_toggles = read_saif(args.saif, args.scope.split("/"), wanted, args.clock)
    except Failure as error:
        print(f"gating: {error}")
        print("FAIL")
        return 2

    # The window's cycles are counted from its clock. A bench that ran another
    # period than the grade's would otherwise shift every share.
    cycles = clock_toggles / 2.0
    period = duration_ps / cycles if cycles else 0.0
    print(f"gating: window {duration_ps / 1000:.1f} ns, {cycles:.0f} cycles of {args.clock} "
          f"({period:.1f} ps), {len(wanted)} register bits")
    if abs(period - args.period_ps) > 0.01 * args.period_ps:
        print(f"note: the simulation ran {args.clock} at {period:.1f} ps, not the grade's {args.period_ps:g} ps; "
              f"shares count the simulated cycles")
    missing = [name for name, pin in wanted.items() if (name, pin) not in counts]
    if missing:
        print(f"gating: {len(missing)} registers have no output activity in {args.saif}, such as {missing[0]}")
        print("FAIL")
        return 2

    banks = {}
    for name, pin in wanted.items():
        level, bank, unit = bank_of(name)
        row = banks.setdefault((level, bank), {"unit": unit, "bits": 0, "toggles": 0, "clocked": 0})
        row["bits"] += 1
        row["toggles"] += min(counts[(name, pin)], cycles)
        row["clocked"] += min(counts.get((name, "CLK"), clock_toggles) / 2.0, cycles)
    for row in banks.values():
        row["share"] = row["toggles"] / (row["bits"] * cycles)
        row["clock_share"] = row["clocked"] / (row["bits"] * cycles)
        row["held_bits"] = row["bits"] * (1.0 - row["share"])
        row["idle_clocked"] = row["bits"] * max(row["clock_share"] - row["share"], 0.0)

    # Banks are ranked by the bits clocked in a cycle without a change, so
    # that banks behind a clock gate already fall back. For a bank whose clock
    # runs every cycle this equals its held bits.
    ranked = sorted(banks.items(), key=lambda item: (-item[1]["idle_clocked"], -item[1]["held_bits"], item[0]))
    print()
    print(f"{'level':9} {'bank':58} {'unit':20} {'bits':>5} {'toggle %':>8} {'clocked %':>9} "
          f"{'held bits':>9} {'idle clocked':>12}")
    for (level, bank), row in ranked[:args.rows]:
        print(f"{level:9} {bank:58} {row['unit']:20} {row['bits']:5d} {100 * row['share']:8.2f} "
              f"{100 * row['clock_share']:9.2f} {row['held_bits']:9.1f} {row['idle_clocked']:12.1f}")

    units = {}
    for (level, _), row in banks.items():
        total = units.setdefault((level, row["unit"]), {"banks": 0, "bits": 0, "toggles": 0.0, "clocked": 0.0,
                                                         "held_bits": 0.0, "idle_clocked": 0.0})
        total["banks"] += 1
        total["bits"] += row["bits"]
        total["toggles"] += row["toggles"]
        total["clocked"] += row["clocked"]
        total["held_bits"] += row["held_bits"]
        total["idle_clocked"] += row["idle_clocked"]
    print()
    print(f"{'level':9} {'unit':20} {'banks':>5} {'bits':>6} {'toggle %':>8} {'clocked %':>9} "
          f"{'held bits':>9} {'idle clocked':>12}")
    for (level, unit), total in sorted(units.items(), key=lambda item: (item[0][0] != "top", -item[1]["idle_clocked"])):
        print(f"{level:9} {unit:20} {total['banks']:5d} {total['bits']:6d} "
              f"{100 * total['toggles'] / (total['bits'] * cycles):8.2f} "
              f"{100 * total['clocked'] / (total['bits'] * cycles):9.2f} {total['held_bits']:9.1f} "
              f"{total['idle_clocked']:12.1f}")
    for level in ("top", "partition"):
        rows = [total for (name, _), total in units.items() if name == level]
        print(f"FIGURE {level}_register_bits {sum(total['bits'] for total in rows)}")
        print(f"FIGURE {level}_held_bits {sum(total['held_bits'] for total in rows):.1f}")
        print(f"FIGURE {level}_idle_clocked_bits {sum(total['idle_clocked'] for total in rows):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
