"""Frozen parts of a changed layout against the signed-off DEF, and the share of changed cells.

python3 scripts/eco_frozen_check.py SIGNED_OFF.def CHANGED.def [--limit PERCENT]
"""

import argparse
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def sections(path):
    """Statements of the DEF by section, the header lines under HEADER."""
    result = {"HEADER": []}
    current = "HEADER"
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if current == "HEADER" and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[-1] == ";":
                current = words[0]
                result[current] = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = "HEADER"
                continue
            if current == "HEADER":
                result["HEADER"].append(line.strip())
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                result[current].append(" ".join(statement))
                statement = []
    return result


def components(statements):
    result = {}
    for text in statements:
        words = text.split()
        match = PLACEMENT.search(text)
        place = match.groups() if match else None
        result[words[1]] = (words[2], place)
    return result


def connections(statements):
    """Pins of each net, and the net of each cell pin."""
    nets = {}
    for text in statements:
        name = text.split()[1]
        head = re.split(r"\s\+\s", text, maxsplit=1)[0]
        nets[name] = frozenset(CONNECTION.findall(head[len("- ") + len(name):]))
    return nets


def is_fill(master):
    return master.startswith("FILLER")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signed_off")
    parser.add_argument("changed")
    parser.add_argument("--limit", type=float, default=3.0)
    options = parser.parse_args()

    before = sections(options.signed_off)
    after = sections(options.changed)
    faults = []

    # Outline, rows and pins
    for keyword in ("DIEAREA", "ROW"):
        old = [line for line in before["HEADER"] if line.startswith(keyword)]
        new = [line for line in after["HEADER"] if line.startswith(keyword)]
        if old != new:
            faults.append(f"{keyword} differs")
    if before["PINS"] != after["PINS"]:
        old = set(before["PINS"])
        new = set(after["PINS"])
        faults.append(f"pins differ: {len(old - new)} changed or gone, {len(new - old)} changed or new")
    if [text.split()[1] for text in before["PINS"]] != [text.split()[1] for text in after["PINS"]]:
        faults.append("pin order differs")
    if before["SPECIALNETS"] != after["SPECIALNETS"]:
        faults.append("supply wiring differs")

    # Cells
    old_cells = components(before["COMPONENTS"])
    new_cells = components(after["COMPONENTS"])
    counted = {name for name, (master, _) in old_cells.items()
               if not is_fill(master) and not master.startswith("TAPCELL")}
    added = sorted(name for name, (master, _) in new_cells.items()
                   if name not in old_cells and not is_fill(master))
    removed = sorted(name for name, (master, _) in old_cells.items()
                     if name not in new_cells and not is_fill(master))
    resized = sorted(name for name, (master, _) in old_cells.items()
                     if name in new_cells and new_cells[name][0] != master and not is_fill(master))
    moved = sorted(name for name, (master, place) in old_cells.items()
                   if name in new_cells and new_cells[name][1] != place and not is_fill(master))
    fill_removed = sum(1 for name, (master, _) in old_cells.items() if is_fill(master) and name not in new_cells)
    fill_moved = sum(1 for name, (master, place) in old_cells.items()
                     if is_fill(master) and name in new_cells and new_cells[name][1] != place)
    fill_added = sum(1 for name, (master, _) in new_cells.items() if is_fill(master) and name not in old_cells)

    # Cells that kept their place but had a pin moved to another net, such
    # as the spares taken into use and the changed registers
    old_nets = connections(before["NETS"])
    new_nets = connections(after["NETS"])

    def pins_of(nets):
        result = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                result.setdefault(instance, set()).add((pin, net))
        return result

    old_pins = pins_of(old_nets)
    new_pins = pins_of(new_nets)
    rewired = sorted(name for name in counted
                     if name in old_pins and name in new_pins and name not in resized
                     and old_pins[name] != new_pins[name])

    # Clock nets and their pins
    def clock_nets(section):
        result = {}
        for text in section:
            if re.search(r"\+\s*USE\s+CLOCK", text):
                result[text.split()[1]] = connections([text])[text.split()[1]]
        return result

    if clock_nets(before["NETS"]) != clock_nets(after["NETS"]):
        faults.append("clock nets differ")

    if moved:
        faults.append(f"{len(moved)} cells moved, such as {', '.join(moved[:5])}")
    for name in removed:
        print(f"eco check: removed {name} {old_cells[name][0]}")
    for name in resized:
        print(f"eco check: resized {name} {old_cells[name][0]} -> {new_cells[name][0]}")
    for name in rewired:
        print(f"eco check: rewired {name}")

    changed = len(added) + len(removed) + len(resized) + len(rewired)
    percent = 100.0 * changed / len(counted)
    print(f"FIGURE eco_signed_off_instances {len(counted)}")
    print(f"FIGURE eco_cells_added {len(added)}")
    print(f"FIGURE eco_cells_removed {len(removed)}")
    print(f"FIGURE eco_cells_resized {len(resized)}")
    print(f"FIGURE eco_cells_rewired {len(rewired)}")
    print(f"FIGURE eco_cells_moved {len(moved)}")
    print(f"FIGURE eco_fillers_removed {fill_removed}")
    print(f"FIGURE eco_fillers_moved {fill_moved}")
    print(f"FIGURE eco_fillers_added {fill_added}")
    print(f"FIGURE eco_changed_instances {changed}")
    print(f"FIGURE eco_changed_percent {percent:.3f}")
    if percent > options.limit:
        faults.append(f"{percent:.2f}% of the instances changed, over {options.limit}%")

    for fault in faults:
        print(f"eco check: {fault}")
    if faults:
        sys.exit(f"eco check: {len(faults)} faults")
    print("eco check: outline, rows, pins, pin order, supply wiring, clock nets and placement unchanged")


if __name__ == "__main__":
    main()
