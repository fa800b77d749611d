#!/usr/bin/env python3
"""Holds a level's abstract LEF to a reference abstract: outline, pins, pin shapes and pin order."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("north", "east", "south", "west")
DETAILS = 5

# Pin statements that carry no geometry and are not compared
IGNORED = re.compile(r"^(ANTENNA\w*|TAPERRULE|MUSTJOIN|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|PROPERTY)$")


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                self.items.append((token, number))
        self.index = 0

    def fail(self, message):
        line = self.items[max(self.index - 1, 0)][1] if self.items else 0
        raise ParseError(f"{self.path}, line {line}: {message}")

    def peek(self):
        if self.index >= len(self.items):
            return None
        return self.items[self.index][0]

    def take(self):
        if self.index >= len(self.items):
            self.fail("file ends inside a statement")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def number(self, word):
        try:
            return Decimal(word).normalize()
        except InvalidOperation:
            self.fail(f"not a number: {word}")


def read_rect(tokens, words):
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) != 4:
        tokens.fail(f"RECT takes four numbers, found: RECT {' '.join(words)}")
    x1, y1, x2, y2 = (tokens.number(word) for word in words)
    return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_polygon(tokens, words):
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) < 6 or len(words) % 2:
        tokens.fail(f"POLYGON takes three or more points, found: POLYGON {' '.join(words)}")
    values = [tokens.number(word) for word in words]
    return ("POLYGON",) + tuple(values)


def read_via(tokens, words):
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) != 3:
        tokens.fail(f"VIA takes a point and a name, found: VIA {' '.join(words)}")
    return ("VIA", tokens.number(words[0]), tokens.number(words[1]), words[2])


def read_port(tokens):
    shapes = []
    layer = None
    while True:
        token = tokens.take()
        if token == "END":
            return tuple(sorted(shapes, key=str))
        words = tokens.statement()
        if token == "LAYER":
            if not words:
                tokens.fail("LAYER without a name")
            layer = words[0]
        elif token in ("CLASS", "WIDTH"):
            continue
        elif token == "VIA":
            shapes.append(("-",) + read_via(tokens, words))
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{token} before any LAYER")
            read = read_rect if token == "RECT" else read_polygon
            shapes.append((layer,) + read(tokens, words))
        else:
            tokens.fail(f"unknown statement in PORT: {token}")


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": "SIGNAL", "ports": []}
    while True:
        token = tokens.take()
        if token == "END":
            end = tokens.take()
            if end != name:
                tokens.fail(f"PIN {name} ends with END {end}")
            break
        if token == "PORT":
            pin["ports"].append(read_port(tokens))
            continue
        words = tokens.statement()
        if token in ("DIRECTION", "USE", "SHAPE"):
            if len(words) != 1:
                tokens.fail(f"{token} takes one word, found: {' '.join(words)}")
            pin[token] = words[0]
        elif not IGNORED.match(token):
            tokens.fail(f"unknown statement in PIN {name}: {token}")
    if pin["DIRECTION"] is None:
        tokens.fail(f"PIN {name} has no DIRECTION")
    if not pin["ports"]:
        tokens.fail(f"PIN {name} has no PORT")
    pin["ports"] = sorted(pin["ports"], key=str)
    return pin


def skip_block(tokens):
    while tokens.take() != "END":
        pass


def read_macro(tokens, name):
    macro = {"name": name, "SIZE": None, "ORIGIN": None, "pins": {}}
    while True:
        token = tokens.take()
        if token == "END":
            end = tokens.take()
            if end != name:
                tokens.fail(f"MACRO {name} ends with END {end}")
            return macro
        if token == "PIN":
            pin_name = tokens.take()
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif token in ("OBS", "DENSITY"):
            skip_block(tokens)
        elif token == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"SIZE is not 'SIZE w BY h': {' '.join(words)}")
            macro["SIZE"] = (tokens.number(words[0]), tokens.number(words[2]))
        elif token == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail(f"ORIGIN is not 'ORIGIN x y': {' '.join(words)}")
            macro["ORIGIN"] = (tokens.number(words[0]), tokens.number(words[1]))
        else:
            tokens.statement()


def read_lef(path, macro_name):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    tokens = Tokens(path, text)
    macros = {}
    while tokens.peek() is not None:
        token = tokens.take()
        if token == "MACRO":
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(tokens)
            tokens.take()
        elif token == "END":
            tokens.take()
        else:
            tokens.statement()

    if macro_name is None:
        if len(macros) != 1:
            raise ParseError(f"{path}: {len(macros)} macros, name one with --macro")
        macro_name = next(iter(macros))
    if macro_name not in macros:
        raise ParseError(f"{path}: no MACRO {macro_name}")
    macro = macros[macro_name]
    if macro["SIZE"] is None:
        raise ParseError(f"{path}: MACRO {macro_name} has no SIZE")
    # LEF takes a missing ORIGIN as 0 0
    macro["origin_stated"] = macro["ORIGIN"] is not None
    if macro["ORIGIN"] is None:
        macro["ORIGIN"] = (Decimal(0), Decimal(0))
    return macro


def boundary(macro):
    width, height = macro["SIZE"]
    x, y = macro["ORIGIN"]
    return -x, -y, width - x, height - y


def edge_positions(macro):
    """Edge sequences of pin names, each ordered west to east or south to north."""
    # Only rectangles place a pin on an edge, and a pin that touches two edges
    # is in both sequences
    left, bottom, right, top = boundary(macro)
    places = {edge: [] for edge in EDGES}
    inside = []
    for name, pin in macro["pins"].items():
        spans = {edge: [] for edge in EDGES}
        for port in pin["ports"]:
            for shape in port:
                if shape[1] != "RECT":
                    continue
                x1, y1, x2, y2 = shape[2:]
                if y2 == top:
                    spans["north"] += [x1, x2]
                if x2 == right:
                    spans["east"] += [y1, y2]
                if y1 == bottom:
                    spans["south"] += [x1, x2]
                if x1 == left:
                    spans["west"] += [y1, y2]
        touched = [edge for edge in EDGES if spans[edge]]
        if not touched:
            inside.append(name)
        for edge in touched:
            places[edge].append(((min(spans[edge]) + max(spans[edge])) / 2, name))
    sequences = {edge: [name for _, name in sorted(places[edge])] for edge in EDGES}
    return sequences, sorted(inside)


def report(kind, ok, text, details=()):
    print(f"{kind}: {'ok' if ok else 'MISS'}, {text}")
    for line in list(details)[:DETAILS]:
        print(f"  {line}")
    if len(details) > DETAILS:
        print(f"  and {len(details) - DETAILS} more")
    return ok


def number(value):
    return format(value, "f")


def shape_text(shape):
    return " ".join(number(word) if isinstance(word, Decimal) else word for word in shape)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract LEF that the candidate must match")
    parser.add_argument("candidate", help="abstract LEF under check")
    parser.add_argument("--macro", help="macro to compare, when a file holds more than one")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.candidate, args.macro or reference["name"])
    except ParseError as error:
        print(f"abstract: {error}")
        print("FAIL")
        return 2

    print(f"abstract: {args.candidate} against {args.reference}, macro {reference['name']}")
    results = []

    # Outline
    outlines = []
    for macro in (reference, candidate):
        width, height = macro["SIZE"]
        x, y = macro["ORIGIN"]
        stated = "" if macro["origin_stated"] else " (not stated)"
        outlines.append(f"SIZE {number(width)} BY {number(height)}, ORIGIN {number(x)} {number(y)}{stated}")
    same = reference["SIZE"] == candidate["SIZE"] and reference["ORIGIN"] == candidate["ORIGIN"]
    details = [] if same else [f"reference {outlines[0]}", f"candidate {outlines[1]}"]
    results.append(report("outline", same, outlines[1] if same else "SIZE or ORIGIN differs", details))

    # Pins and their kinds
    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    missing = sorted(set(reference_pins) - set(candidate_pins))
    extra = sorted(set(candidate_pins) - set(reference_pins))
    common = sorted(set(reference_pins) & set(candidate_pins))
    kinds = []
    for name in common:
        was = (reference_pins[name]["DIRECTION"], reference_pins[name]["USE"])
        now = (candidate_pins[name]["DIRECTION"], candidate_pins[name]["USE"])
        if was != now:
            kinds.append(f"{name}: {' '.join(was)} became {' '.join(now)}")
    details = [f"missing {name}" for name in missing] + [f"extra {name}" for name in extra] + kinds
    results.append(report("pins", not details,
                          f"{len(reference_pins)} reference, {len(candidate_pins)} candidate, "
                          f"{len(missing)} missing, {len(extra)} extra, "
                          f"{len(kinds)} with another DIRECTION or USE", details))

    # Pin shapes
    moved = [name for name in common if reference_pins[name]["ports"] != candidate_pins[name]["ports"]]
    details = []
    for name in moved:
        was = [shape for port in reference_pins[name]["ports"] for shape in port]
        now = [shape for port in candidate_pins[name]["ports"] for shape in port]
        gone = [shape_text(shape) for shape in was if shape not in now]
        new = [shape_text(shape) for shape in now if shape not in was]
        if gone or new:
            details.append(f"{name}: {'; '.join(gone) or 'nothing'} became {'; '.join(new) or 'nothing'}")
        else:
            details.append(f"{name}: the same shapes in other ports")
    results.append(report("pin shapes", not moved,
                          f"{len(moved)} of {len(common)} common pins differ", details))

    # Pin order along each edge
    reference_edges, reference_inside = edge_positions(reference)
    candidate_edges, candidate_inside = edge_positions(candidate)
    counts = []
    details = []
    out_of_place = 0
    for edge in EDGES:
        was = {name: index for index, name in enumerate(reference_edges[edge])}
        now = {name: index for index, name in enumerate(candidate_edges[edge])}
        names = sorted(set(was) | set(now), key=lambda name: (was.get(name, len(was)), name))
        shifted = [name for name in names if was.get(name) != now.get(name)]
        out_of_place += len(shifted)
        counts.append(f"{edge} {len(now)}")
        for name in shifted:
            details.append(f"{edge}: {name} at {was.get(name, 'none')} became {now.get(name, 'none')}")
    if reference_inside != candidate_inside:
        inside = sorted(set(reference_inside) ^ set(candidate_inside))
        out_of_place += len(inside)
        details += [f"{name} is on no edge in one file only" for name in inside]
    counts.append(f"on no edge {len(candidate_inside)}")
    results.append(report("pin order", not details,
                          f"{out_of_place} pins out of place ({', '.join(counts)})", details))

    print(f"FIGURE abstract_pins_moved {len(moved)}")
    if not all(results):
        print(f"FAIL: {args.candidate} differs from {args.reference}")
        return 1
    print(f"PASS: {args.candidate} keeps the outline, pins and pin order of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
