#!/usr/bin/env python3
"""Pin tables of a placed or routed DEF by die edge, with buses as ranges, and the supply pins."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("west", "east", "south", "north")

# DEF orientations as (x, y) -> (x', y') on a pin's shape
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Die box and pins of a DEF, each pin with its direction, use and absolute shapes in DEF units."""
    units = die = None
    pins = []
    pin = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "local": []}
                pins.append(pin)
            if not inside or pin is None:
                continue
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            if "LAYER" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                pin["local"].append((words[words.index("LAYER") + 1], numbers[:4]))
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    turn = ORIENTATIONS[orientation]
                    for layer, (x0, y0, x1, y1) in pin["local"]:
                        corners = [turn(x0, y0), turn(x1, y1)]
                        xs = [x + corner[0] for corner in corners]
                        ys = [y + corner[1] for corner in corners]
                        pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    pin["local"] = []
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA before the pins")
    return units, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touches = {"west": x0 <= die[0], "east": x1 >= die[2], "south": y0 <= die[1], "north": y1 >= die[3]}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def bus_name(base, indices):
    indices = sorted(indices)
    if indices == [None]:
        return base
    runs = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        runs.append(f"{previous}:{start}" if previous != start else f"{start}")
        if index is not None:
            start = previous = index
    return f"{base}[{','.join(reversed(runs))}]"


def signal_rows(units, die, pins, gap):
    """Rows by edge, one a bus or a cluster of its bits: (position, name, direction, layers, lowest, highest, bits)."""
    groups = defaultdict(list)
    problems = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            problems.append(f"{pin['name']} is not placed")
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        if edge is None:
            problems.append(f"{pin['name']} is on no single die edge")
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        groups[(edge, base)].append((along / units, index, layer, pin["direction"].lower()))
    rows = defaultdict(list)
    for (edge, base), bits in groups.items():
        bits.sort()
        clusters = [[bits[0]]]
        for bit in bits[1:]:
            if bit[0] - clusters[-1][-1][0] > gap:
                clusters.append([])
            clusters[-1].append(bit)
        for cluster in clusters:
            positions = [bit[0] for bit in cluster]
            rows[edge].append((positions[0], bus_name(base, [bit[1] for bit in cluster]), cluster[0][3],
                               "/".join(sorted({bit[2] for bit in cluster})), min(positions), max(positions), len(cluster)))
    for edge in rows:
        rows[edge].sort()
    return rows, problems


def supply_rows(units, pins):
    """Per supply pin: layer, shape count, widths, full-height straps with their pitch, and the shorter pieces."""
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        widths = sorted({round((box[2] - box[0]) / units, 3) for _, box in pin["shapes"]})
        tallest = max(box[3] - box[1] for _, box in pin["shapes"])
        full = sorted((box[0] + box[2]) / 2 / units for _, box in pin["shapes"] if box[3] - box[1] >= 0.99 * tallest)
        pieces = [box for _, box in pin["shapes"] if box[3] - box[1] < 0.99 * tallest]
        pitches = sorted({round(b - a, 3) for a, b in zip(full, full[1:])})
        rows.append({
            "name": pin["name"], "layers": layers, "count": len(pin["shapes"]), "widths": widths,
            "full": len(full), "first": full[0] if full else None, "last": full[-1] if full else None,
            "pitches": pitches, "bottom": min(box[1] for _, box in pin["shapes"]) / units,
            "top": max(box[3] for _, box in pin["shapes"]) / units,
            "pieces": sorted({round((box[0] + box[2]) / 2 / units, 2) for box in pieces}), "piece_count": len(pieces),
        })
    return rows


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gap-um", type=float, default=50.0, help="a bus splits into rows where its bits lie further apart")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    rows, problems = signal_rows(units, die, pins, arguments.gap_um)
    print(f"die {die[2] / units:.2f} x {die[3] / units:.2f} um, {len(pins)} pins")
    for edge in EDGES:
        axis = "y" if edge in ("west", "east") else "x"
        edge_rows = rows.get(edge, [])
        print(f"\n{edge} edge, {sum(row[-1] for row in edge_rows)} pins")
        table = [(name, direction, layers, f"{low:.2f} to {high:.2f}" if high > low else f"{low:.2f}")
                 for _, name, direction, layers, low, high, _ in edge_rows]
        print(rst_table(("port", "dir", "layer", f"{axis} (um)"), table))
    supplies = supply_rows(units, pins)
    if not supplies:
        problems.append("no supply pin")
    for supply in supplies:
        print(f"\n{supply['name']}: {supply['count']} shapes on {', '.join(supply['layers'])}, "
              f"width {', '.join(f'{width:g}' for width in supply['widths'])} um, "
              f"{supply['full']} full straps at x = {supply['first']:.2f} to {supply['last']:.2f} um, "
              f"pitch {', '.join(f'{pitch:g}' for pitch in supply['pitches'])} um, "
              f"y = {supply['bottom']:.2f} to {supply['top']:.2f} um; "
              f"{supply['piece_count']} shorter pieces at x = {', '.join(f'{x:g}' for x in supply['pieces'])} um")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
