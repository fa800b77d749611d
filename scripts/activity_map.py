#!/usr/bin/env python3
"""Carries the switching activity of an RTL simulation onto a netlist, as a SAIF file in the netlist's names.

The netlist keeps the RTL's register names (a flop of register bit acc[3] in
unit u_lanes is u_lanes.acc[3]$_DFFE_PP_), but none of its net names. So the
activity of each register bit goes to the output pin of its flop, with high
and low time swapped on a QN pin, the activity of each memory and clock-gate
port to the same pin of the macro, and the activity of each port of the
level to the port. Combinational pins are left to the power tool, which
propagates activity to them from these.
"""

import argparse
import re
import sys
from collections import Counter

TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
STATES = ("T0", "T1", "TX", "TZ", "TB", "TC", "IG")


def read_saif(path):
    """Returns the timescale in ps, and {signal path: (high time, total time, toggles)}."""
    with open(path) as stream:
        tokens = TOKEN.findall(stream.read())
    timescale = 1.0
    signals = {}
    scopes = []
    blocks = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if blocks.pop() == "instance":
                scopes.pop()
            index += 1
            continue
        if token != "(":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "TIMESCALE":
            value = "".join(tokens[index + 2:index + 4])
            number, unit = re.match(r"(\d+)(\w+)", value).groups()
            timescale = int(number) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[unit]
            blocks.append("other")
            index += 2
        elif keyword == "INSTANCE":
            scopes.append(tokens[index + 2])
            blocks.append("instance")
            index += 3
        elif keyword in ("NET", "PORT"):
            blocks.append("nets")
            index += 2
        elif blocks and blocks[-1] == "nets":
            durations = {}
            index += 2
            while tokens[index] == "(":
                durations[tokens[index + 1]] = int(tokens[index + 2])
                index += 4
            index += 1
            total = sum(durations.get(state, 0) for state in ("T0", "T1", "TX", "TZ"))
            signals["/".join(scopes + [keyword])] = (durations.get("T1", 0), total, durations.get("TC", 0))
        else:
            blocks.append("other")
            index += 2
    return timescale, signals


def read_netlists(paths):
    """Returns {module: (ports, [(master, instance, [pins])])} of flat Verilog netlists."""
    modules = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                          re.M | re.S)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S):
            ports = []
            for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
                for port in re.split(r"\s*,\s*", names.strip()):
                    if width:
                        high, low = map(int, width[1:-1].split(":"))
                        ports += [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        ports.append(port)
            cells = []
            for master, cell, connections in instance.findall(body):
                if master in ("input", "output", "inout", "wire", "assign"):
                    continue
                cells.append((master, cell.lstrip("\\"), re.findall(r"\.(\w+)\s*\(", connections)))
            modules[name] = (ports, cells)
    return modules


# The simulation escapes the bit index of a vector but not the index of an
# unpacked array: entries[7][9] is written entries[7]\[9\].
def saif_name(name):
    return re.sub(r"\[(\d+)\]$", r"\\[\1\\]", name)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Mapper:
    def __init__(self, signals, modules, window_ps):
        self.signals = signals
        self.modules = modules
        self.window = window_ps
        self.counts = Counter()

    def entry(self, pin, record, invert=False):
        high, total, toggles = record
        duty = high / total if total else 0.0
        if invert:
            duty = 1.0 - duty
        high_time = round(duty * self.window)
        return f"({escaped(pin)} (T0 {self.window - high_time}) (T1 {high_time}) (TX 0) (TC {toggles}))"

    def module(self, name, scope, lines, depth):
        ports, cells = self.modules[name]
        indent = " " * depth
        nets = []
        for port in ports:
            record = self.signals.get(f"{scope}/{saif_name(port)}")
            self.counts["ports"] += 1
            if record:
                self.counts["ports annotated"] += 1
                nets.append(self.entry(port, record))
        if nets:
            lines.append(f"{indent}(NET")
            lines += [f"{indent} {net}" for net in nets]
            lines.append(f"{indent})")

        for master, cell, pins in cells:
            if master in self.modules:
                lines.append(f"{indent}(INSTANCE {cell}")
                self.module(master, f"{scope}/{cell}", lines, depth + 1)
                lines.append(f"{indent})")
                continue
            output = next((pin for pin in ("QN", "Q") if pin in pins), None)
            nets = []
            if "$" in cell and output and master.startswith(("DFF", "SDF")):
                self.counts["flops"] += 1
                register = cell.split("$")[0].split(".")
                record = self.signals.get("/".join([scope] + register[:-1] + [saif_name(register[-1])]))
                if record:
                    self.counts["flops annotated"] += 1
                    nets.append(self.entry(output, record, invert=output == "QN"))
            elif not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM")) \
                    or master.startswith("ICG"):
                self.counts["macros and clock gates"] += 1
                path = "/".join([scope] + cell.split("."))
                for pin in pins:
                    for key, bit in self.bits(path, pin):
                        nets.append(self.entry(bit, self.signals[key]))
                self.counts["macro pins annotated"] += len(nets)
            elif output and master.startswith(("DFF", "SDF")):
                self.counts["flops"] += 1
            if nets:
                lines.append(f"{indent}(INSTANCE {escaped(cell)}")
                lines.append(f"{indent} (NET")
                lines += [f"{indent}  {net}" for net in nets]
                lines.append(f"{indent} )")
                lines.append(f"{indent})")

    # A bus port of a model is traced bit by bit.
    def bits(self, path, pin):
        key = f"{path}/{pin}"
        if key in self.signals:
            return [(key, pin)]
        found = []
        bit = 0
        while f"{key}\\[{bit}\\]" in self.signals:
            found.append((f"{key}\\[{bit}\\]", f"{pin}[{bit}]"))
            bit += 1
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif", help="SAIF of the RTL simulation")
    parser.add_argument("--scope", required=True, help="path of the design in the simulation, with /")
    parser.add_argument("--window-ps", type=int, required=True, help="length of the traced window")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlist", action="append", required=True, help="flat netlist of a level")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        timescale, signals = read_saif(args.saif)
        modules = read_netlists(args.netlist)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"activity: cannot read the inputs: {error}")
        return 2
    if args.top not in modules:
        print(f"activity: no module {args.top} in {', '.join(args.netlist)}")
        return 2
    if timescale != 1.0:
        print(f"activity: timescale of {timescale} ps is not handled")
        return 2

    mapper = Mapper(signals, modules, args.window_ps)
    scopes = args.scope.split("/")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {args.window_ps})"]
    lines += [f"(INSTANCE {scope}" for scope in scopes]
    mapper.module(args.top, args.scope, lines, len(scopes))
    lines += [")"] * (len(scopes) + 1)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    counts = mapper.counts
    print(f"activity: {counts['flops annotated']} of {counts['flops']} flops, "
          f"{counts['ports annotated']} of {counts['ports']} ports and "
          f"{counts['macro pins annotated']} pins of {counts['macros and clock gates']} macros and clock gates "
          f"take RTL activity")
    if counts["flops annotated"] == 0:
        print("activity: no register of the netlist was found in the simulation")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
