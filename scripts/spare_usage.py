#!/usr/bin/env python3
"""Spare cells that each revision takes, and those left in the last one."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, unescape  # noqa: E402

GROUP = re.compile(r"^(spare_(?:acs_lane\d+|decision_lane\d+|grid_\d+))_\d+_")
TIE = re.compile(r"_(?:low_\d+|high)$")
FLOP = re.compile(r"sg13g2_sdf")
# A spare flop is on its clock leaf and scan chain from the start, so only its data and reset pins tell its use.
FLOP_PINS = ("D", "RESET_B")


def spare_state(path):
    """Group, master, place in um and use of every spare cell of a DEF."""
    design = read_def(path)
    dbu = design["dbu"]
    pins = defaultdict(dict)
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            pins[unescape(instance)][pin] = unescape(net)
    spares = {}
    for name, component in design["components"].items():
        match = GROUP.match(name)
        if not match:
            continue
        group = match.group(1)
        master = component["master"]
        connected = pins.get(name, {})
        if FLOP.match(master):
            connected = {pin: net for pin, net in connected.items() if pin in FLOP_PINS}
        used = any(not (net.startswith(group + "_") and TIE.search(net)) for net in connected.values())
        spares[name] = {"group": group, "master": master, "used": used,
                        "x": component["x"] / dbu, "y": component["y"] / dbu}
    if not spares:
        raise SystemExit(f"spare_usage: FAIL, no spare cells in {path}")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layouts", action="append", required=True, metavar="REVISION=DEF",
                        help="layouts in revision order, the first with no spare in use")
    parser.add_argument("--csv", help="table of masters written here")
    parser.add_argument("--groups", help="free cells of every group written here")
    args = parser.parse_args()

    revisions = []
    for entry in args.layouts:
        revision, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"spare_usage: FAIL, {entry} is not REVISION=DEF")
        revisions.append((revision, spare_state(path)))

    first_name, first = revisions[0]
    failures = []
    if any(spare["used"] for spare in first.values()):
        failures.append(f"{first_name} already uses {sum(spare['used'] for spare in first.values())} spare cells")
    for revision, spares in revisions[1:]:
        if set(spares) != set(first):
            failures.append(f"{revision} has other spare cells than {first_name}")

    # Cells each revision takes, by master
    totals = Counter(spare["master"] for spare in first.values())
    taken = {}
    previous = first
    for revision, spares in revisions[1:]:
        taken[revision] = Counter(spare["master"] for name, spare in spares.items()
                                  if spare["used"] and not previous[name]["used"])
        released = [name for name, spare in spares.items() if previous[name]["used"] and not spare["used"]]
        if released:
            failures.append(f"{revision} frees {len(released)} spare cells that the revision before used")
        previous = spares
    last_name, last = revisions[-1]
    left = Counter(spare["master"] for spare in last.values() if not spare["used"])

    header = ["master", "placed"] + [f"taken by {revision}" for revision in taken] + [f"left in {last_name}"]
    rows = [[master, totals[master]] + [taken[revision][master] for revision in taken] + [left[master]]
            for master in sorted(totals)]
    rows.append(["all", sum(totals.values())] + [sum(taken[revision].values()) for revision in taken]
                + [sum(left.values())])
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    # Figures of each revision, in the form of the sign-off record
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["name", "figure", "value"])
            for revision, spares in revisions:
                writer.writerow([revision, "spare_cells", len(spares)])
                writer.writerow([revision, "spare_cells_used", sum(spare["used"] for spare in spares.values())])
                if revision in taken:
                    writer.writerow([revision, "spare_cells_taken", sum(taken[revision].values())])
                writer.writerow([revision, "spare_cells_left", sum(not spare["used"] for spare in spares.values())])

    if args.groups:
        groups = defaultdict(list)
        for name, spare in last.items():
            groups[spare["group"]].append(spare)
        with open(args.groups, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["group", "x (um)", "y (um)", "cells", f"free in {last_name}"])
            for group in sorted(groups):
                members = groups[group]
                x = sum(spare["x"] for spare in members) / len(members)
                y = sum(spare["y"] for spare in members) / len(members)
                writer.writerow([group, f"{x:.0f}", f"{y:.0f}", len(members),
                                 sum(not spare["used"] for spare in members)])

    for failure in failures:
        print(f"FAIL {failure}")
    print("spare_usage: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
