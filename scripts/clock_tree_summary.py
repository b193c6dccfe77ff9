#!/usr/bin/env python3
"""Clock tree of a routed DEF: clock nets, tree buffers and inverters, clock gates, sinks and routed wire length."""

import argparse
import re
import sys


def summary(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = dict(re.findall(r"^\s*- (\S+) (sg13g2_\w+|RM_\w+) ", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    clock_nets = 0
    wire = 0.0
    drivers = set()
    sinks = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        head = block.split("\n", 1)[0]
        if "USE CLOCK" not in block.split(";")[0]:
            continue
        clock_nets += 1
        pins = re.findall(r"\( (\S+) (\w+) \)", block.split("+ ROUTED")[0] if "+ ROUTED" in block else block.split(";")[0])
        for instance, pin in pins:
            master = masters.get(instance, "")
            if pin in ("X", "Y", "GCLK"):
                drivers.add(instance)
            elif pin in ("CLK", "A_CLK", "B_CLK") and "slgcp" not in master:
                sinks += 1
        for route in re.findall(r"(?:ROUTED|NEW) \S+ (.*?)(?=\n\s*(?:NEW|;|\+)|$)", block, re.S):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    wire += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
        del head
    buffers = [name for name in drivers if "slgcp" not in masters.get(name, "")]
    gates = [name for name in drivers if "slgcp" in masters.get(name, "")]
    return {"clock nets": clock_nets, "tree buffers": len(buffers), "clock gates": len(gates), "sinks": sinks,
            "wire length (um)": round(wire / dbu)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="NAME=DEF")
    args = parser.parse_args()
    rows = [(entry.split("=", 1)[0], summary(entry.split("=", 1)[1])) for entry in args.defs]
    for key in rows[0][1]:
        print(f"{key:18s}" + "".join(f"{row[key]:>14}" for _, row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
