#!/usr/bin/env python3
"""Failing cases of the front-end XOR: a copy of a GDS with one shape moved, a layer dropped or the top renamed."""

import argparse

import pya


def parse_layer(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def move_one_shape(layout, cell_name, layer, dx_um):
    top = layout.top_cell()
    master = layout.cell(cell_name)
    layer_index = layout.find_layer(*layer)
    if master is None or layer_index is None or master.shapes(layer_index).is_empty():
        raise SystemExit(f"{cell_name} has no shape on {layer[0]}/{layer[1]}")
    instance = next((each for each in top.each_inst() if each.cell_index == master.cell_index()), None)
    if instance is None:
        raise SystemExit(f"{cell_name} is not placed in {top.name}")

    # Only this instance gets the moved shape, so the flat layout changes in one place.
    copy = master.dup()
    copy.name = f"{cell_name}_moved"
    shape = next(iter(copy.shapes(layer_index).each()))
    before = shape.bbox()
    shape.transform(pya.Trans(round(dx_um / layout.dbu), 0))
    instance.cell_index = copy.cell_index()

    position = instance.dcplx_trans.disp
    print(f"moved {layer[0]}/{layer[1]} shape {before} of {cell_name} by {dx_um} um, "
          f"in the instance at ({position.x:.3f}, {position.y:.3f}) um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-layer", type=parse_layer, help="LAYER/DATATYPE of the shape to move")
    parser.add_argument("--cell", help="cell master whose first placement gets the moved shape")
    parser.add_argument("--dx-um", type=float, default=0.1)
    parser.add_argument("--drop-layer", type=parse_layer, help="LAYER/DATATYPE to delete from every cell")
    parser.add_argument("--top", help="new name of the top cell")
    arguments = parser.parse_args()

    layout = pya.Layout()
    layout.read(arguments.gds)

    if arguments.move_layer:
        move_one_shape(layout, arguments.cell, arguments.move_layer, arguments.dx_um)

    if arguments.drop_layer:
        layer_index = layout.find_layer(*arguments.drop_layer)
        if layer_index is None:
            raise SystemExit(f"no layer {arguments.drop_layer[0]}/{arguments.drop_layer[1]} to drop")
        layout.delete_layer(layer_index)
        print(f"dropped layer {arguments.drop_layer[0]}/{arguments.drop_layer[1]}")

    if arguments.top:
        print(f"top cell {layout.top_cell().name} renamed {arguments.top}")
        layout.top_cell().name = arguments.top

    layout.write(arguments.out)


if __name__ == "__main__":
    main()
