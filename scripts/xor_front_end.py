#!/usr/bin/env python3
"""XOR of two GDS files on every layer below Metal1, for a respin that changes only metal and vias."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Front-end layers by the kit's names, each with every datatype the layer properties give it
FRONT_END = [
    # wells and buried layers
    "Substrate", "NWell", "PWell", "nBuLay", "nBuLayCut", "RedBuLay", "isoNWell",
    # active, gate oxide and poly
    "Activ", "ThickGateOx", "GatPoly", "PolyRes", "SalBlock",
    # implants
    "pSD", "nSD", "EXTBlock", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    # bipolar module
    "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo", "ColOpen", "ColWind",
    # contact
    "Cont",
]

SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
LISTED_DIFFERENCES = 5


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = SOURCE.match((entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read_gds(path, label, failures):
    if not os.path.isfile(path):
        failures.append(f"{label} {path} does not exist")
        return None
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        failures.append(f"{label} {path} can't be read: {str(error).splitlines()[0]}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        failures.append(f"{label} {path} has {len(tops)} top cells ({', '.join(tops[:5])}), not one")
        return None
    return layout


# Flat shape counts by multiplying each cell's shapes by its placements in the top cell
def flat_counts(layout):
    placements = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = texts = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
            shapes += count * (cell_shapes.size() - cell_texts)
            texts += count * cell_texts
        if shapes or texts:
            counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def deep_layer(layout, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region(), pya.Region()
    shapes = layout.top_cell().begin_shapes_rec(index)
    texts = pya.Texts(layout.top_cell().begin_shapes_rec(index), store)
    return pya.Region(shapes, store), texts.polygons(1)


def describe(region, dbu, limit):
    boxes = []
    iterator = region.begin_shapes_rec()
    shapes, transformation = iterator if isinstance(iterator, (tuple, list)) else (iterator, pya.ICplxTrans())
    while not shapes.at_end() and len(boxes) < limit:
        box = shapes.shape().bbox().transformed(transformation * shapes.trans())
        boxes.append(f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})")
        shapes.next()
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier revision (A0)")
    parser.add_argument("after", help="GDS of the respin (A1)")
    parser.add_argument("--layer-properties", required=True, help="the kit's .lyp, for layer names")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()
    failures = []

    try:
        names = read_layer_names(arguments.layer_properties)
    except (OSError, ElementTree.ParseError) as error:
        failures.append(f"the layer properties can't be read: {error}")
        finish(failures, [], start)
    front_end_numbers = {}
    for (layer, datatype), name in names.items():
        base = name.split(".")[0]
        if base in FRONT_END:
            front_end_numbers.setdefault(layer, base)
    missing = [name for name in FRONT_END if name not in front_end_numbers.values()]
    if missing:
        failures.append(f"the layer properties name no {', '.join(missing)}")

    layouts = {}
    for label, path in (("before", arguments.before), ("after", arguments.after)):
        layouts[label] = read_gds(path, label, failures)
    if None in layouts.values():
        finish(failures, [], start)

    before, after = layouts["before"], layouts["after"]
    for label, layout in layouts.items():
        print(f"{label}: {getattr(arguments, label)}, top cell {layout.top_cell().name}, {layout.cells()} cells, "
              f"dbu {layout.dbu} um")
    if before.top_cell().name != after.top_cell().name:
        failures.append(f"top cells differ: {before.top_cell().name} before, {after.top_cell().name} after")
    if abs(before.dbu - after.dbu) > 1e-12:
        failures.append(f"database units differ: {before.dbu} um before, {after.dbu} um after")
        finish(failures, [], start)

    counts = {label: flat_counts(layout) for label, layout in layouts.items()}

    # A layer the kit doesn't name can't be placed above or below Metal1.
    present = set(counts["before"]) | set(counts["after"])
    for key in sorted(present):
        if key[0] not in front_end_numbers and key not in names:
            failures.append(f"layer {key[0]}/{key[1]} is not in the kit's layer properties")

    checked = sorted({key for key in names if key[0] in front_end_numbers} |
                     {key for key in present if key[0] in front_end_numbers})
    unchecked = sorted(present - set(checked))

    store = pya.DeepShapeStore()
    store.threads = arguments.threads
    print(f"{'layer':<22}{'gds':>8}{'before':>14}{'after':>14}{'xor':>10}  result")
    results = []
    empty = []
    for key in checked:
        name = names.get(key, f"{front_end_numbers[key[0]]}.{key[1]}")
        shapes_before, texts_before = counts["before"].get(key, (0, 0))
        shapes_after, texts_after = counts["after"].get(key, (0, 0))
        if not (shapes_before or texts_before or shapes_after or texts_after):
            empty.append(f"{name} {key[0]}/{key[1]}")
            continue

        polygons_before, labels_before = deep_layer(before, key, store)
        polygons_after, labels_after = deep_layer(after, key, store)
        difference = polygons_before ^ polygons_after
        label_difference = labels_before ^ labels_after
        xor_count = difference.count() + label_difference.count()

        if (shapes_before or texts_before) and not (shapes_after or texts_after):
            result = "FAIL, only before"
        elif (shapes_after or texts_after) and not (shapes_before or texts_before):
            result = "FAIL, only after"
        elif xor_count:
            result = "FAIL"
        else:
            result = "ok"
        text_note = f" ({texts_before} and {texts_after} texts)" if texts_before or texts_after else ""
        print(f"{name:<22}{key[0]:>4}/{key[1]:<3}{shapes_before:>14,}{shapes_after:>14,}{xor_count:>10,}  {result}"
              f"{text_note}")
        if result != "ok":
            for box in describe(difference, before.dbu, LISTED_DIFFERENCES):
                print(f"  difference at {box} um")
            failures.append(f"{name} {key[0]}/{key[1]} {result[6:] or 'differs'}, {xor_count:,} polygons in the XOR")
        results.append(name)

    print(f"empty in both ({len(empty)}): {', '.join(empty)}")
    others = [f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in unchecked]
    print(f"not checked, above Metal1 or markers ({len(others)}): {', '.join(others)}")
    if not results:
        failures.append("neither file has a shape on a front-end layer")
    finish(failures, results, start)


def finish(failures, results, start):
    seconds = time.time() - start
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"xor_front_end: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}, in {seconds:.0f} s")
        sys.exit(1)
    print(f"xor_front_end: PASS, {len(results)} front-end layers equal ({', '.join(results)}), in {seconds:.0f} s")
    sys.exit(0)


if __name__ == "__main__":
    main()
