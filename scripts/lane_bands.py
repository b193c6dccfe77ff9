#!/usr/bin/env python3
"""Registers of each lane unit that lie outside their own lane's band, in a placed DEF.

With --held, the cells that match those patterns (after gen_lane[N].u_lane.) must lie inside their own band, and with
--reach, every other lane register within that distance of it; either rule broken fails the check.
"""

import argparse
import collections
import fnmatch
import re
import sys

REGISTER = re.compile(r"sg13g2_s?dfrbpq?_\d")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="patterns of cells that must stay in their band")
    parser.add_argument("--reach", type=float, help="largest distance outside the band for other named lane cells")
    arguments = parser.parse_args()
    failures = []
    settings = read_settings(arguments.settings)
    lanes = int(settings["lane_count"])
    core_bottom = float(settings["core_margin_y"])
    core_height = float(settings["core_height"])
    band = core_height / lanes

    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    units = collections.defaultdict(lambda: [0, 0, 0.0])
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        name = match.group(1).replace("\\", "")
        lane_match = re.match(r"gen_lane\[(\d+)\]\.u_lane\.(\w+)", name)
        if not lane_match:
            continue
        lane = int(lane_match.group(1))
        y = int(match.group(4)) / dbu
        top = core_bottom + core_height - lane * band
        distance = max(0.0, y - top, top - band - y)
        unit = units[(lane, lane_match.group(2))]
        unit[0] += 1
        if distance > 0.0:
            unit[1] += 1
            unit[2] = max(unit[2], distance)
        local = name[len(lane_match.group(0)) - len(lane_match.group(2)):]
        held = any(fnmatch.fnmatchcase(local, pattern) for pattern in arguments.held)
        register = REGISTER.match(match.group(2)) is not None
        if held and distance > 0.0:
            failures.append(f"{name} lies {distance:.1f} um outside lane {lane}'s band")
        elif not held and register and arguments.reach is not None and distance > arguments.reach:
            failures.append(f"{name} lies {distance:.1f} um outside lane {lane}'s band, over {arguments.reach:.0f} um")

    print(f"{'lane':>4} {'unit':<20} {'cells':>6} {'outside':>8} {'farthest':>9}")
    for (lane, unit), (count, outside, farthest) in sorted(units.items()):
        print(f"{lane:>4} {unit:<20} {count:>6} {outside:>8} {farthest:>7.1f} um")
    outside = sum(unit[1] for unit in units.values())
    total = sum(unit[0] for unit in units.values())
    print(f"lane bands: {outside} of {total} named lane cells lie outside their own band")
    if arguments.held or arguments.reach is not None:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        if len(failures) > 20:
            print(f"FAIL and {len(failures) - 20} more")
        print("lane band check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
