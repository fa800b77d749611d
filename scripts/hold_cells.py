#!/usr/bin/env python3
"""Hold-repair cells of a routed level, by the register they protect and by cause."""

import argparse
import glob
import os
import re
import shlex
import statistics
import subprocess
import sys

HOLD_CELL = re.compile(r"hold\d+")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)

PORT_CAUSE = "external minimum delay against the tree's insertion"
CAUSES = {
    "port": PORT_CAUSE,
    "output": PORT_CAUSE + " (output port)",
    "later": "capture clock later than launch",
    "chain": "chain neighbours on different tree branches",
    "partition": "other: partition's clock-to-output against the partner register's later clock",
    "early": "other: capture clock no later than launch",
    "untimed": "other: no hold path in functional mode",
}


class InputError(Exception):
    pass


# Cell views

def read_lef(paths):
    """Masters by name: class, and each signal pin with its direction and use."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"class": "", "pins": {}})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise InputError(f"no MACRO in {', '.join(paths)}")
    for master in masters.values():
        pins = master["pins"]
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        master["inputs"] = [name for name, pin in signals.items() if pin["direction"] == "INPUT"]
        master["outputs"] = [name for name, pin in signals.items() if pin["direction"] == "OUTPUT"]
        master["block"] = master["class"].startswith("BLOCK")
        master["gate"] = "GCLK" in master["outputs"]
        master["register"] = not master["block"] and not master["gate"] and any(
            signals[name]["use"] == "CLOCK" for name in master["inputs"])
        master["buffer"] = len(master["inputs"]) == 1 and len(master["outputs"]) == 1 and not master["register"] \
            and not master["block"]
    return masters


def bus_width(master, pin):
    width = 0
    while f"{pin}[{width}]" in master["pins"]:
        width += 1
    return width


# Netlist

def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, masters):
    """The one module of a flat netlist: ports with directions, instances with their nets."""
    with open(path) as stream:
        tokens = [token for token in TOKEN.findall(stream.read()) if not token.startswith("/")]
    if "module" not in tokens:
        raise InputError(f"{path} holds no module")
    if tokens.count("module") > 1:
        raise InputError(f"{path} holds {tokens.count('module')} modules, a flat netlist has one")

    position = tokens.index("module") + 1
    design = net_name(tokens[position])
    ports = {}
    widths = {}
    instances = {}
    aliases = {}

    def expect(symbol):
        nonlocal position
        if tokens[position] != symbol:
            context = " ".join(tokens[max(0, position - 6):position + 3])
            raise InputError(f"{path}: '{symbol}' expected at '{tokens[position]}' in '{context}'")
        position += 1

    def reference():
        """One bit or bus of an expression, as a list of net names."""
        nonlocal position
        token = tokens[position]
        position += 1
        if re.fullmatch(r"\d+'.*", token):
            return [f"<constant {token}>"]
        name = net_name(token)
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                raise InputError(f"{path}: part select {name}[{index}:...] is not read")
            expect("[")
            position += 1
            expect("]")
            return [f"{name}[{index}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal position
        if tokens[position] == ")":
            return []
        if tokens[position] != "{":
            return reference()
        position += 1
        bits = []
        while tokens[position] != "}":
            bits.extend(reference())
            if tokens[position] == ",":
                position += 1
        position += 1
        return bits

    while tokens[position] != ";":
        position += 1
    position += 1

    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = net_name(tokens[position])
                position += 1
                if bus:
                    widths[name] = bus
                if keyword != "wire":
                    if bus:
                        high, low = bus
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = keyword
                    else:
                        ports[name] = keyword
                if tokens[position] == ";":
                    position += 1
                    break
                expect(",")
            continue
        if keyword == "assign":
            position += 1
            left = reference()
            expect("=")
            right = expression()
            expect(";")
            for one, other in zip(left, right):
                aliases[one] = other
            continue

        master_name = net_name(keyword)
        name = net_name(tokens[position + 1])
        position += 2
        if master_name not in masters:
            raise InputError(f"{path}: instance {name} is of {master_name}, which no LEF holds")
        master = masters[master_name]
        expect("(")
        pins = {}
        while tokens[position] != ")":
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            bits = expression()
            expect(")")
            width = bus_width(master, pin)
            if width:
                if len(bits) != width:
                    raise InputError(f"{path}: {name}.{pin} has {len(bits)} bits, {master_name} has {width}")
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = bit
            elif pin in master["pins"]:
                if len(bits) > 1:
                    raise InputError(f"{path}: {name}.{pin} is one bit wide and has {len(bits)}")
                if bits:
                    pins[pin] = bits[0]
            else:
                raise InputError(f"{path}: {name} has pin {pin}, which {master_name} lacks")
            if tokens[position] == ",":
                position += 1
        expect(")")
        expect(";")
        instances[name] = {"master": master_name, "pins": pins}
    else:
        raise InputError(f"{path}: module {design} has no endmodule")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for instance in instances.values():
        instance["pins"] = {pin: resolve(net) for pin, net in instance["pins"].items()}
    return design, ports, instances, resolve


def connectivity(ports, instances, masters, resolve):
    drivers = {}
    loads = {}
    for name, direction in ports.items():
        net = resolve(name)
        if direction == "input":
            drivers[net] = ("port", name, None)
        else:
            loads.setdefault(net, []).append(("port", name, None))
    for name, instance in instances.items():
        master = masters[instance["master"]]
        for pin, net in instance["pins"].items():
            direction = master["pins"][pin]["direction"]
            if direction == "OUTPUT":
                drivers[net] = ("cell", name, pin)
            elif direction == "INPUT":
                loads.setdefault(net, []).append(("cell", name, pin))
    return drivers, loads


# Chains

def endpoint_kind(masters, instances, end):
    place, name, pin = end
    if place == "port":
        return "port", "other"
    master = masters[instances[name]["master"]]
    if master["register"]:
        return "register", {"D": "D", "SI": "SI"}.get(pin, "other")
    if master["gate"]:
        return "clock gate", "other"
    if master["block"]:
        return "block", "other"
    return "logic", "other"


def trace(instances, masters, drivers, loads, hold_cells):
    """Each endpoint behind a hold cell with its chain and source; each cell's endpoints."""
    def single_output(name):
        master = masters[instances[name]["master"]]
        return instances[name]["pins"].get(master["outputs"][0])

    def single_input(name):
        master = masters[instances[name]["master"]]
        return instances[name]["pins"].get(master["inputs"][0])

    def passes(name):
        return name in hold_cells or masters[instances[name]["master"]]["buffer"]

    for name in hold_cells:
        master = masters[instances[name]["master"]]
        if len(master["inputs"]) != 1 or len(master["outputs"]) != 1:
            raise InputError(f"hold cell {name} is a {instances[name]['master']}, not a cell of one input and one output")
        if single_input(name) is None:
            raise InputError(f"hold cell {name} has no input net")

    reach = {}

    def forward(name, visiting):
        if name in reach:
            return reach[name]
        if name in visiting:
            raise InputError(f"hold chain through {name} closes a loop")
        visiting.add(name)
        ends = set()
        net = single_output(name)
        for load in loads.get(net, []) if net else []:
            place, load_name, pin = load
            if place == "cell" and passes(load_name):
                ends |= forward(load_name, visiting)
            else:
                ends.add(load)
        visiting.discard(name)
        if not ends:
            raise InputError(f"hold chain through {name} ends in nothing (net {net or 'none'} has no load)")
        reach[name] = frozenset(ends)
        return reach[name]

    endpoints = {}
    for name in sorted(hold_cells, key=lambda cell: int(cell[4:])):
        for end in forward(name, set()):
            if end in endpoints:
                continue
            chain = []
            buffers = 0
            net = resolve_net(instances, end)
            while True:
                driver = drivers.get(net)
                if driver is None:
                    raise InputError(f"net {net} before {describe(end)} has no driver")
                place, driver_name, driver_pin = driver
                if place == "cell" and passes(driver_name):
                    if driver_name in hold_cells:
                        chain.append(driver_name)
                    else:
                        buffers += 1
                    net = single_input(driver_name)
                    continue
                break
            chain.reverse()
            if not chain:
                raise InputError(f"{describe(end)} was reached from a hold cell but none lies before it")
            endpoints[end] = {"chain": chain, "source": driver, "buffers": buffers,
                              "head": f"{chain[0]}/{masters[instances[chain[0]]['master']]['inputs'][0]}"}
    return endpoints, reach


