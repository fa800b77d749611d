#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain."""

import argparse
import os
import random
import re
import sys

from gate_sim import Failure, cell_library, read_netlist, simulate

SHIFT_HALF_PERIOD_NS = 5
RUN_OF_ZEROS = 24
RUN_OF_ONES = 24
CHECKED_BITS = 256

# Only scan_en may open the root clock gate, and every functional input is
# unknown, so a chain that leans on either shows
SHIFT_INPUTS = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1", "clk_en": "1'b0"}
CLOCKS = ("clk", "pclk")


def read_chains(path):
    if not os.path.exists(path):
        raise Failure(f"missing chain list: {path}")
    chains = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line.strip())
            if match is None:
                if line.strip():
                    raise Failure(f"{path}: cannot read '{line.strip()}'")
                continue
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


def expected_chains(args, partition_ports):
    """Length, output polarity and kind of every chain from scan_in to
    scan_out. A scan flop's only output is QN, so every listed stage inverts.
    At the top, chain 4p + q runs through partition p's chain q, or through
    the one plain flop of its stand-in."""
    chains = {index: (length, length % 2, "own") for index, (_, length) in read_chains(args.chains).items()}
    if partition_ports:
        if args.through_partitions:
            partition = read_chains(args.partition_chains)
            if sorted(partition) != list(range(len(partition))):
                raise Failure(f"{args.partition_chains} does not number its chains from 0")
            links = [(partition[index][1], partition[index][1] % 2, "partition") for index in sorted(partition)]
        else:
            links = [(1, 0, "link")] * partition_ports["scan_in"].width
        for index in range(args.partitions * len(links)):
            if index in chains:
                raise Failure(f"chain {index} is both a top chain and a partition chain")
            chains[index] = links[index % len(links)]
    return chains


