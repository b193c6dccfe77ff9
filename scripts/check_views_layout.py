#!/usr/bin/env python3
"""Pins, obstructions and free layers of a revision's LEF and GDS views, against the pin tables of the integration
notes."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

DESIGN = "cpm_rx"
EDGES = ("west", "east", "south", "north")
# Layers as the integration notes give them ("Outline"): signals on Metal1 to Metal5, the grid on Metal5 and
# TopMetal1, and TopMetal2 left to the chip
USED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
FREE_LAYER = "TopMetal2"
EDGE_TOLERANCE_UM = 0.01
LISTED = 12

SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")


def expand(port):
    """Bit names of a table entry such as smp_i[9:0] or scan_in[15,9:1]."""
    found = re.fullmatch(r"(\w+)\[([\d,:]+)\]", port)
    if not found:
        return [port]
    bits = []
    for item in found.group(2).split(","):
        ends = [int(end) for end in item.split(":")]
        step = 1 if ends[-1] >= ends[0] else -1
        bits += list(range(ends[0], ends[-1] + step, step))
    return [f"{found.group(1)}[{bit}]" for bit in bits]


def read_pin_tables(path, failures, revision=None):
    """{port: (edge, layer)} from the pin tables, and the supply pins' layer and shape count, of the whole notes or
    of one revision's section."""
    with open(path) as notes:
        text = notes.read()
    underline = "-"
    if revision:
        part = re.search(rf"^{re.escape(revision)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
        if not part:
            failures.append(f"{path} has no section '{revision}'")
            return {}, None
        text = part.group(1)
        underline = "~"
    section = re.search(rf"^Pins[^\n]*\n{underline}+\n(.*?)^\S[^\n]*\n{underline}+\n", text, re.M | re.S)
    if not section:
        failures.append(f"{path} has no section 'Pins'")
        return {}, None
    pins = {}
    captions = list(re.finditer(r"^(.+), (west|east|south|north) edge \((\d+) pins\):$", section.group(1), re.M))
    if not captions:
        failures.append(f"{path}: no pin table found under 'Pins'")
    for number, caption in enumerate(captions):
        end = captions[number + 1].start() if number + 1 < len(captions) else len(section.group(1))
        rows = 0
        rules = 0
        for line in section.group(1)[caption.end():end].splitlines():
            words = line.split()
            if words and set(words[0]) == {"="}:
                rules += 1
                continue
            # A simple table: rule, heading, rule, rows, rule
            if rules != 2 or not words:
                continue
            if len(words) < 3 or words[2] not in USED_LAYERS:
                failures.append(f"{path}: unparsed pin table line '{line}'")
                continue
            for bit in expand(words[0]):
                pins[bit] = (caption.group(2), words[2])
                rows += 1
        if rows != int(caption.group(3)):
            failures.append(f"{path}: table '{caption.group(1)}' lists {rows} pins, its caption {caption.group(3)}")
    # Both supply nets with one count, or each with its own
    supply = re.search(r"``VDD`` and ``VSS`` each have one pin of (\d+) (\w+) shapes", text)
    if supply:
        return pins, (supply.group(2), {"VDD": int(supply.group(1)), "VSS": int(supply.group(1))})
    supply = re.search(r"``VDD`` has one pin of (\d+) (\w+) shapes and ``VSS`` one of (\d+)", text)
    if supply:
        return pins, (supply.group(2), {"VDD": int(supply.group(1)), "VSS": int(supply.group(3))})
    failures.append(f"{path}: no supply pin layer found under 'Supply'")
    return pins, None


def read_lef(path, failures):
    """Die size, pins with their layers and rectangles, and obstruction layers of the view's macro."""
    size = None
    pins = {}
    obstructions = {}
    block = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] in ("PORT", "OBS"):
                block, layer = words[0], None
            elif words[0] == "LAYER" and block:
                layer = words[1]
                if block == "OBS":
                    obstructions.setdefault(layer, 0)
            elif words[0] in ("RECT", "POLYGON") and block and layer:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                if block == "PORT":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions[layer] += 1
            elif words[0] == "END":
                if len(words) == 1:
                    block = layer = None
                elif pin and words[1] == pin:
                    pin = None
    if size is None:
        failures.append(f"{path} has no SIZE")
    return size, pins, obstructions


