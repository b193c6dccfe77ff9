#!/usr/bin/env python3
"""Copy of a views folder whose LEF and GDS have one pin moved to another layer, and optionally a shape added on a
layer that must stay free."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from copy_views import copy_views  # noqa: E402

DESIGN = "cpm_rx"


def layer_numbers(path):
    """{name: (layer, datatype)} of the kit's layer properties, such as Metal3.pin."""
    numbers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if source and name:
            numbers[name] = (int(source.group(1)), int(source.group(2)))
    return numbers


def move_lef_pin(source, target, pin, layer):
    inside = moved = False
    with open(source) as lef, open(target, "w") as out:
        for line in lef:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                line = re.sub(r"LAYER \S+", f"LAYER {layer}", line)
                moved = True
            out.write(line)
    return moved


def mutate_gds(source, target, numbers, pin, layer, free_layer):
    layout = pya.Layout()
    layout.read(source)
    top = layout.top_cell()
    moved = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        name = next((name for name, number in numbers.items() if number == (info.layer, info.datatype)), "")
        if not name.endswith((".pin", ".text", ".label")):
            continue
        purpose = name.split(".", 1)[1]
        to_index = layout.layer(*numbers[f"{layer}.{purpose}"])
        for shape in list(top.shapes(index).each()):
            label = shape.text.string if shape.is_text() else shape.property(1)
            if label == pin:
                top.shapes(to_index).insert(shape)
                top.shapes(index).erase(shape)
                moved += 1
    if free_layer:
        box = top.bbox()
        top.shapes(layout.layer(*numbers[f"{free_layer}.drawing"])).insert(
            pya.Box(box.center().x - 5000, box.center().y - 5000, box.center().x + 5000, box.center().y + 5000))
    layout.write(target)
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--to-layer", required=True)
    parser.add_argument("--add-layer", help="layer that gets a 10 um square at the centre of the top cell")
    args = parser.parse_args()
    copy_views(args.views, args.out, {})
    for kind in ("lef", "gds"):
        os.remove(os.path.join(args.out, f"{DESIGN}.{kind}"))
    if not move_lef_pin(os.path.join(args.views, f"{DESIGN}.lef"), os.path.join(args.out, f"{DESIGN}.lef"),
                        args.pin, args.to_layer):
        print(f"mutate_layout_views: no LEF pin {args.pin}")
        return 1
    moved = mutate_gds(os.path.join(args.views, f"{DESIGN}.gds"), os.path.join(args.out, f"{DESIGN}.gds"),
                       layer_numbers(args.layer_properties), args.pin, args.to_layer, args.add_layer)
    if not moved:
        print(f"mutate_layout_views: no GDS pin shape or label {args.pin}")
        return 1
    print(f"mutate_layout_views: {args.pin} moved to {args.to_layer} in the LEF and in {moved} GDS shapes"
          + (f", a shape added on {args.add_layer}" if args.add_layer else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
