#!/usr/bin/env python3
"""Share of SLVT cells in a level's netlist or placed DEF, against its limit."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = ("R", "L", "SL", "SRAM")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Tap, fill and decap cells hold no logic and have no switching threshold that
# matters, so they are left out of both counts.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign",
                    "endmodule", "supply0", "supply1", "tri"}


def masters_from_verilog(text):
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [master for master, _ in statement.findall(text) if master not in VERILOG_KEYWORDS]


def masters_from_def(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ValueError(f"COMPONENTS declares {match.group(1)} but {len(masters)} were read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design) as stream:
            text = stream.read()
        if args.design.endswith(".def"):
            masters = masters_from_def(text)
        else:
            masters = masters_from_verilog(text)
    except (OSError, ValueError) as error:
        print(f"slvt: cannot read {args.design}: {error}")
        print("FAIL")
        return 2

    flavours = Counter()
    physical = 0
    others = Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"slvt: no standard cells in {args.design}")
        print("FAIL")
        return 2

    share = 100.0 * flavours["SL"] / total
    print(f"slvt: {args.design}")
    print("slvt: " + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in FLAVOURS)
          + f" of {total} standard cells")
    print(f"slvt: not counted: {physical} tap, fill and decap cells, "
          f"{sum(others.values())} macros and blocks ({', '.join(sorted(others)) or 'none'})")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL: SLVT is {share:.2f}% of the cells, over the limit of {args.limit:g}%")
        return 1
    print(f"PASS: SLVT is {share:.2f}% of the cells, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
