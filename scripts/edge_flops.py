#!/usr/bin/env python3
"""Distance of each edge flop from its pin, in a placed or routed DEF.

An edge flop is a register on the net of a port of the given interfaces, directly or through buffers, inverters and
hold delay cells, by its D pin for an input and its Q pin for an output.
Its distance is the Manhattan distance from the port's pin to the register's centre. The check fails where a
register stands farther than the limit, where a port's net cannot be followed, and where no edge flop is found at all.
Ports whose net meets logic before any register are listed without a distance.
"""

import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d")
BUFFER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)")


def read_sizes(paths):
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


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        if match and direction:
            pins[name] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu, direction.group(1))
    nets = {}
    cell_nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        nets[name] = connections
        for cell, pin in connections:
            cell_nets.setdefault(cell, []).append((pin, name))
    return components, pins, nets, cell_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--ports", nargs="+", default=["smp_*", "dec_*"])
    parser.add_argument("--limit", type=float, default=100.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    components, pins, nets, cell_nets = read_def(arguments.def_file)
    failures = []
    worst = {}
    flops_seen = 0
    without = []
    for port in sorted(pins):
        group = next((pattern for pattern in arguments.ports if fnmatch.fnmatch(port, pattern)), None)
        if group is None:
            continue
        net = next((name for name, connections in nets.items() if ("PIN", port) in connections), None)
        if net is None:
            failures.append(f"port {port} is on no net")
            continue
        # Follow the net through port buffers to the registers on it.
        flops = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in nets[current]:
                if cell == "PIN":
                    continue
                if cell not in components:
                    failures.append(f"cell {cell} on the net of {port} is not placed")
                    continue
                master = components[cell][0]
                if FLOP.fullmatch(master) and pin == ("D" if pins[port][2] == "INPUT" else "Q"):
                    flops.append(cell)
                elif BUFFER.fullmatch(master):
                    todo.extend(name for other, name in cell_nets[cell] if other in ("A", "X", "Y"))
        if not flops:
            without.append(port)
            continue
        px, py, _ = pins[port]
        for flop in flops:
            master, x, y, orient = components[flop]
            width, height = sizes[master]
            distance = abs(x + width / 2 - px) + abs(y + height / 2 - py)
            flops_seen += 1
            if distance > worst.get(group, (-1.0,))[0]:
                worst[group] = (distance, flop, port)
            if distance > arguments.limit:
                failures.append(f"{flop.replace(chr(92), '')} stands {distance:.1f} um from its pin {port}, over {arguments.limit:.0f} um")
    for group, (distance, flop, port) in sorted(worst.items()):
        print(f"edge flops {group}: farthest {distance:.1f} um, {flop.replace(chr(92), '')} from {port}")
    print(f"edge flops: {flops_seen} registers on the ports' nets; ports that meet logic first: {' '.join(without) or 'none'}")
    if flops_seen == 0:
        failures.append("no edge flop found")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print("edge flop check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
