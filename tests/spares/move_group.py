#!/usr/bin/env python3
"""Failing case of the spare-cell check: one spare group moved away from its lane's flops."""

import argparse
import re

PLACEMENT = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--dx-um", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    moved = 0
    in_components = False
    with open(arguments.def_file) as source, open(arguments.out, "w") as target:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            match = PLACEMENT.match(line) if in_components else None
            if match and match.group(2).replace("\\", "").startswith(arguments.group + "_"):
                x = int(match.group(3)) + round(arguments.dx_um * dbu)
                line = f"{match.group(1)}{x} {match.group(4)}{match.group(5)}\n"
                moved += 1
            target.write(line)
    print(f"moved {moved} cells of {arguments.group} by {arguments.dx_um} um")
    if moved == 0:
        raise SystemExit(f"no cell of {arguments.group} found")


if __name__ == "__main__":
    main()
