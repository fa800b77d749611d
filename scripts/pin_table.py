#!/usr/bin/env python3
"""Writes the pin order of a level's abstract as reStructuredText tables."""

import argparse
import re
import sys
import textwrap
from collections import Counter

EDGE_NAMES = {"W": "West", "E": "East", "N": "North", "S": "South"}
EDGE_ORDER = {"W": "north to south", "E": "north to south", "N": "west to east", "S": "west to east"}
TOLERANCE = 0.0015


def read_abstract(path):
    """Returns the macro's name, width, height and pins: name -> (direction, use, [(layer, rect)])."""
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    if not macro or not size:
        sys.exit(f"pin_table: {path} has no MACRO with a SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[-4:])))
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL", shapes)
    declared = len(re.findall(r"^\s*PIN \S+\s*$", text, re.M))
    if declared != len(pins):
        sys.exit(f"pin_table: {path} declares {declared} pins, of which {len(pins)} were read")
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def place(rect, width, height):
    """Edge of a pin shape and its centre along that edge."""
    x_low, y_low, x_high, y_high = rect
    if x_low <= TOLERANCE:
        return "W", (y_low + y_high) / 2
    if x_high >= width - TOLERANCE:
        return "E", (y_low + y_high) / 2
    if y_low <= TOLERANCE:
        return "S", (x_low + x_high) / 2
    if y_high >= height - TOLERANCE:
        return "N", (x_low + x_high) / 2
    return None, None


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def joins(group, pin):
    """Whether a pin continues a row: the same bus, the next bit and the layer pattern kept."""
    base, index = split_bus(pin["name"])
    first_base, first_index = split_bus(group[0]["name"])
    if index is None or first_index is None or base != first_base or pin["direction"] != group[0]["direction"]:
        return False
    if len(group) == 1:
        return abs(index - first_index) == 1
    step = split_bus(group[1]["name"])[1] - first_index
    if index - split_bus(group[-1]["name"])[1] != step:
        return False
    return pin["layer"] == group[-2]["layer"]


def rows_of(pins):
    groups = []
    for pin in pins:
        if groups and joins(groups[-1], pin):
            groups[-1].append(pin)
        else:
            groups.append([pin])
    return groups


def describe(group):
    first, last = group[0], group[-1]
    base, first_index = split_bus(first["name"])
    if len(group) > 1:
        label = f"{base}[{first_index}:{split_bus(last['name'])[1]}]"
    else:
        label = first["name"]
    layers = [group[0]["layer"]] + ([group[1]["layer"]] if len(group) > 1 and group[1]["layer"] != group[0]["layer"] else [])
    pitch = abs(last["position"] - first["position"]) / (len(group) - 1) if len(group) > 1 else None
    return {
        "label": label,
        "direction": first["direction"],
        "count": len(group),
        "layers": layers,
        "first": first["position"],
        "last": last["position"],
        "pitch": pitch,
    }


def expand(row):
    """The pins that a row stands for, with the layer each must have."""
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", row["label"])
    if not match:
        return [(row["label"], row["layers"][0])]
    base, start, end = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if end >= start else -1
    names = [f"{base}[{index}]" for index in range(start, end + step, step)]
    return [(name, row["layers"][number % len(row["layers"])]) for number, name in enumerate(names)]


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the level")
    parser.add_argument("output", help="reStructuredText file to write")
    args = parser.parse_args()

    macro, width, height, pins = read_abstract(args.lef)
    signals = []
    supplies = {}
    faults = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, shapes)
            continue
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, rect = shapes[0]
        edge, position = place(rect, width, height)
        if edge is None:
            faults.append(f"{name} does not touch the die's edge")
            continue
        signals.append({"name": name, "direction": direction, "layer": layer, "edge": edge, "position": position})

    # Rows by edge, in order along it
    sections = []
    covered = Counter()
    spread = 0.0
    for edge in ("W", "N", "E", "S"):
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        if not on_edge:
            continue
        descending = edge in ("W", "E")
        on_edge.sort(key=lambda pin: -pin["position"] if descending else pin["position"])
        rows = [describe(group) for group in rows_of(on_edge)]
        placed = {pin["name"]: pin for pin in on_edge}
        for row in rows:
            low, high = sorted((row["first"], row["last"]))
            for number, (name, layer) in enumerate(expand(row)):
                covered[name] += 1
                pin = placed.get(name)
                if pin is None or pin["layer"] != layer or not low - TOLERANCE <= pin["position"] <= high + TOLERANCE:
                    faults.append(f"row {row['label']} does not describe {name}")
                    continue
                if row["pitch"]:
                    even = row["first"] + number * row["pitch"] * (-1 if descending else 1)
                    spread = max(spread, abs(pin["position"] - even))
        sections.append((edge, len(on_edge), rows))

    # Every pin of the abstract in exactly one row
    for pin in signals:
        if covered[pin["name"]] != 1:
            faults.append(f"{pin['name']} is in {covered[pin['name']]} rows")
    extra = set(covered) - {pin["name"] for pin in signals}
    faults += [f"a row names {name}, which the abstract lacks" for name in sorted(extra)]
    if not supplies:
        faults.append("no supply pins")
    if faults:
        for fault in faults[:20]:
            print(f"pin_table: {fault}")
        sys.exit(f"pin_table: FAIL, {len(faults)} faults in {args.lef}")

    text = [f".. Generated by scripts/pin_table.py from {args.lef}; do not edit.", ""]
    if len(sections) == 1:
        edges = f"all on the {EDGE_NAMES[sections[0][0]].lower()} edge"
    else:
        edges = " and ".join(f"{count} on the {EDGE_NAMES[edge].lower()} edge" for edge, count, _ in sections)
    summary = (f"``{macro}`` is {width:.3f} x {height:.3f} um and has {len(signals)} signal pins, {edges}. "
               f"Where a row gives two layers, its pins alternate between them in that order, and every pin "
               f"of a row lies within {spread:.3f} um of an even spread from its first position to its last.")
    text += textwrap.wrap(summary, width=76, break_on_hyphens=False) + [""]
    for edge, count, rows in sections:
        text += [f".. table:: {EDGE_NAMES[edge]} edge of ``{macro}``, {EDGE_ORDER[edge]}", ""]
        lines = []
        for row in rows:
            lines.append([
                f"``{row['label']}``",
                row["direction"],
                row["count"],
                ", ".join(row["layers"]),
                f"{row['first']:.3f}",
                f"{row['last']:.3f}" if row["count"] > 1 else "",
                f"{row['pitch']:.3f}" if row["pitch"] else "",
            ])
        header = ["Pins", "Dir", "Count", "Layers", "First (um)", "Last (um)", "Pitch (um)"]
        text += ["   " + line for line in table(header, lines)] + [""]

    text += [f".. table:: Supply pins of ``{macro}``", ""]
    lines = []
    for name, (use, shapes) in sorted(supplies.items()):
        by_layer = {}
        for layer, rect in shapes:
            by_layer.setdefault(layer, []).append(rect)
        for layer, rects in sorted(by_layer.items()):
            horizontal = [rect[2] - rect[0] > rect[3] - rect[1] for rect in rects]
            if len(set(horizontal)) != 1:
                sys.exit(f"pin_table: FAIL, {name} on {layer} has straps both ways")
            across = 1 if horizontal[0] else 0
            centres = sorted((rect[across] + rect[across + 2]) / 2 for rect in rects)
            widths = sorted({round(rect[across + 2] - rect[across], 3) for rect in rects})
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            spans = sorted({(round(rect[1 - across], 3), round(rect[3 - across], 3)) for rect in rects})
            lines.append([
                f"``{name}``",
                use.lower(),
                layer,
                len(rects),
                "east-west" if horizontal[0] else "north-south",
                ", ".join(f"{value:.3f}" for value in widths),
                ", ".join(f"{value:.3f}" for value in pitches),
                f"{centres[0]:.3f} to {centres[-1]:.3f}",
                "; ".join(f"{low:.3f} to {high:.3f}" for low, high in spans),
            ])
    header = ["Pin", "Use", "Layer", "Straps", "Run", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"]
    text += ["   " + line for line in table(header, lines)] + [""]

    with open(args.output, "w") as stream:
        stream.write("\n".join(text))
    rows = sum(len(rows) for _, _, rows in sections)
    print(f"pin_table: {args.output}: {len(signals)} signal pins in {rows} rows, {len(supplies)} supply pins; "
          f"every pin within {spread:.3f} um of its row's even spread")


if __name__ == "__main__":
    main()
