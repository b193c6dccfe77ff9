#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

UTILIZATION_TARGET = 0.62
# A revision may set its own start utilization in its settings (start_utilization).

UTILIZATION_TOLERANCE = 0.03
DERIVED_TOLERANCE = 0.002
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
CLOCK_PASS_PINS = {"A", "CLK"}


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Cell sizes and signal pin directions."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = words[1]
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                cell["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "status": None, "source": None}
        for index, word in enumerate(words):
            if word == "SOURCE":
                component["source"] = words[index + 1]
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
                component["orient"] = words[index + 5]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": words[words.index("NET") + 1], "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][name] = pin
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        routed = [words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW")]
        design["nets"][name] = {"connections": connections, "layers": routed}
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                design["special_layers"].add(words[index + 1])


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def unescape(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_outline(check, design, cells, settings):
    """Utilization at the start counts the netlist's cells and the macros, not what repair inserts."""
    core_area = float(settings["core_width"]) * float(settings["core_height"])
    start = 0.0
    placed = 0.0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if not check.expect(cell is not None, f"no LEF for {component['master']}"):
            continue
        width, height = cell["size"]
        placed += width * height
        inserted = component["source"] == "TIMING" or name.startswith(settings["scan_enable_prefix"])
        if not inserted:
            start += width * height
    print(f"utilization {start / core_area:.1%} at the start and {placed / core_area:.1%} as placed, "
          f"of a {settings['core_width']:.2f} x {settings['core_height']:.2f} um core")
    target = float(settings.get("start_utilization", UTILIZATION_TARGET))
    check.expect(abs(start / core_area - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {start / core_area:.1%} at the start is not within {UTILIZATION_TOLERANCE:.0%} of "
                 f"{target:.0%}")
    width = float(settings["core_width"])
    height = float(settings["core_height"])
    check.expect(1.4 <= width / height <= 1.6, f"core {width} x {height} um is not about 3:2")
    die = design["die"]
    check.expect(die[2] - die[0] > die[3] - die[1], "the long side does not run west to east")


def check_derived_outline(check, design, cells, settings):
    """An outline derived from the netlist: 62% (or the revision's start_utilization) at the start with the spare
    share, in lane bands of whole rows."""
    core_area = float(settings["core_width"]) * float(settings["core_height"])
    cell_area = 0.0
    macro_area = 0.0
    heights = {}
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or component["source"] == "TIMING" or name.startswith(settings["scan_enable_prefix"]):
            continue
        width, height = cell["size"]
        if cell["class"] == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
            heights[height] = heights.get(height, 0) + 1
    start = (cell_area * (1 + float(settings["spare_share"])) + macro_area) / core_area
    print(f"derived outline: {cell_area:.0f} um2 of cells with {float(settings['spare_share']):.0%} spares and "
          f"{macro_area:.0f} um2 of macros fill {start:.2%} of the core")
    target = float(settings.get("start_utilization", UTILIZATION_TARGET))
    check.expect(abs(start - target) <= DERIVED_TOLERANCE,
                 f"the outline is not derived from the netlist: {start:.2%} at the start with spares, not "
                 f"{target:.0%} within {DERIVED_TOLERANCE:.1%}")
    row_height = max(heights, key=heights.get)
    rows = float(settings["core_height"]) / int(settings["lane_count"]) / row_height
    check.expect(abs(rows - round(rows)) < 1e-3, f"a lane band is {rows:.2f} rows high, not a whole number")


def macro_boxes(design, cells):
    boxes = {}
    for name, component in design["components"].items():
        cell = cells[component["master"]]
        if cell["class"] != "BLOCK":
            continue
        width, height = cell["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / design["dbu"]
        y = component["y"] / design["dbu"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def lane_of(name):
    match = re.search(r"lane\D*(\d+)", unescape(name))
    return int(match.group(1)) if match else None


def check_macros(check, design, cells, settings, boxes):
    halo = float(settings["macro_halo"])
    core_x = float(settings["core_margin_x"])
    core_y = float(settings["core_margin_y"])
    core_top = core_y + float(settings["core_height"])
    band = float(settings["band_height"])
    west_strip = core_x + float(settings["west_strip_width"])
    lanes = int(settings["lane_count"])
    check.expect(len(boxes) == 5 * lanes, f"{len(boxes)} macros, expected {5 * lanes}")

    names = sorted(boxes)
    for first_index, first in enumerate(names):
        a = boxes[first]
        for second in names[first_index + 1:]:
            b = boxes[second]
            apart_x = max(a[0], b[0]) - min(a[2], b[2])
            apart_y = max(a[1], b[1]) - min(a[3], b[3])
            check.expect(max(apart_x, apart_y) >= 2 * halo - 0.01,
                         f"macros {unescape(first)} and {unescape(second)} are {max(apart_x, apart_y):.2f} um apart")

    for name, box in boxes.items():
        component = design["components"][name]
        master = component["master"]
        lane = lane_of(name)
        check.expect(box[0] >= west_strip, f"macro {unescape(name)} lies in the west strip")
        if not check.expect(lane is not None and 0 <= lane < lanes, f"macro {unescape(name)} is in no lane"):
            continue
        band_top = core_top - lane * band
        band_bottom = band_top - band
        in_band = box[1] >= band_bottom - 0.01 and box[3] <= band_top + 0.01
        check.expect(in_band, f"macro {unescape(name)} leaves the band of lane {lane}")
        if master in settings["observation_masters"]:
            wanted = ORIENTATIONS[settings["observation_orientation"]]
            check.expect(box[3] > band_top - band / 2, f"observation macro {unescape(name)} is not on its band's north side")
        else:
            wanted = ORIENTATIONS[settings["llr_orientation"]]
            check.expect(box[1] < band_bottom + band / 2, f"macro {unescape(name)} is not on its band's south side")
        check.expect(component["orient"] == wanted,
                     f"macro {unescape(name)} is {component['orient']}, expected {wanted} (pins facing its band)")

    for name, component in design["components"].items():
        if component.get("status") is None or cells[component["master"]]["class"] == "BLOCK":
            continue
        x = component["x"] / design["dbu"]
        y = component["y"] / design["dbu"]
        width, height = cells[component["master"]]["size"]
        for macro, box in boxes.items():
            if x + width > box[0] - halo + 0.01 and x < box[2] + halo - 0.01 and \
                    y + height > box[1] - halo + 0.01 and y < box[3] + halo - 0.01:
                check.expect(False, f"cell {unescape(name)} lies in the halo of {unescape(macro)}")
                break


def check_pins(check, design, settings, boxes):
    dbu = design["dbu"]
    die = design["die"]
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    observation_end = max(box[2] for name, box in boxes.items()
                          if design["components"][name]["master"] in settings["observation_masters"])
    llr_start = min(box[0] for name, box in boxes.items()
                    if design["components"][name]["master"] in settings["llr_row_masters"])
    sides = {"west": settings["west_pins"], "east": settings["east_pins"],
             "south": settings["south_pins"], "north": settings["north_pins"]}
    for name, pin in design["pins"].items():
        name = unescape(name)
        if pin.get("direction") == "INOUT" or name in ("VDD", "VSS"):
            for layer in pin["layers"]:
                check.expect(layer == SUPPLY_PIN_LAYER, f"supply pin {name} has a shape on {layer}")
            continue
        wanted = [side for side, patterns in sides.items() if matches(name, patterns)]
        if not check.expect(len(wanted) == 1, f"port {name} belongs to {len(wanted)} interfaces"):
            continue
        if not check.expect(pin["place"] is not None, f"port {name} is not placed"):
            continue
        x = pin["place"][0] / dbu
        y = pin["place"][1] / dbu
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        check.expect(side == wanted[0], f"port {name} is on the {side} edge, expected {wanted[0]}")
        if side == "south":
            check.expect(x < llr_start, f"port {name} is not west of the southern macro row")
        if side == "north":
            check.expect(x > observation_end, f"port {name} is not east of the northern macro rows")
        for layer in pin["layers"]:
            check.expect(layer in SIGNAL_LAYERS, f"port {name} has a shape on {layer}")


def check_layers(check, design, settings):
    bottom = settings["signal_layer_bottom"]
    top = settings["signal_layer_top"]
    check.expect(bottom in SIGNAL_LAYERS, f"signal layers start on {bottom}, outside Metal1 to Metal5")
    check.expect(top == TOP_SIGNAL_LAYER, f"signal layers end on {top}, not on {TOP_SIGNAL_LAYER}")
    check.expect(settings["top_supply_layer"] == SUPPLY_PIN_LAYER, f"supply pins are on {settings['top_supply_layer']}")
    check.expect(settings["strap_layer"] == SUPPLY_PIN_LAYER, f"core straps are on {settings['strap_layer']}")
    check.expect(CHIP_LAYER not in design["special_layers"], f"the power grid draws on {CHIP_LAYER}")
    for name, net in design["nets"].items():
        outside = [layer for layer in net["layers"] if layer not in SIGNAL_LAYERS]
        check.expect(not outside, f"net {unescape(name)} is routed on {outside[0] if outside else ''}")


def check_scan(check, design, cells, settings):
    pairs = settings["scan_flops"]
    scan_masters = set(pairs[1::2])
    components = design["components"]
    drivers = {}
    loads = {}
    pin_net = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            pin_net[(owner, pin)] = net_name
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                (drivers if direction == "INPUT" else loads).setdefault(net_name, []).append((owner, pin))
                continue
            master = components[owner]["master"] if owner in components else None
            direction = cells[master]["pins"].get(pin, "INPUT") if master in cells else "INPUT"
            (drivers if direction == "OUTPUT" else loads).setdefault(net_name, []).append((owner, pin))

    def clock_port(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None or not drivers.get(net):
                return None
            owner, pin = drivers[net][0]
            if owner == "PIN":
                return unescape(pin)
            passes = [candidate for candidate in CLOCK_PASS_PINS if (owner, candidate) in pin_net]
            if not passes:
                return None
            net = pin_net[(owner, sorted(passes)[-1])]
        return None

    flops = [name for name, component in components.items() if component["master"] in scan_masters]
    domain = {flop: clock_port(flop) for flop in flops}
    unswapped = [name for name, component in components.items() if component["master"] in pairs[0::2]
                 and component["master"] not in scan_masters]
    check.expect(not unswapped, f"{len(unswapped)} flops have no scan twin, such as {unescape(unswapped[0]) if unswapped else ''}")

    def reached(net):
        """Loads behind a net, through the buffers and inverters that repair puts in."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                master = components[owner]["master"] if owner in components else ""
                if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                    pending.extend(pin_net.get((owner, output)) for output in ("X", "Y"))
                elif pin == "A" and master.startswith("sg13g2_and2") and unescape(owner).startswith("scan_out_gate_"):
                    # The scan-enable AND in front of each scan output
                    pending.append(pin_net.get((owner, "X")))
                else:
                    found.append((owner, pin))
        return found

    count = int(settings["scan_chain_count"])
    shell_chain = int(settings["shell_scan_chain"])
    on_chain = set()
    for chain in range(count):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members = []
        ended = False
        while net is not None:
            behind = reached(net)
            if ("PIN", f"scan_out[{chain}]") in behind:
                ended = True
                break
            following = [owner for owner, pin in behind if pin == "SCD"]
            if len(following) != 1 or following[0] in on_chain:
                break
            flop = following[0]
            on_chain.add(flop)
            members.append(flop)
            net = pin_net.get((flop, "Q"))
        if not check.expect(members and ended, f"scan chain {chain} is broken after {len(members)} flops"):
            continue
        clocks = {domain[flop] for flop in members}
        wanted = "reg_clk" if chain == shell_chain else "clk"
        check.expect(clocks == {wanted}, f"scan chain {chain} mixes or misses its clock: {sorted(map(str, clocks))}")
        last = members[-1]
        data = pin_net.get((last, "D"))
        source = drivers.get(data, [("", "")])[0][0] if data else ""
        from_tie = source in components and components[source]["master"].startswith("sg13g2_tie")
        from_other = source in domain and domain[source] != domain[last]
        check.expect(not (from_tie or from_other), f"scan chain {chain} ends on a synchronizer's first stage")
        print(f"scan chain {chain}: {len(members)} flops on {wanted}")
    missing = [flop for flop in flops if flop not in on_chain]
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {unescape(missing[0]) if missing else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--derived-outline", action="store_true",
                        help="on the floorplan's DEF: hold the outline to 62%% (or start_utilization) of the netlist with its spare share, "
                             "in bands of whole rows")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    cells = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    die = design["die"]
    check = Check()

    # Outline of the layout against the one fixed in the settings
    width = (die[2] - die[0]) / design["dbu"] - 2 * float(settings["core_margin_x"])
    height = (die[3] - die[1]) / design["dbu"] - 2 * float(settings["core_margin_y"])
    check.expect(abs(width - float(settings["core_width"])) < 0.01 and abs(height - float(settings["core_height"])) < 0.01,
                 f"core {width:.2f} x {height:.2f} um is not the {float(settings['core_width']):.2f} x "
                 f"{float(settings['core_height']):.2f} um of the settings")
    settings["core_width"] = width
    settings["core_height"] = height
    settings["band_height"] = settings["core_height"] / int(settings["lane_count"])
    if arguments.derived_outline:
        check_derived_outline(check, design, cells, settings)
    else:
        check_outline(check, design, cells, settings)
        boxes = macro_boxes(design, cells)
        check_macros(check, design, cells, settings, boxes)
        check_pins(check, design, settings, boxes)
        check_layers(check, design, settings)
        check_scan(check, design, cells, settings)

    for failure in check.failures[:50]:
        print(f"FAIL {failure}")
    if len(check.failures) > 50:
        print(f"FAIL and {len(check.failures) - 50} more")
    print("floorplan check " + ("failed" if check.failures else "passed"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
