#!/usr/bin/env python3
"""Cells and standard-cell area of one level's layout by kind, from its DEF and the kit's LEF."""

import argparse
import json
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
KINDS = ("logic", "registers", "clock tree", "hold repair", "other buffers", "spares", "tie cells")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")


def read_lef(path, masters):
    text = read_text(path)
    found = 0
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if size is None or kind is None:
            raise Failure(f"{path}: macro {name} has no SIZE or CLASS")
        outputs = set()
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                outputs.add(pin)
        masters[name] = {"area": float(size.group(1)) * float(size.group(2)),
                         "class": " ".join(kind.group(1).split()), "outputs": outputs}
        found += 1
    if found == 0:
        raise Failure(f"{path} holds no macro")


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    if match is None:
        raise Failure(f"{path} has no complete {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = read_text(path)
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise Failure(f"{path} has no END DESIGN, so it is cut short")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    declared, body = section(text, "COMPONENTS", path)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)
    if len(components) != declared:
        raise Failure(f"{path} declares {declared} components but {len(components)} were read")

    # Pins on clock nets. The connections come before the routing, whose
    # points would otherwise read as connections.
    declared, body = section(text, "NETS", path)
    nets = re.split(r"^\s*-\s", body, flags=re.M)[1:]
    if len(nets) != declared:
        raise Failure(f"{path} declares {declared} nets but {len(nets)} were read")
    clock_pins = set()
    for net in nets:
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", net, maxsplit=1)[0]
        if re.search(r"\+\s*USE\s+CLOCK\b", head):
            clock_pins.update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return (design.group(1) if design else "?"), components, clock_pins


def kind_of(name, master, cell, clock_pins):
    if cell["class"] == "CORE WELLTAP":
        return "tap cells"
    if cell["class"] == "CORE SPACER":
        return "fill cells"
    if cell["class"].startswith("BLOCK"):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if cell["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie cells"
    if re.fullmatch(r"hold\d+", name) or master.startswith("HB"):
        return "hold repair"
    if master.startswith("ICG") or any((name, pin) in clock_pins for pin in cell["outputs"]):
        return "clock tree"
    if SEQUENTIAL.match(master):
        return "registers"
    if BUFFER.match(master):
        return "other buffers"
    return "logic"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    kit = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    kit += [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_32x46", "fakeram_256x128")]

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a partition's abstract")
    parser.add_argument("--report", help="sign-off's report.json, whose placed cells and cell area must agree")
    args = parser.parse_args()

    try:
        masters = {}
        for path in kit + args.lef:
            read_lef(path, masters)
        design, components, clock_pins = read_def(args.layout)
        report = None
        if args.report:
            try:
                report = json.loads(read_text(args.report))["figures"]
            except (ValueError, KeyError) as error:
                raise Failure(f"{args.report} gives no figures: {error}")
    except Failure as error:
        print(f"cell_breakdown: {error}")
        print("FAIL")
        return 2

    counts = {}
    areas = {}
    missing = set()
    for name, master in components:
        if master not in masters:
            missing.add(master)
            continue
        kind = kind_of(name, master, masters[master], clock_pins)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + masters[master]["area"]
    if missing:
        print(f"cell_breakdown: no LEF gives the size of {', '.join(sorted(missing))}")
        print("FAIL")
        return 2

    # Tap, fill and decap cells and the blocks stay out of the placed total,
    # as in sign-off's placed cells and cell area.
    cells = sum(counts.get(kind, 0) for kind in KINDS)
    area = sum(areas.get(kind, 0.0) for kind in KINDS)
    print(f"cell_breakdown: {design} from {args.layout}")
    print(f"{'kind':16} {'cells':>8} {'area um2':>10} {'area %':>7}")
    for kind in KINDS:
        share = 100.0 * areas.get(kind, 0.0) / area if area else 0.0
        print(f"{kind:16} {counts.get(kind, 0):8d} {areas.get(kind, 0.0):10.3f} {share:7.2f}")
    print(f"{'placed total':16} {cells:8d} {area:10.3f} {100.0:7.2f}")
    for kind in ("tap cells", "fill cells", "macros"):
        print(f"{kind:16} {counts.get(kind, 0):8d} {areas.get(kind, 0.0):10.3f}")
    print(f"FIGURE placed_cells {cells}")
    print(f"FIGURE cell_area_um2 {area:.5f}")

    if report is not None:
        expected_cells = report.get("placed_cells")
        expected_area = report.get("cell_area_um2")
        if expected_cells is None or expected_area is None:
            print(f"FAIL: {args.report} gives no placed_cells or cell_area_um2")
            return 2
        if cells != expected_cells or abs(area - expected_area) > 0.0005:
            print(f"FAIL: {cells} cells and {area:.5f} um2 against sign-off's {expected_cells} and {expected_area:.5f}")
            return 1
        print(f"PASS: {cells} cells and {area:.5f} um2, as in sign-off's report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
