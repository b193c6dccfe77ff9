#!/usr/bin/env python3
"""Hold cells of routed DEFs: the cells that hold repair inserted (named holdN), their count and area."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="standard-cell LEF")
    parser.add_argument("defs", nargs="+", help="routed DEF files")
    args = parser.parse_args()
    lef = open(args.lef).read()
    size = {match.group(1): float(match.group(2)) * float(match.group(3))
            for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)}
    for path in args.defs:
        text = open(path).read()
        if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
            sys.exit(f"hold_cells: {path} has no COMPONENTS section")
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        count = 0
        area = 0.0
        for match in re.finditer(r"^\s*- (hold\d+) (\S+)", components, re.M):
            if match.group(2) not in size:
                sys.exit(f"hold_cells: {path}: no size for {match.group(2)}")
            count += 1
            area += size[match.group(2)]
        print(f"hold cells: {path}: {count} cells, {area:.0f} um2")


if __name__ == "__main__":
    main()
