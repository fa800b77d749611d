"""Fan-in cones of the changed registers, cut out of the new netlist for a layout ECO.

python3 scripts/eco_cone.py --routed FINAL.v --changed NEW.v --registers LIST
    --expect NAME [--expect NAME ...] --output CONE.txt
"""

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Patterns for the signatures: blocks of random bits at several densities
# of ones, so that rare conditions such as a run of zero bits show up too.
# A block is the AND of this many random words, inverted where negative:
# 1 gives a density of 1/2, 3 of 1/8, -3 of 7/8.
BLOCKS = (1, 1, 1, 2, -2, 3, -3, 5, -5, 7, -7)
BLOCK = 512
WIDTH = BLOCK * len(BLOCKS)
MASK = (1 << WIDTH) - 1


def pin_directions():
    directions = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))
    for path in files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


def cell_functions():
    """Output functions of the kit's combinational cells, as Python expressions."""
    functions = {}
    paths = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?Q", text):
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def read_netlist(path):
    """Instances of a flat netlist as {name: (master, {pin: net})}, and its ports."""
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = set()
    for statement in text.split(";"):
        statement = statement.replace("endmodule", "").strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output"):
            ports.add(statement.split()[-1].lstrip("\\"))
            continue
        if keyword in ("module", "wire", "assign", "inout"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco cone: cannot read '{statement[:80]}' in {path}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return instances, ports


def rtl_name(register):
    """RTL name of a register cell: synthesis appends the kind of flop after a $."""
    return register.split("$")[0]


def leaf_word(key):
    """The same random word for a leaf in both netlists."""
    generator = random.Random(repr(key))
    word = 0
    for index, depth in enumerate(BLOCKS):
        block = (1 << BLOCK) - 1
        for _ in range(abs(depth)):
            block &= generator.getrandbits(BLOCK)
        if depth < 0:
            block ^= (1 << BLOCK) - 1
        word |= block << (index * BLOCK)
    return word


class Netlist:
    def __init__(self, path, directions, functions):
        self.instances, self.ports = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.drivers = {}
        self.loads = collections.Counter()
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"eco cone: no LEF for {master}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif directions[master].get(pin) == "INPUT":
                    self.loads[net] += 1
        self.values = {}

    def is_boundary(self, master):
        return master not in self.functions

    def value(self, net):
        """Signature of a net, from the leaves' words through the cells."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = leaf_word(("port", current))
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.instances[name]
            if self.is_boundary(master):
                self.values[current] = leaf_word(("pin", name, pin))
                stack.pop()
                continue
            missing = [pins[p] for p in pins
                       if self.directions[master].get(p) == "INPUT" and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[pins[p]] for p in pins if self.directions[master].get(p) == "INPUT"}
            scope["MASK"] = MASK
            self.values[current] = eval(self.functions[master][pin], {}, scope) & MASK
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--expect", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    directions = pin_directions()
    functions = cell_functions()
    routed = Netlist(options.routed, directions, functions)
    changed = Netlist(options.changed, directions, functions)

    # Changed registers against the expected ones
    with open(options.registers) as channel:
        registers = [line.strip() for line in channel if line.strip() and not line.startswith("#")]
    found = sorted(rtl_name(register) for register in registers)
    if not registers:
        sys.exit("eco cone: no register differs between the netlists")
    if found != sorted(options.expect):
        print("eco cone: registers that differ:", *found, sep="\n  ")
        print("eco cone: registers expected:", *sorted(options.expect), sep="\n  ")
        sys.exit("eco cone: the change reaches other registers than expected")
    for register in registers:
        for netlist, label in ((routed, "routed"), (changed, "changed")):
            if register not in netlist.instances:
                sys.exit(f"eco cone: {register} is missing from the {label} netlist")

    # Signatures of every net of the routed design that a plain cell drives.
    # Spares, ties and the changed registers' own D nets are left out. A net
    # whose signature equals a new net's stands in for it unproved, so the
    # changed layout must pass the equivalence checks before it is used.
    changed_d_nets = {routed.instances[register][1]["D"] for register in registers}
    by_value = {}
    for net, (name, pin) in routed.drivers.items():
        master = routed.instances[name][0]
        if routed.is_boundary(master) or name.startswith("spare_") or master.startswith("TIE"):
            continue
        if net in changed_d_nets:
            continue
        word = routed.value(net)
        best = by_value.get(word)
        if best is None or routed.loads[net] < routed.loads[best]:
            by_value[word] = net

    # Each register's D cone, cut at registers, memories, ports and nets
    # that the routed design already carries
    cells = []
    seen = set()
    leaves = {}
    reused = {}
    for register in registers:
        stack = [changed.instances[register][1]["D"]]
        while stack:
            net = stack.pop()
            if net in leaves or net in reused:
                continue
            if net not in changed.drivers:
                if net not in changed.ports:
                    sys.exit(f"eco cone: {net} has no driver and is no port")
                leaves[net] = ("port", net)
                continue
            name, pin = changed.drivers[net]
            master, pins = changed.instances[name]
            if changed.is_boundary(master):
                if name not in routed.instances or pin not in routed.instances[name][1]:
                    sys.exit(f"eco cone: leaf {name}/{pin} is not in the routed netlist")
                leaves[net] = ("pin", name, pin)
                continue
            word = changed.value(net)
            if word in by_value and net != changed.instances[register][1]["D"]:
                old_net = by_value[word]
                reused[net] = ("pin",) + routed.drivers[old_net]
                continue
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            for input_pin, input_net in pins.items():
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)

    # Cell and net names for the layout, kept inside the register's unit
    def new_name(name, kind):
        unit, _, local = name.rpartition(".")
        local = local.strip("_").replace("[", "_").replace("]", "").replace("$", "_")
        return f"{unit + '.' if unit else ''}{options.prefix}{kind}{local}"

    net_names = {}
    for name in cells:
        master, pins = changed.instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                net_names[net] = new_name(net, "net")

    def reference(net):
        if net in net_names:
            return ["net", net_names[net]]
        if net in reused:
            return list(reused[net])
        return list(leaves[net])

    lines = [
        f"# Generated by scripts/eco_cone.py from {options.changed} and {options.routed}; do not edit",
        f"# {len(registers)} registers, {len(cells)} cells, {len(leaves)} leaves, {len(reused)} nets of the routed design",
    ]
    for register in registers:
        lines.append(tcl_list(["register", register, "D"] + reference(changed.instances[register][1]["D"])))
    for name in sorted(cells):
        master, pins = changed.instances[name]
        connections = []
        for pin in sorted(pins):
            net = pins[pin]
            if directions[master].get(pin) == "OUTPUT" and net in net_names:
                connections.append([pin, "net", net_names[net]])
            elif directions[master].get(pin) == "INPUT":
                connections.append([pin] + reference(net))
        lines.append(tcl_list(["cell", new_name(name, "cell"), master, connections]))
    with open(options.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    masters = collections.Counter(changed.instances[name][0] for name in cells)
    print(f"eco cone: {len(registers)} register(s), {len(cells)} new cells, {len(leaves)} leaves, "
          f"{len(reused)} nets taken from the routed design")
    for master, count in sorted(masters.items()):
        print(f"eco cone:   {count:4d} {master}")


def tcl_word(word):
    if isinstance(word, list):
        return "{" + tcl_list(word) + "}"
    if re.fullmatch(r"[\w.:/-]+", word):
        return word
    return "{" + word + "}"


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


if __name__ == "__main__":
    main()
