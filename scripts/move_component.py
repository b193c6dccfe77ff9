#!/usr/bin/env python3
"""Copy of a DEF with one component moved, to build the failing cases of the placement checks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--component", required=True, help="component name as the DEF writes it")
    parser.add_argument("--dx", type=float, default=0.0, help="um east")
    parser.add_argument("--dy", type=float, default=0.0, help="um north")
    parser.add_argument("--y", type=float, help="new y of the component's origin in um, in place of --dy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(\n\s*- " + re.escape(arguments.component) + r" \S+[^;]*?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"move_component: {len(matches)} components match {arguments.component}, not one")
    match = matches[0]
    x = int(match.group(2)) + round(arguments.dx * dbu)
    y = int(match.group(3)) + round(arguments.dy * dbu)
    if arguments.y is not None:
        y = round(arguments.y * dbu)
    text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
    open(arguments.out, "w").write(text)
    print(f"move_component: {arguments.component} moved to ({x / dbu:.2f}, {y / dbu:.2f}) um into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
