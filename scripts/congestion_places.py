#!/usr/bin/env python3
"""Each routing layer's use at the macros' pin mouths and at the busiest gcells, from a global route's guides.

A wire's guide on a layer covers a run of gcells; each run of two gcells or more along the layer's direction takes one
track in every gcell that it covers. Use is given in percent of the layer's tracks in a gcell (before the flow's
adjustments, which keep part of them back). A macro's mouth is the strip in front of its pin edge (south for R0,
north for MX), DEPTH um deep beyond its halo; for each mouth the table gives each layer's highest use, and for the
whole core the busiest gcells of each layer.
"""

import argparse
import re
import sys

import numpy

LAYERS = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}
PITCH = {"V": 0.48, "H": 0.42}


def read_macros(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (RM_IHPSG13_\S+)\s.*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        macros.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    return dbu, die, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_guides(path, dbu, die):
    """Tracks taken per gcell and layer, and the gcell size in um. A net counts once in a gcell and layer."""
    nets = []
    current = None
    smallest = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "(":
            current = []
            continue
        if fields[0] == ")":
            nets.append(current)
            current = None
            continue
        if current is None:
            continue
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: unparsed guide line")
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        side = min(x1 - x0, y1 - y0)
        smallest = side if smallest is None else min(smallest, side)
        if fields[4] in LAYERS:
            current.append((fields[4], x0, y0, x1, y1))
    if smallest is None:
        sys.exit(f"{path}: no guides")
    gcell = smallest
    columns = int(round(die[2] * dbu / gcell)) + 1
    rows = int(round(die[3] * dbu / gcell)) + 1
    grids = {layer: numpy.zeros((columns, rows)) for layer in LAYERS}
    for boxes in nets:
        covered = set()
        for layer, x0, y0, x1, y1 in boxes:
            i0, i1, j0, j1 = x0 // gcell, (x1 - 1) // gcell, y0 // gcell, (y1 - 1) // gcell
            run = (i1 - i0) if LAYERS[layer] == "H" else (j1 - j0)
            if run < 1:
                continue
            for i in range(i0, i1 + 1):
                for j in range(j0, j1 + 1):
                    covered.add((layer, i, j))
        for layer, i, j in covered:
            grids[layer][i, j] += 1
    use = {layer: 100.0 * grids[layer] / (gcell / dbu / PITCH[direction]) for layer, direction in LAYERS.items()}
    return use, gcell / dbu


def short_name(name):
    match = re.match(r"gen_lane\[(\d)\]\.u_lane\.(?:g_obs\[(\d)\]\.)?u_(\w+)", name)
    if not match:
        return name
    lane, obs, unit = match.groups()
    return f"lane {lane} {unit}{obs if obs is not None else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--depth", type=float, default=30.0)
    parser.add_argument("--top", type=int, default=5)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef)
    dbu, die, macros = read_macros(arguments.def_file)
    if not macros:
        sys.exit("no macros in the DEF")
    use, gcell = read_guides(arguments.guides, dbu, die)

    print(f"gcell {gcell:.2f} um; use in percent of each layer's tracks in a gcell")
    print(f"{'mouth':<20}" + "".join(f"{layer:>8}" for layer in LAYERS))
    for name, master, x, y, orient in sorted(macros):
        width, height = sizes[master]
        if orient in ("N", "FN"):
            box = (x, y - arguments.halo - arguments.depth, x + width, y - arguments.halo)
        else:
            box = (x, y + height + arguments.halo, x + width, y + height + arguments.halo + arguments.depth)
        i0, i1 = int(box[0] / gcell), int(box[2] / gcell)
        j0, j1 = int(box[1] / gcell), int(box[3] / gcell)
        peaks = [use[layer][i0:i1 + 1, j0:j1 + 1].max() for layer in LAYERS]
        print(f"{short_name(name):<20}" + "".join(f"{peak:7.0f}%" for peak in peaks))

    for layer in LAYERS:
        grid = use[layer]
        order = numpy.argsort(grid, axis=None)[::-1][:arguments.top]
        places = [numpy.unravel_index(index, grid.shape) for index in order]
        print(f"{layer}: mean {grid[grid > 0].mean():.0f}% of used gcells, "
              f"{int((grid > 90).sum())} gcells above 90%; busiest "
              + ", ".join(f"{grid[i, j]:.0f}% at ({i * gcell:.0f}, {j * gcell:.0f})" for i, j in places))
    return 0


if __name__ == "__main__":
    sys.exit(main())
