#!/usr/bin/env python3
"""Lists the instances that a changed DEF adds to a signed-off one, fill,
decap and tap cells left out, for the ECO's layout picture."""

import argparse
import re
import sys


def components(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"eco cells: {path} has no COMPONENTS section")
    return set(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signed_off", help="the signed-off DEF")
    parser.add_argument("changed", help="the changed DEF")
    parser.add_argument("output", help="one instance name a line")
    args = parser.parse_args()
    added = sorted(name for name, master in components(args.changed) - components(args.signed_off)
                   if not re.search(r"FILL|DECAP|TAP", master))
    if not added:
        print("eco cells: the changed DEF adds no cell")
        return 1
    with open(args.output, "w") as stream:
        stream.write("\n".join(added) + "\n")
    print(f"eco cells: {len(added)} cells added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
