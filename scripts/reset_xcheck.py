#!/usr/bin/env python3
"""Four-state check that no control output of a level is unknown after reset."""

import argparse
import os
import re
import sys

from gate_sim import Failure, cell_library, read_netlist, simulate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("strip_unit", "conv_engine"))
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--partition-netlist", help="at the top, the partition's netlist for all four partitions")
    parser.add_argument("--bench", help="testbench, tests/reset_xcheck_<level>_tb.sv unless given")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {files} for the top module and a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    bench = args.bench or f"tests/reset_xcheck_{args.level}_tb.sv"
    top = os.path.splitext(os.path.basename(bench))[0]

    try:
        if not os.path.exists(bench):
            raise Failure(f"missing testbench: {bench}")
        _, masters = read_netlist(args.netlist, args.level)
        files = [bench, args.netlist]
        if "strip_unit" in masters:
            if args.partition_netlist is None:
                raise Failure("the top needs --partition-netlist")
            _, partition_masters = read_netlist(args.partition_netlist, "strip_unit")
            masters = (masters | partition_masters) - {"strip_unit"}
            files.append(args.partition_netlist)
        files += cell_library(args.out, masters)
        text = simulate(args.simulator, top, files, args.out, args.timeout)
        done = re.search(r"^xcheck done, (\d+) samples$", text, re.M)
        if done is None or int(done.group(1)) == 0:
            raise Failure(f"the simulation stopped early, see {args.out}/simulation.log")
        requests = re.search(r"^xcheck read requests (\d+)$", text, re.M)
        if args.level == "conv_engine":
            if "apb transfers done" not in text:
                raise Failure(f"the APB transfers did not finish, see {args.out}/simulation.log")
            if requests is None or int(requests.group(1)) == 0:
                raise Failure("the started group put no read request on AR, so its fields went unchecked")
    except (Failure, OSError) as error:
        print(f"xcheck: {error}")
        print("FAIL")
        return 2

    for line in re.findall(r"^(?:core |APB )?reset released at .*$", text, re.M):
        print(f"xcheck: {line}")

    # First sighting of each unknown output
    unknown = {}
    for name, where in re.findall(r"^unknown (\w+) at (.+)$", text, re.M):
        unknown.setdefault(name, [where, 0])
        unknown[name][1] += 1
    for name, (where, count) in sorted(unknown.items()):
        print(f"xcheck: {name} unknown at {where} first, {count} samples in all")

    transfers = re.findall(r"^apb (?:read|write) .*$", text, re.M)
    for line in transfers:
        if line.startswith("apb read") or "MISMATCH" in line:
            print(f"xcheck: {line}")
    wrong = [line for line in transfers if "MISMATCH" in line]

    print(f"xcheck: {done.group(1)} samples after reset")
    if requests:
        print(f"xcheck: {requests.group(1)} of them with a read request on AR")
    print(f"FIGURE xcheck_unknown_outputs {len(unknown)}")
    if unknown or wrong:
        print(f"FAIL: {len(unknown)} control outputs of {args.level} unknown after reset, "
              f"{len(wrong)} APB transfers wrong")
        return 1
    print(f"PASS: no control output of {args.level} is unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
