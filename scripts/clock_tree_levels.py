#!/usr/bin/env python3
"""Clock tree of clk by level from clock_tree_levels.tcl's table: root (port to the gates), gates, branches (gates to
the leaf buffers) and leaf buffers, each with its cell masters, count, fanout, load, arrival at both corners and, given
a sign-off power run's instances.tsv, its internal and switching power; the registers' insertion; and each SRAM clock
pin with the chain of cells that reaches it."""

import argparse
import statistics
import sys
from collections import Counter, defaultdict

CLASSES = ("root", "gate", "branch", "leaf")
NAMES = {"root": "root (port to gates)", "gate": "clock gates", "branch": "branches (gates to leaf buffers)",
         "leaf": "leaf buffers"}


def read_tree(path):
    rows = []
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            row = dict(zip(header, fields))
            # The layout escapes brackets in names; the power run does not.
            row["instance"] = row["instance"].replace("\\", "")
            row["gate"] = row["gate"].replace("\\", "")
            if len(fields) > len(header):
                row["chain"] = fields[len(header)]
            for key in ("depth", "fanout", "sinks"):
                row[key] = int(row[key])
            for key in ("load_pf", "arrival_slow", "arrival_fast"):
                row[key] = float(row[key])
            rows.append(row)
    if not rows:
        sys.exit(f"clock_tree_levels: {path} holds no rows")
    return rows


def read_power(path):
    power = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for needed in ("instance", "internal_w", "switching_w", "total_w"):
            if needed not in column:
                sys.exit(f"clock_tree_levels: {path} has no column {needed}")
        for line in text:
            fields = line.rstrip("\n").split("\t")
            power[fields[column["instance"]].replace("\\", "")] = (float(fields[column["internal_w"]]),
                                                 float(fields[column["switching_w"]]))
    return power


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if k == 0 else str(cell).rjust(width)
                               for k, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def masters(cells):
    counts = Counter(row["master"].replace("sg13g2_", "") for row in cells)
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="clock_tree_levels.tsv of a layout")
    parser.add_argument("--power", help="power/instances.tsv of a sign-off run of the same layout")
    parser.add_argument("--name", default="", help="name of the layout in the headings")
    args = parser.parse_args()

    rows = read_tree(args.tree)
    power = read_power(args.power) if args.power else None
    tree = [row for row in rows if row["class"] in CLASSES]
    registers = [row for row in rows if row["class"] == "register"]
    sram = [row for row in rows if row["class"] == "sram"]
    if not tree or not registers or not sram:
        sys.exit(f"clock_tree_levels: {args.tree} lacks tree cells, registers or SRAM pins")

    print(f"Clock tree of clk by level{(', ' + args.name) if args.name else ''} ({args.tree})\n")
    header = ["level", "cells", "fanout", "load pF", "out slow mean", "out slow max", "out fast mean"]
    if power is not None:
        header += ["internal mW", "switching mW", "mW"]
    body = []
    totals = defaultdict(float)
    for kind in CLASSES:
        cells = [row for row in tree if row["class"] == kind]
        if not cells:
            continue
        line = [NAMES[kind], len(cells), sum(row["fanout"] for row in cells), f"{sum(row['load_pf'] for row in cells):.2f}",
                f"{statistics.mean(row['arrival_slow'] for row in cells):.3f}",
                f"{max(row['arrival_slow'] for row in cells):.3f}",
                f"{statistics.mean(row['arrival_fast'] for row in cells):.3f}"]
        totals["cells"] += len(cells)
        totals["load"] += sum(row["load_pf"] for row in cells)
        if power is not None:
            missing = [row["instance"] for row in cells if row["instance"] not in power]
            if missing:
                sys.exit(f"clock_tree_levels: {len(missing)} tree cells have no power, {missing[0]} first")
            internal = sum(power[row["instance"]][0] for row in cells) * 1e3
            switching = sum(power[row["instance"]][1] for row in cells) * 1e3
            totals["internal"] += internal
            totals["switching"] += switching
            line += [f"{internal:.2f}", f"{switching:.2f}", f"{internal + switching:.2f}"]
        body.append(line)
    total = ["all", int(totals["cells"]), "", f"{totals['load']:.2f}", "", "", ""]
    if power is not None:
        total += [f"{totals['internal']:.2f}", f"{totals['switching']:.2f}",
                  f"{totals['internal'] + totals['switching']:.2f}"]
    body.append(total)
    print(table(header, body))

    print("\nCell masters by level\n")
    print(table(["level", "masters"], [[NAMES[kind], masters([row for row in tree if row["class"] == kind])]
                                       for kind in CLASSES if any(row["class"] == kind for row in tree)]))

    depths = Counter(row["depth"] for row in tree if row["class"] == "leaf")
    print("\nLeaf buffers by depth from the port: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))

    slow = [row["arrival_slow"] for row in registers]
    fast = [row["arrival_fast"] for row in registers]
    print(f"\nRegister clock pins of clk: {len(registers)}, insertion slow mean {statistics.mean(slow):.3f} ns "
          f"(from {min(slow):.3f} to {max(slow):.3f}), fast mean {statistics.mean(fast):.3f} ns "
          f"(from {min(fast):.3f} to {max(fast):.3f})")
    if power is not None:
        flops = [row for row in registers if row["instance"].rsplit("/", 1)[0] in power]
        internal = sum(power[row["instance"].rsplit("/", 1)[0]][0] for row in flops) * 1e3
        switching = sum(power[row["instance"].rsplit("/", 1)[0]][1] for row in flops) * 1e3
        print(f"Registers of clk, whole cells: {internal:.2f} mW internal, {switching:.2f} mW switching")

    print("\nSRAM clock pins\n")
    mean_slow = statistics.mean(slow)
    mean_fast = statistics.mean(fast)
    body = []
    for row in sorted(sram, key=lambda row: row["instance"]):
        body.append([row["instance"].replace("gen_lane", "L").replace(".u_lane.", ".").replace(".u_macro", ""),
                     row["depth"], row["gate"] or "-", f"{row['arrival_slow']:.3f}", f"{mean_slow - row['arrival_slow']:.3f}",
                     f"{row['arrival_fast']:.3f}", f"{mean_fast - row['arrival_fast']:.3f}",
                     masters([{"master": name} for name in row.get("chain", "").split(",") if name])])
    print(table(["pin", "depth", "gate", "slow", "before mean", "fast", "before mean", "chain from the port"], body))


if __name__ == "__main__":
    main()
