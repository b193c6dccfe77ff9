#!/usr/bin/env python3
"""Hold the spare cells of a placed or routed DEF to the spare-cell targets."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check, read_def, read_lef, unescape  # noqa: E402

SHARE_TARGET = 0.02
REACH_UM = 60.0
FLOPS_PER_GROUP = 2
LANES = 3
PHYSICAL_CELLS = ("sg13g2_fill", "sg13g2_decap")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
CLOCK_GATE = "sg13g2_slgcp"
# Anchored groups: name, the lane's flops that the group must reach, and the gate that clocks its spare flops
DEFAULT_ANCHORS = ["acs:u_inner.state_metric:u_clock_gate", "decision:u_decision_reg.:u_clock_gate"]
GRID_GATE = "u_clock_gate"


def connectivity(design):
    """Net of each instance pin, and the pins of each net."""
    pin_net = {}
    net_pins = {}
    for net, data in design["nets"].items():
        pins = [(unescape(instance), pin) for instance, pin in data["connections"]]
        pins = [(instance, pin) for instance, pin in pins if instance == "PIN" or instance in design["components"]]
        net_pins[net] = pins
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    return pin_net, net_pins


def driver(net_pins, cells, components, net):
    for instance, pin in net_pins.get(net, []):
        if instance == "PIN":
            continue
        if cells[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
            return instance, pin
    return None


def trace_back(design, cells, pin_net, net_pins, instance, pin, through, depth=64):
    """Follows a pin back through single-input cells whose input is one of 'through'; returns the first other driver."""
    components = design["components"]
    for _ in range(depth):
        net = pin_net.get((instance, pin))
        if net is None:
            return None
        if any(name == "PIN" for name, _ in net_pins[net]):
            return ("PIN", net)
        source = driver(net_pins, cells, components, net)
        if source is None:
            return None
        master = cells[components[source[0]]["master"]]
        inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
        if len(inputs) != 1 or inputs[0] not in through:
            return source
        instance, pin = source[0], inputs[0]
    return None


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def location(design, cells, name):
    component = design["components"][name]
    width, height = cells[component["master"]]["size"]
    dbu = design["dbu"]
    return (component["x"] / dbu + width / 2, component["y"] / dbu + height / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--anchor", action="append",
                        help="KIND:FLOPS:GATE, a group spare_KIND_laneN within reach of lane N's flops named FLOPS*, "
                             "its spare flops on lane N's GATE (default: A0's groups)")
    parser.add_argument("--grid-gate", action="append",
                        help="gate of a lane that may clock the grid groups' spare flops (default: the lane gate)")
    parser.add_argument("--lanes", type=int, default=LANES, help=f"lanes of the design (default: {LANES})")
    parser.add_argument("--revision-ties", action="store_true",
                        help="hold the ID's revision tie cells instead of A0's cells for the metal-only respin")
    args = parser.parse_args()
    lanes = args.lanes
    anchors = [entry.split(":") for entry in (args.anchor or DEFAULT_ANCHORS)]
    kinds_pattern = "|".join(re.escape(kind) for kind, _, _ in anchors)
    group_pattern = re.compile(rf"^(spare_(?:(?:{kinds_pattern})_lane\d+|grid_\d+))_")

    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    design["components"] = {unescape(name): data for name, data in design["components"].items()}
    components = design["components"]
    pin_net, net_pins = connectivity(design)
    check = Check()

    # Share of cell area
    cell_area = 0.0
    spare_area = 0.0
    groups = {}
    for name, component in components.items():
        cell = cells[component["master"]]
        if cell["class"] == "BLOCK" or component["master"].startswith(PHYSICAL_CELLS):
            continue
        area = cell["size"][0] * cell["size"][1]
        cell_area += area
        match = group_pattern.match(name)
        if match:
            spare_area += area
            groups.setdefault(match.group(1), []).append(name)
    share = spare_area / cell_area if cell_area else 0.0
    print(f"spare cells: {sum(len(members) for members in groups.values())} in {len(groups)} groups, "
          f"{spare_area:.0f} um2, {share:.2%} of {cell_area:.0f} um2 of cells")
    check.expect(share >= SHARE_TARGET, f"spare share {share:.2%} is under {SHARE_TARGET:.0%}")

    # Groups: kinds, tied inputs, scan flops on a lane clock and in a chain
    grid_gates = set(args.grid_gate or [GRID_GATE])
    gate_names = {gate for _, _, gate in anchors} | grid_gates
    lane_gates = {f"gen_lane[{lane}].u_lane.{gate}.u_gate": (lane, gate) for lane in range(lanes) for gate in gate_names}
    group_gates = {f"spare_{kind}_lane{lane}": (lane, gate) for kind, _, gate in anchors for lane in range(lanes)}
    for group, members in sorted(groups.items()):
        flops = [name for name in members if SCAN_FLOP.match(components[name]["master"])]
        logic = [name for name in members if name not in flops and not components[name]["master"].startswith(TIE_CELLS)]
        kinds = {components[name]["master"] for name in logic}
        check.expect(len(flops) >= FLOPS_PER_GROUP, f"{group}: {len(flops)} scan flops")
        check.expect(len(kinds) >= 4, f"{group}: only {len(kinds)} kinds of logic cell")
        for name in logic:
            master = cells[components[name]["master"]]
            for pin, direction in master["pins"].items():
                if direction != "INPUT":
                    continue
                net = pin_net.get((name, pin))
                source = driver(net_pins, cells, components, net) if net else None
                check.expect(source is not None and components[source[0]]["master"].startswith(TIE_CELLS),
                             f"{name}/{pin} is not tied")
        for name in flops:
            gate = trace_back(design, cells, pin_net, net_pins, name, "CLK", {"A"})
            on_gate = gate is not None and gate[0] in lane_gates
            check.expect(on_gate, f"{name} is not clocked by a lane clock gate")
            if on_gate and group in group_gates:
                check.expect(lane_gates[gate[0]] == group_gates[group],
                             f"{name} is clocked by {gate[0]}, not by lane {group_gates[group][0]}'s {group_gates[group][1]}")
            elif on_gate:
                check.expect(lane_gates[gate[0]][1] in grid_gates, f"{name} is clocked by {gate[0]}, not by a lane gate")
            chain_in = trace_back(design, cells, pin_net, net_pins, name, "SCD", {"A"})
            check.expect(chain_in is not None and (chain_in[0] == "PIN" or chain_in[1] == "Q"),
                         f"{name}/SCD is not on a scan chain")
            loads = net_pins.get(pin_net.get((name, "Q")), [])
            check.expect(any(pin == "SCD" or instance == "PIN" for instance, pin in loads)
                         or any(cells[components[instance]["master"]]["pins"].get("A") == "INPUT"
                                for instance, pin in loads if instance != "PIN"),
                         f"{name}/Q leads to no scan input")

    # Reach of the groups at each lane's add-compare-select and decision register
    for lane in range(lanes):
        prefix = f"gen_lane[{lane}].u_lane."
        anchor_flops = {
            kind: [name for name in components if name.startswith(prefix + flops)
                   and SCAN_FLOP.match(components[name]["master"])]
            for kind, flops, _ in anchors
        }
        for kind, names in anchor_flops.items():
            group = f"spare_{kind}_lane{lane}"
            if not check.expect(names, f"lane {lane} has no {kind} flops"):
                continue
            if not check.expect(group in groups, f"no group {group}"):
                continue
            target = centroid([location(design, cells, name) for name in names])
            place = centroid([location(design, cells, name) for name in groups[group]])
            distance = math.dist(target, place)
            print(f"{group}: {distance:.1f} um from the centroid of {len(names)} {kind} flops")
            check.expect(distance <= REACH_UM, f"{group} is {distance:.1f} um from lane {lane}'s {kind} flops")

    # Revision bits of the ID, one tie cell each, which a metal-only respin moves to the other tie
    # Synthesis joins equal constant nets, so the bits of one value may share one tie's net; each bit keeps a load of
    # its own on that net, and the four loads must be there.
    if args.revision_ties:
        loads = 0
        for bit in range(4):
            tie = f"u_cfg.u_revision_tie_{bit}"
            master = components.get(tie, {}).get("master", "")
            check.expect(master.startswith(TIE_CELLS), f"{tie} is missing or not a tie cell")
            pin = "L_HI" if master.startswith("sg13g2_tiehi") else "L_LO"
            tie_loads = [instance for instance, _ in net_pins.get(pin_net.get((tie, pin)), []) if instance != tie]
            loads += len(tie_loads)
            if master:
                print(f"{tie}: {master}, {len(tie_loads)} loads")
        check.expect(loads >= 4, f"the revision ties drive {loads} loads, fewer than the field's 4 bits")
        lanes_with_respin_cells = []
    else:
        lanes_with_respin_cells = range(lanes)

    # Cells that the metal-only respin rewires
    for lane in lanes_with_respin_cells:
        prefix = f"gen_lane[{lane}].u_lane."
        tie = prefix + "u_inner.u_offset_tie"
        net = pin_net.get((tie, "L_LO"))
        loads = [(instance, pin) for instance, pin in net_pins.get(net, []) if instance != tie]
        offsets = [instance for instance, pin in loads if pin == "B1" and ".u_offset_bit_s" in instance]
        check.expect(len(offsets) == 8 and len(loads) == 8,
                     f"{tie} drives {len(offsets)} offset cells and {len(loads)} pins, not 8 and 8")
        check.expect(prefix + "u_changed_tie" in components, f"{prefix}u_changed_tie is missing")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print("spares: " + ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
