# GDS of the routed design: the DEF streamed by the kit's layer map, with the cells' and SRAMs' layouts merged in
# Run by: klayout -zz -r flow/gds.py -rd def_file=DEF -rd lefs="LEF ..." -rd cells="GDS ..." -rd tech=LYT -rd out=GDS

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The map file and LEF paths would otherwise count from the DEF's folder, and vias would be lost with a warning only.
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells: the LEF abstracts give way to the kit's layouts
macros = set()
for path in lefs.split():
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macros.add(words[1])
used = {layout.cell(index).name for index in top.each_child_cell()} & macros
for name in used:
    layout.cell(name).clear()
for path in cells.split():
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    print(f"gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out} with {len(used)} cell masters")