def write_stand_in(path, ports):
    """A partition that holds one plain flop per chain and drives nothing
    else, so that the top's links to its scan pins shift like a chain of
    length 1 that does not invert."""
    lines = ["module strip_unit ("]
    lines.append(",\n".join(f"  {port.direction} {port.range}{port.name}" for port in ports.values()))
    lines += [");", "",
              f"  reg {ports['scan_out'].range}chain_q;", "",
              "  always @(posedge clk)",
              "    chain_q <= scan_in;", "",
              "  assign scan_out = chain_q;", "",
              "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def stimulus(width, cycles, seed):
    """Per chain a run of zeros, a run of ones and then pseudo-random bits,
    with a seed of its own so that crossed chains show."""
    bits = {}
    for index in range(width):
        generator = random.Random(seed * 1000 + index)
        head = [0] * RUN_OF_ZEROS + [1] * RUN_OF_ONES
        bits[index] = head + [generator.randint(0, 1) for _ in range(cycles - len(head))]
    return bits


def write_bench(path, level, ports, width, cycles, memory):
    connections = []
    declarations = []
    for port in ports.values():
        if port.name in ("scan_in", "scan_out"):
            connections.append(f"    .{port.name}({port.name})")
        elif port.name in CLOCKS:
            connections.append(f"    .{port.name}({port.name})")
        elif port.direction == "input":
            value = SHIFT_INPUTS.get(port.name, f"{port.width}'bx" if port.width > 1 else "1'bx")
            connections.append(f"    .{port.name}({value})")
        else:
            declarations.append(f"  wire {port.range}{port.name};")
            connections.append(f"    .{port.name}({port.name})")
    clocks = [name for name in CLOCKS if name in ports]

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines += [f"  reg {name} = 1'b0;" for name in clocks]
    lines += [f"  reg [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
              f"  reg [{width - 1}:0] stimulus [0:{cycles}];", "  integer cycle;"]
    lines += declarations
    lines += ["", f"  {level} dut ("]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    # Clocks in phase, as the tester drives them
    lines += [f"  always #{SHIFT_HALF_PERIOD_NS} {name} = ~{name};" for name in clocks]
    lines += ["",
              "  initial begin",
              f"    $readmemb(\"{memory}\", stimulus);",
              "    scan_in = stimulus[0];",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      @(negedge clk);",
              "      $display(\"shift %0d %b\", cycle, scan_out);",
              "      scan_in = stimulus[cycle + 1];",
              "    end",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def diagnose(observed, driven, length, cycles):
    """Names a nearby length and polarity that explain a missed chain's
    output, if one does."""
    for candidate in range(max(1, length - 16), length + 17):
        for inversion in (0, 1):
            checked = range(candidate - 1, cycles)
            if all(observed[cycle] == str(driven[cycle - candidate + 1] ^ inversion) for cycle in checked):
                return f"shifts as length {candidate}{', inverted' if inversion else ''}"
    return "no length within 16 fits"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("strip_unit", "conv_engine"))
    parser.add_argument("netlist", help="the level's netlist after scan stitching")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--partition-netlist", help="at the top, the partition's netlist, for its ports")
    parser.add_argument("--through-partitions", action="store_true",
                        help="load the partition's netlist into every partition and shift through its chains")
    parser.add_argument("--partition-chains", help="the partition's chain list, with --through-partitions")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {files} for the top module and a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        ports, masters = read_netlist(args.netlist, args.level)
        partition_ports = None
        models = []
        if "strip_unit" in masters:
            if args.partition_netlist is None:
                raise Failure("the top needs --partition-netlist")
            partition_ports, partition_masters = read_netlist(args.partition_netlist, "strip_unit")
            masters.discard("strip_unit")
            if args.through_partitions:
                if args.partition_chains is None:
                    raise Failure("--through-partitions needs --partition-chains")
                masters |= partition_masters
                models.append(args.partition_netlist)
            else:
                models.append(os.path.join(args.out, "strip_unit_stand_in.v"))
                write_stand_in(models[-1], partition_ports)
        if "scan_in" not in ports or "scan_out" not in ports:
            raise Failure(f"{args.netlist} has no scan_in or scan_out port")
        width = ports["scan_in"].width
        if ports["scan_out"].width != width:
            raise Failure("scan_in and scan_out differ in width")

        chains = expected_chains(args, partition_ports)
        unlisted = sorted(set(range(width)) - set(chains))
        extra = sorted(set(chains) - set(range(width)))
        if unlisted or extra:
            raise Failure(f"chain list and ports disagree: no length for {unlisted}, no port for {extra}")

        cycles = max(length for length, _, _ in chains.values()) + CHECKED_BITS
        driven = stimulus(width, cycles + 1, args.seed)
        memory = os.path.join(args.out, "stimulus.mem")
        with open(memory, "w") as stream:
            for cycle in range(cycles + 1):
                stream.write("".join(str(driven[index][cycle]) for index in reversed(range(width))) + "\n")
        bench = os.path.join(args.out, "scan_shift_tb.sv")
        write_bench(bench, args.level, ports, width, cycles, os.path.abspath(memory))

        files = [bench, args.netlist] + models + cell_library(args.out, masters)
        text = simulate(args.simulator, "scan_shift_tb", files, args.out, args.timeout)
        samples = {int(cycle): value[::-1] for cycle, value in re.findall(r"^shift (\d+) ([01xzXZ]+)$", text, re.M)}
        if "shift done" not in text or len(samples) != cycles:
            raise Failure(f"the simulation stopped early, see {args.out}/simulation.log")
    except (Failure, OSError) as error:
        print(f"scan: {error}")
        print("FAIL")
        return 2

    passed = 0
    print(f"{'chain':>5} {'kind':>9} {'length':>6} {'inverts':>7} {'checked':>7} {'misses':>6} {'unknown':>7}  result")
    for index in sorted(chains):
        length, inversion, kind = chains[index]
        observed = [samples[cycle][index].lower() for cycle in range(cycles)]
        checked = range(length - 1, cycles)
        expected = [str(driven[index][cycle - length + 1] ^ inversion) for cycle in checked]
        misses = sum(1 for cycle, bit in zip(checked, expected) if observed[cycle] != bit)
        unknown = sum(1 for cycle in checked if observed[cycle] not in "01")
        result = "ok"
        if misses:
            result = f"MISS, {diagnose(observed, driven[index], length, cycles)}"
        else:
            passed += 1
        print(f"{index:5} {kind:>9} {length:6} {'yes' if inversion else 'no':>7} {len(checked):7} {misses:6} {unknown:7}  {result}")

    print(f"FIGURE scan_chains_ok {passed}")
    if passed != len(chains):
        print(f"FAIL: {len(chains) - passed} of {len(chains)} chains of {args.level} shift wrongly")
        return 1
    print(f"PASS: all {len(chains)} chains of {args.level} shift {CHECKED_BITS} or more bits with the listed "
          "length and polarity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