def edge_of(box, size):
    x0, y0, x1, y1 = box
    touches = {"west": x0 <= EDGE_TOLERANCE_UM, "east": x1 >= size[0] - EDGE_TOLERANCE_UM,
               "south": y0 <= EDGE_TOLERANCE_UM, "north": y1 >= size[1] - EDGE_TOLERANCE_UM}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def check_lef(path, expected, supply, failures):
    size, pins, obstructions = read_lef(path, failures)
    if size is None:
        return None
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - set(signals)):
        failures.append(f"LEF has no pin {name}")
    for name in sorted(set(signals) - set(expected)):
        failures.append(f"LEF pin {name} is in no pin table of the integration notes")
    for name in sorted(set(signals) & set(expected)):
        edge, layer = expected[name]
        shapes = signals[name]["shapes"]
        if not shapes:
            failures.append(f"LEF pin {name} has no shape")
            continue
        for shape_layer, box in shapes:
            if shape_layer != layer:
                failures.append(f"LEF pin {name} is on {shape_layer}, not {layer}")
            if edge_of(box, size) != edge:
                failures.append(f"LEF pin {name} at {box} is not on the {edge} edge")
    if supply:
        for name in ("VDD", "VSS"):
            shapes = pins.get(name, {}).get("shapes", [])
            layers = sorted({layer for layer, box in shapes})
            if layers != [supply[0]] or len(shapes) != supply[1][name]:
                failures.append(f"LEF supply pin {name} has {len(shapes)} shapes on {', '.join(layers) or 'no layer'}, "
                                f"not {supply[1][name]} on {supply[0]}")
    for layer in USED_LAYERS:
        if not obstructions.get(layer):
            failures.append(f"LEF has no obstruction on {layer}")
    on_free = [name for name, pin in pins.items() if any(layer == FREE_LAYER for layer, box in pin["shapes"])]
    if on_free or obstructions.get(FREE_LAYER):
        failures.append(f"LEF has shapes on {FREE_LAYER} (pins: {', '.join(on_free) or 'none'}, "
                        f"obstructions: {obstructions.get(FREE_LAYER, 0)})")
    print(f"LEF: {len(signals)} signal pins, {len(pins) - len(signals)} supply pins, obstructions on "
          f"{', '.join(layer for layer in obstructions)}")
    return size


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = SOURCE.match((entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def check_gds(path, names, expected, size, failures):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append(f"GDS {path} can't be read: {str(error).splitlines()[0]}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        failures.append(f"GDS top cells are {', '.join(tops)}, not {DESIGN}")
        return
    top = layout.top_cell()
    numbers = {name.split(".")[0]: number for (number, datatype), name in names.items()}
    free_number = numbers.get(FREE_LAYER)
    if free_number is None:
        failures.append(f"the layer properties give no {FREE_LAYER}")

    labels = {}
    free_shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == free_number:
            free_shapes += sum(1 for _ in top.begin_shapes_rec(index).each())
        name = names.get((info.layer, info.datatype), "")
        if not name.endswith((".pin", ".text", ".label")):
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((name.split(".")[0], point.x * layout.dbu,
                                                                  point.y * layout.dbu))
    if free_shapes:
        failures.append(f"GDS has {free_shapes} shapes on {FREE_LAYER}")
    for port in sorted(expected):
        edge, layer = expected[port]
        if port not in labels:
            failures.append(f"GDS has no label {port}")
            continue
        for label_layer, x, y in labels[port]:
            if label_layer != layer:
                failures.append(f"GDS label {port} is on {label_layer}, not {layer}")
            nearest = min(EDGES, key=lambda side: {"west": x, "east": size[0] - x, "south": y,
                                                   "north": size[1] - y}[side])
            if nearest != edge:
                failures.append(f"GDS label {port} at ({x:.2f}, {y:.2f}) is not at the {edge} edge")
    print(f"GDS: {len(labels)} labels, {free_shapes} shapes on {FREE_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--pins", required=True, help="integration notes with the pin tables")
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp, for GDS layer numbers")
    parser.add_argument("--revision", help="section of the integration notes that holds the revision's own pin tables")
    args = parser.parse_args()
    start = time.time()
    failures = []

    paths = {kind: os.path.join(args.views, f"{DESIGN}.{kind}") for kind in ("lef", "gds")}
    for path in [args.pins, args.layer_properties, *paths.values()]:
        if not os.path.isfile(path):
            failures.append(f"{path} does not exist")
    if not failures:
        expected, supply = read_pin_tables(args.pins, failures, args.revision)
        print(f"pin tables: {len(expected)} signal pins")
        size = check_lef(paths["lef"], expected, supply, failures)
        if size:
            check_gds(paths["gds"], read_layer_names(args.layer_properties), expected, size, failures)

    for failure in failures[:LISTED]:
        print(f"FAIL {failure}")
    if len(failures) > LISTED:
        print(f"FAIL and {len(failures) - LISTED} more")
    print(f"layout views: {'FAIL' if failures else 'PASS'} ({args.views}, {time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