def resolve_net(instances, end):
    place, name, pin = end
    if place == "port":
        return name
    return instances[name]["pins"][pin]


def describe(end):
    place, name, pin = end
    return name if place == "port" else f"{name}/{pin}"


# Groups

def bank_of(name):
    """A register's name without its bit, with generate indices as [*]."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def bank_of_end(end, kind, timed_end):
    place, name, pin = end
    if kind == "port":
        return "port " + re.sub(r"\[\d+\]$", "", name)
    if kind == "register":
        return bank_of(name)
    if kind == "logic" and timed_end:
        timed_name = timed_end.rsplit("/", 1)[0]
        return bank_of(timed_name) + " (through logic)"
    if kind == "block":
        return re.sub(r"\d+$", "*", bank_of(name)) + "/" + re.sub(r"\[\d+\]$", "", pin)
    return bank_of(name) + "/" + pin


def median(values):
    return statistics.median(values) if values else None


def figure(value):
    return "-" if value is None else f"{value:.1f}"


# Timing

def timer_names(end):
    place, name, pin = end
    if place == "port":
        return "port", name
    return "pin", f"{name}/{pin}"


def run_timer(args, endpoints):
    environment = dict(os.environ, LEVEL=args.level, SDC=args.sdc, REPORT=os.path.join(args.out, "paths.rpt"))
    if args.stage:
        environment.update(STAGE=args.stage, IN_DB=args.database, THREADS="4")
    else:
        environment.update(DATABASE=args.database, SPEF=args.spef)
    if endpoints:
        requests = os.path.join(args.out, "endpoints.txt")
        with open(requests, "w") as stream:
            for end, entry in sorted(endpoints.items(), key=lambda item: describe(item[0])):
                kind, name = timer_names(end)
                through = "logic" if entry["kind"] == "logic" else "end"
                stream.write(f"{kind}\t{name}\t{entry['head']}\t{through}\n")
        environment["ENDPOINTS"] = requests
    if args.partition_view:
        environment["PARTITION_VIEW"] = args.partition_view
    if args.through:
        environment["THROUGH"] = " ".join(args.through)
    log = os.path.join(args.out, "timer.log")
    command = shlex.split(args.timer) + ["scripts/hold_cells.tcl"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"the timer ran past {args.timeout} s, see {log}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or not re.search(r"^hold: done$", text, re.M):
        tail = "\n  ".join(text.splitlines()[-8:])
        raise InputError(f"the timer did not finish (exit {result.returncode}), see {log}:\n  {tail}")
    return parse_timer(text, log)


def parse_timer(text, log):
    timing = {}
    references = {}
    throughs = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("hold: "):
            continue
        fields = line[len("hold: "):].split("\t")
        try:
            if fields[0] == "end" and len(fields) == 13:
                name, status = fields[1], fields[2]
                if status == "none":
                    timing[name] = None
                    continue
                if status != "path":
                    raise ValueError(status)
                timing[name] = {
                    "slack": float(fields[3]), "capture": float(fields[4]), "launch": float(fields[5]),
                    "start": fields[6], "start_cell": fields[7], "end": fields[8], "cells": int(fields[9]),
                    "cell_delay": float(fields[10]), "reference": fields[11], "crpr": float(fields[12])}
            elif fields[0] == "reference" and len(fields) == 5:
                references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "through" and len(fields) == 10:
                throughs.append({"port": fields[1], "slack": float(fields[2]), "reference": fields[3],
                                 "launch": float(fields[4]), "capture": float(fields[5]), "cells": int(fields[6]),
                                 "cell_delay": float(fields[7]), "end": fields[8], "names": fields[9]})
            elif fields[0] in ("level", "done", "worst"):
                continue
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            raise InputError(f"{log} line {number} is not understood: {line}")
    return timing, references, throughs


def cause_of(entry, timed, masters):
    if timed is None:
        return "untimed"
    if entry["end"][0] == "port":
        return "output"
    if timed["start_cell"] == "port":
        return "port"
    start_master = masters.get(timed["start_cell"])
    if start_master and start_master["block"]:
        return "partition"
    if entry["pin_kind"] == "SI":
        return "chain"
    if timed["capture"] > timed["launch"]:
        return "later"
    return "early"


# Report

def through_lines(throughs, references):
    lines = []
    for clock, (pin, early, late) in sorted(references.items()):
        lines.append(f"reference pin of {clock}: {pin}, arrival {early:.1f} ps early, {late:.1f} ps late")
    for through in throughs:
        lines.append(f"path from {through['port']} to {through['end']}: hold slack {through['slack']:.1f} ps,"
                     f" reference pin {through['reference']} at {through['launch']:.1f} ps,"
                     f" capture clock {through['capture']:.1f} ps, {through['cells']} hold cells"
                     f" ({through['names'] or 'none'}) of {through['cell_delay']:.1f} ps,"
                     f" {through['slack'] - through['cell_delay']:.1f} ps without them")
        lines.append("THROUGH\t" + "\t".join([through["port"], f"{through['slack']:.1f}", through["reference"],
                                              f"{through['launch']:.1f}", f"{through['capture']:.1f}",
                                              str(through["cells"]), f"{through['cell_delay']:.1f}"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--level", required=True, help="strip_unit or conv_engine")
    parser.add_argument("--netlist", help="the level's routed netlist")
    parser.add_argument("--database", required=True, help="the level's routed database, or a stage's database")
    parser.add_argument("--spef", help="the level's extracted parasitics at the fast corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block that the level places")
    parser.add_argument("--partition-view", help="the partition's timing view at the fast corner, for the top")
    parser.add_argument("--through", action="append", default=[],
                        help="an input port whose hold path is reported in full")
    parser.add_argument("--stage", choices=("cts", "grt"),
                        help="time the paths through the named ports alone, on a stage's database as that stage"
                             " estimates its wires; the layout's settings come from the environment")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the timer")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        return stage_report(args) if args.stage else report(args)
    except InputError as error:
        print(f"hold cells: {error}")
        print("FAIL")
        return 2


def stage_report(args):
    if not args.through:
        raise InputError("a stage is timed for the paths through --through ports alone, and none is named")
    for path in (args.database, args.sdc):
        if not os.path.isfile(path):
            raise InputError(f"missing input: {path}")
    _, references, throughs = run_timer(args, {})
    if len(throughs) != len(args.through):
        raise InputError(f"the timer reported {len(throughs)} of {len(args.through)} paths")
    lines = [f"Hold paths of {args.level} at the fast corner, {args.database} with the {args.stage} stage's estimate"]
    lines += through_lines(throughs, references)
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"hold cells: full paths in {args.out}/paths.rpt")
    return 0


def report(args):
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(lef_dir, "fake*.lef"))) + args.lef
    if not args.netlist or not args.spef:
        raise InputError("a routed level needs --netlist and --spef")
    if args.level == "conv_engine" and not args.partition_view:
        raise InputError("the top needs the partition's timing view (--partition-view)")
    for path in lefs + [args.netlist, args.database, args.spef, args.sdc]:
        if not os.path.isfile(path):
            raise InputError(f"missing input: {path}")
    masters = read_lef(lefs)
    try:
        design, ports, instances, resolve = read_netlist(args.netlist, masters)
    except (IndexError, ValueError):
        raise InputError(f"{args.netlist} ends inside a statement or has a range that is not a number")
    if design != args.level:
        raise InputError(f"{args.netlist} holds {design}, not {args.level}")
    drivers, loads = connectivity(ports, instances, masters, resolve)
    hold_cells = {name for name in instances if HOLD_CELL.fullmatch(name)}
    endpoints, reach = trace(instances, masters, drivers, loads, hold_cells)
    for end, entry in endpoints.items():
        entry["end"] = end
        entry["kind"], entry["pin_kind"] = endpoint_kind(masters, instances, end)

    timing, references, throughs = run_timer(args, endpoints)

    # Endpoints
    rows = []
    for end, entry in sorted(endpoints.items(), key=lambda item: describe(item[0])):
        name = describe(end)
        if name not in timing:
            raise InputError(f"the timer gave nothing for {name}")
        timed = timing[name]
        entry["timed"] = timed
        entry["bank"] = bank_of_end(end, entry["kind"], timed and timed["end"])
        entry["cause"] = cause_of(entry, timed, masters)
        source_place, source_name, source_pin = entry["source"]
        if source_place == "port":
            entry["source_text"] = f"port {source_name}"
        else:
            source_master = masters[instances[source_name]["master"]]
            what = "register" if source_master["register"] else "block" if source_master["block"] else "logic"
            entry["source_text"] = f"{what} {source_name}/{source_pin}"
        if timed:
            entry["skew"] = timed["capture"] - timed["launch"]
            entry["bare_slack"] = timed["slack"] - timed["cell_delay"]
        else:
            entry["skew"] = entry["bare_slack"] = None
        rows.append(entry)

    with open(os.path.join(args.out, "endpoints.tsv"), "w") as stream:
        stream.write("endpoint\tkind\tbank\tcause\tsource\tchain_cells\tchain\tother_buffers\tslack_ps\tcapture_ps\tlaunch_ps"
                     "\tskew_ps\tcell_delay_ps\tslack_without_cells_ps\ttimed_start\ttimed_end\n")
        for entry in rows:
            timed = entry["timed"] or {}
            stream.write("\t".join([
                describe(entry["end"]), entry["pin_kind"], entry["bank"], entry["cause"], entry["source_text"],
                str(len(entry["chain"])), ",".join(entry["chain"]), str(entry["buffers"]), figure(timed.get("slack")),
                figure(timed.get("capture")), figure(timed.get("launch")), figure(entry["skew"]),
                figure(timed.get("cell_delay")), figure(entry["bare_slack"]), timed.get("start", "-"),
                timed.get("end", "-")]) + "\n")

    # Groups
    # A cell that feeds several groups counts in the one that holds most of its endpoints.
    group_of_end = {entry["end"]: (entry["bank"], entry["pin_kind"]) for entry in rows}
    groups = {}
    for entry in rows:
        group = groups.setdefault(group_of_end[entry["end"]], {"cells": 0, "ends": [], "causes": {}})
        group["ends"].append(entry)
        group["causes"][entry["cause"]] = group["causes"].get(entry["cause"], 0) + 1
    shared = 0
    idle = 0
    bare = {entry["end"]: entry["bare_slack"] for entry in rows}
    for cell in hold_cells:
        counts = {}
        for end in reach[cell]:
            counts[group_of_end[end]] = counts.get(group_of_end[end], 0) + 1
        groups[min(counts, key=lambda key: (-counts[key], key))]["cells"] += 1
        shared += len(counts) > 1
        idle += all(bare[end] is not None and bare[end] >= 0 for end in reach[cell])

    table = []
    for (bank, kind), group in groups.items():
        cause = max(group["causes"], key=lambda name: (group["causes"][name], name))
        skews = [entry["skew"] for entry in group["ends"] if entry["skew"] is not None]
        covers = [-entry["bare_slack"] for entry in group["ends"] if entry["bare_slack"] is not None]
        table.append({"bank": bank, "kind": kind, "cause": cause, "cells": group["cells"],
                      "endpoints": len(group["ends"]), "of_cause": group["causes"][cause],
                      "failing": sum(cover > 0 for cover in covers),
                      "skew_median": median(skews), "skew_max": max(skews, default=None),
                      "cover_median": median(covers), "cover_max": max(covers, default=None)})
    table.sort(key=lambda row: (-row["cells"], row["bank"], row["kind"]))

    columns = ["level", "bank", "kind", "cause", "hold_cells", "endpoints", "endpoints_of_cause",
               "endpoints_failing_without_cells", "skew_median_ps", "skew_max_ps", "cover_median_ps", "cover_max_ps"]
    machine = []
    with open(os.path.join(args.out, "groups.tsv"), "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in table:
            values = [args.level, row["bank"], row["kind"], CAUSES[row["cause"]], str(row["cells"]),
                      str(row["endpoints"]), str(row["of_cause"]), str(row["failing"]),
                      figure(row["skew_median"]), figure(row["skew_max"]),
                      figure(row["cover_median"]), figure(row["cover_max"])]
            stream.write("\t".join(values) + "\n")
            machine.append("GROUP\t" + "\t".join(values[:3] + [row["cause"]] + values[4:]))

    # Units and causes
    units = {}
    by_cause = {}
    for row in table:
        unit = re.split(r"[./]", row["bank"].replace(" (through logic)", ""))[0]
        for key, totals in (((unit, row["kind"]), units), (row["cause"], by_cause)):
            total = totals.setdefault(key, {"groups": 0, "cells": 0, "endpoints": 0, "failing": 0})
            total["groups"] += 1
            total["cells"] += row["cells"]
            total["endpoints"] += row["endpoints"]
            total["failing"] += row["failing"]
    for (unit, kind), total in units.items():
        machine.append(f"UNIT\t{args.level}\t{unit}\t{kind}\t{total['cells']}\t{total['endpoints']}\t{total['failing']}")
    for cause, total in by_cause.items():
        machine.append(f"CAUSE\t{args.level}\t{cause}\t{total['cells']}\t{total['endpoints']}\t{total['failing']}")

    masters_used = {}
    for cell in hold_cells:
        master = instances[cell]["master"]
        masters_used[master] = masters_used.get(master, 0) + 1

    summary = [f"Hold-repair cells of {args.level} in {args.netlist}, timed at the fast corner on"
               f" {args.database} with {args.spef} and {args.sdc}.",
               "Skew is the capture clock's arrival less the launch clock's (for a path from an input port, the"
               " reference pin's), both as the hold check takes them (late and early). Cover is the hold slack"
               " without the hold cells, negated; failing counts the endpoints where it is above 0.",
               "",
               f"hold cells {len(hold_cells)}: " + ", ".join(f"{count} {master}"
                                                            for master, count in sorted(masters_used.items())),
               f"endpoints {len(rows)}, groups {len(table)}, cells that feed more than one group {shared}",
               f"cells before endpoints that all meet hold without any hold cell {idle}"]
    summary += through_lines(throughs, references)
    width = max(len(CAUSES[cause]) for cause in by_cause)
    summary += ["", f"{'cause':<{width}} {'groups':>6} {'cells':>6} {'ends':>6} {'failing':>7}"]
    for cause, total in sorted(by_cause.items(), key=lambda item: -item[1]["cells"]):
        summary.append(f"{CAUSES[cause]:<{width}} {total['groups']:>6} {total['cells']:>6}"
                       f" {total['endpoints']:>6} {total['failing']:>7}")
    summary += ["", f"{'unit':<30} {'pin':<5} {'cells':>6} {'ends':>6} {'failing':>7}"]
    for (unit, kind), total in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        summary.append(f"{unit:<30} {kind:<5} {total['cells']:>6} {total['endpoints']:>6} {total['failing']:>7}")
    header = (f"{'group (bank)':<58} {'pin':<5} {'cause':<10} {'cells':>5} {'ends':>5} {'fail':>5}"
              f" {'skew med':>8} {'max':>6} {'cover med':>9} {'max':>6}")
    summary += ["", header, "-" * len(header)]
    for row in table:
        mixed = "" if row["of_cause"] == row["endpoints"] else "*"
        summary.append(f"{row['bank']:<58.58} {row['kind']:<5} {row['cause'] + mixed:<10} {row['cells']:>5}"
                       f" {row['endpoints']:>5} {row['failing']:>5} {figure(row['skew_median']):>8}"
                       f" {figure(row['skew_max']):>6} {figure(row['cover_median']):>9} {figure(row['cover_max']):>6}")
    summary += ["", "Causes:"]
    summary += [f"  {key:<10} {text}" for key, text in CAUSES.items()]
    summary.append("A * marks a group whose endpoints do not all have the cause shown (endpoints.tsv has each).")

    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(summary) + "\n")
    with open(os.path.join(args.out, "groups.lines"), "w") as stream:
        stream.write("\n".join(machine) + "\n")
    print("\n".join(summary))
    print("\n".join(machine))
    print(f"FIGURE {args.level}_hold_cells {len(hold_cells)}")
    print(f"FIGURE {args.level}_hold_cells_without_failing_endpoint {idle}")
    print(f"hold cells: {args.out}/summary.txt, groups.tsv, endpoints.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
