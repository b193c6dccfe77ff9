"""Placement picture with each unit in its own colour, from the data that flow/unit_picture.tcl writes."""

import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

data_path, picture_path = sys.argv[1], sys.argv[2]
picture_width = 1600

# Units
# The lane units take one hue a unit, darkest in lane 0, since the lanes lie in separate bands.
lane_units = [
    ("u_laurent_filter", "Laurent filter", ["#1f4e9c", "#4a86d8", "#9cc2f2"]),
    ("u_inner", "inner SISO", ["#a8231c", "#e0533d", "#f5a290"]),
    ("u_outer", "outer SISO", ["#1c6e33", "#3fae5a", "#98dba6"]),
    ("u_decision_reg", "decision register", ["#5f2d86", "#9a5fc7", "#d2b0ee"]),
]
# Lanes, from the SRAMs that the data names
lane_count = 1 + max(int(found) for found in re.findall(r"^sram \S*gen_lane\\?\[(\d)", open(data_path).read(), re.M))
units = []
for lane in range(lane_count):
    for module, title, colours in lane_units:
        units.append((f"lane{lane}.{module}", f"{title}, lane {lane}", colours[lane]))
units += [
    ("lane_other", "lane control and memory wrappers", "#d9cfb4"),
    ("dispatcher", "dispatcher", "#a0612b"),
    ("output", "output unit", "#00a0a0"),
    ("registers", "register port and configuration", "#e055a8"),
    ("spares", "spare-cell groups", "#484848"),
    ("other", "clock tree, resets, scan and port buffers", "#a8a8a8"),
]
unit_index = {key: index for index, (key, _, _) in enumerate(units)}
other = unit_index["other"]

lane_pattern = re.compile(r"gen_lane\[(\d)\]\.u_lane\.(\w+)")


def unit_of(name):
    name = name.replace("\\", "")
    match = lane_pattern.match(name)
    if match:
        key = f"lane{match.group(1)}.{match.group(2)}"
        return unit_index.get(key, unit_index["lane_other"])
    if name.startswith("u_dispatcher."):
        return unit_index["dispatcher"]
    if name.startswith("u_out."):
        return unit_index["output"]
    if name.startswith(("u_reg_port.", "u_cfg.")):
        return unit_index["registers"]
    if name.startswith("spare_"):
        return unit_index["spares"]
    if name.startswith(("u_core_reset.", "u_reg_reset.", "scan_enable_", "scan_out_", "clkbuf_")):
        return other
    return None


# Data
cells = []
cell_units = []
srams = []
nets = []
paths = []
for line in open(data_path):
    fields = line.split()
    kind = fields[0]
    if kind == "die":
        die = db.DBox(*map(float, fields[1:5]))
    elif kind == "cell":
        cells.append(db.DBox(*map(float, fields[2:6])))
        cell_units.append(unit_of(fields[1]))
    elif kind == "sram":
        srams.append((fields[1].replace("\\", ""), fields[2], db.DBox(*map(float, fields[3:7]))))
    elif kind == "net":
        nets.append((unit_of(fields[1]), [int(member) for member in fields[2:]]))
    elif kind == "path":
        paths.append({"check": fields[1], "corner": fields[2], "slack": float(fields[3]), "points": []})
    elif kind == "point":
        paths[-1]["points"].append((fields[1].replace("\\", ""), float(fields[2]), float(fields[3])))
# A placed layout (data marked "placed") is drawn without paths; a routed one needs its setup and hold path.
placed = any(line.split()[:1] == ["placed"] for line in open(data_path))
if not placed and (len(paths) != 2 or not all(path["points"] for path in paths)):
    sys.exit("unit picture: the data holds no setup and hold path")

# Unnamed cells
# Synthesis names most gates by number, so a gate takes the unit that most of its neighbours on nets of up to 16
# pins already have, wave by wave outwards from the named flops and nets. Wider nets (resets, enables) are left out
# because they join units.
fanout_limit = 16
cell_nets = [[] for _ in cells]
for net_index, (_, members) in enumerate(nets):
    if len(members) <= fanout_limit:
        for member in members:
            cell_nets[member].append(net_index)
named = sum(unit is not None for unit in cell_units)
while True:
    votes = {}
    for index, unit in enumerate(cell_units):
        if unit is not None:
            continue
        count = Counter()
        for net_index in cell_nets[index]:
            net_unit, members = nets[net_index]
            if net_unit is not None and net_unit != other:
                count[net_unit] += 2
            for member in members:
                member_unit = cell_units[member]
                if member_unit is not None and member_unit != other:
                    count[member_unit] += 1
        if count:
            votes[index] = count.most_common(1)[0][0]
    if not votes:
        break
    for index, unit in votes.items():
        cell_units[index] = unit
unreached = sum(unit is None for unit in cell_units)
cell_units = [other if unit is None else unit for unit in cell_units]
totals = Counter(cell_units)
print(f"unit picture: {len(cells)} cells, {named} named, {unreached} not reached from a named cell")
for index, (_, title, _) in enumerate(units):
    print(f"  {title:45s} {totals[index]:7d}")
# Spare cells come with the clock tree stage, so a placed layout has none.
missing = [title for index, (key, title, _) in enumerate(units) if totals[index] == 0 and not (placed and key == "spares")]
if missing:
    sys.exit(f"unit picture: no cells found for {', '.join(missing)}")

# Layout of the picture
layout = db.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("units"))
text_generator = db.TextGenerator.default_generator()
pixel = (die.width() * 1.02) / picture_width
text_height = 12 * pixel


def layer(number):
    return layout.layer(number, 0)


def write(shapes, text, x, y, height=text_height):
    region = text_generator.text(text, layout.dbu, height / text_generator.dheight())
    region.move(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))
    shapes.insert(region)
    return region.bbox().to_dtype(layout.dbu)


def path_shape(points, width):
    return db.DPath([db.DPoint(x, y) for x, y in points], width)


for box, unit in zip(cells, cell_units):
    top.shapes(layer(unit)).insert(box)

outline_layer = layer(100)
sram_layer = layer(101)
text_layer = layer(102)
top.shapes(outline_layer).insert(die)

# SRAMs
sram_titles = {"g_obs[0].u_obs": "obs0", "g_obs[1].u_obs": "obs1", "u_metric": "metric", "u_llr_io": "llr_io",
               "u_llr_oi": "llr_oi"}
for name, master, box in srams:
    top.shapes(sram_layer).insert(box)
    match = re.match(r"gen_lane\[(\d)\]\.u_lane\.(.+)\.u_macro", name)
    title = f"lane {match.group(1)} {sram_titles.get(match.group(2), match.group(2))}" if match else name
    size = re.search(r"\d+x\d+", master).group(0)
    write(top.shapes(text_layer), title, box.left + 8 * pixel, box.top - 22 * pixel)
    write(top.shapes(text_layer), size, box.left + 8 * pixel, box.top - 42 * pixel)

# Worst paths
# Each path is drawn on a wider casing of the contrasting colour, with rings at its ends and a tag at its capture
# end, so that a short path stays visible among the cells.
path_styles = [("setup", "#000000", "#ffffff", 110), ("hold", "#ffd400", "#000000", 120)]


def draw_path(points, base, rings):
    top.shapes(layer(base)).insert(path_shape(points, 2.5 * pixel))
    top.shapes(layer(base + 1)).insert(path_shape(points, 7 * pixel))
    for x, y in (points[0], points[-1]) if rings else ():
        outer = db.Region(db.DBox(x - 12 * pixel, y - 12 * pixel, x + 12 * pixel, y + 12 * pixel).to_itype(layout.dbu))
        top.shapes(layer(base + 2)).insert(outer - outer.sized(round(-4 * pixel / layout.dbu)))


tag_layer = layer(103)
for check, _, _, base in ([] if placed else path_styles):
    path = next(path for path in paths if path["check"] == check)
    points = [(x, y) for _, x, y in path["points"]]
    draw_path(points, base, True)
    x, y = points[-1]
    tag = write(top.shapes(text_layer), f"{check} {path['slack']:+.3f} ns", x - 12 * pixel, y + 19 * pixel)
    top.shapes(tag_layer).insert(tag.enlarged(4 * pixel, 4 * pixel))

# Legend below the die
row = 19 * pixel
swatch = 11 * pixel
legend_top = die.bottom - 38 * pixel
legend_shapes = top.shapes(text_layer)


def entry(x, position, key, text):
    y = legend_top - position * row
    top.shapes(layer(unit_index[key])).insert(db.DBox(x, y, x + 1.6 * swatch, y + swatch))
    write(legend_shapes, text, x + 1.6 * swatch + 8 * pixel, y)


x = die.left
for lane in range(lane_count):
    write(legend_shapes, str(lane), x + (lane * 2.2 + 0.4) * swatch, legend_top + 2 * pixel)
write(legend_shapes, "lane", x + 3 * 2.2 * swatch + 4 * pixel, legend_top + 2 * pixel)
for position, (module, title, _) in enumerate(lane_units):
    y = legend_top - (position + 1) * row
    for lane in range(lane_count):
        left = x + lane * 2.2 * swatch
        top.shapes(layer(unit_index[f"lane{lane}.{module}"])).insert(db.DBox(left, y, left + 1.6 * swatch, y + swatch))
    write(legend_shapes, title, x + 3 * 2.2 * swatch + 4 * pixel, y)

x = die.left + 270 * pixel
for position, key in enumerate(["lane_other", "dispatcher", "output", "registers"]):
    entry(x, position + 1, key, units[unit_index[key]][1])

x = die.left + 640 * pixel
entry(x, 1, "spares", units[unit_index["spares"]][1])
entry(x, 2, "other", units[unit_index["other"]][1])
y = legend_top - 3 * row
top.shapes(sram_layer).insert(db.DBox(x, y, x + 1.6 * swatch, y + swatch))
write(legend_shapes, "SRAM, lane and store (words x bits)", x + 1.6 * swatch + 8 * pixel, y)
y = legend_top - 4 * row
bar = 500.0
top.shapes(outline_layer).insert(db.DBox(x, y + swatch / 2 - pixel, x + bar, y + swatch / 2 + pixel))
write(legend_shapes, f"{bar:.0f} um", x + bar + 8 * pixel, y)

x = die.left + 1060 * pixel
for position, (check, _, _, base) in enumerate([] if placed else path_styles):
    path = next(path for path in paths if path["check"] == check)
    y = legend_top - (position + 1) * row + swatch / 2
    draw_path([(x + 4 * pixel, y), (x + 3 * swatch, y)], base, False)
    corner = "slow" if check == "setup" else "fast"
    write(legend_shapes, f"worst {check}, {corner} corner: {path['slack']:+.3f} ns", x + 3 * swatch + 8 * pixel,
          y - swatch / 2)
write(legend_shapes, "placed, before the clock tree" if placed else "func mode, ends ringed", x + 3 * swatch + 8 * pixel,
      legend_top - 3 * row)
legend_bottom = legend_top - 4 * row - 8 * pixel

# View
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(number, fill, frame=None, width=1, dither=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# KLayout paints the last layer of its list on top, so the list runs from the cells up to the text.
show(100, "#ffffff", "#606060", width=1, dither=1)
show(other, units[other][2])
for index, (_, _, colour) in enumerate(units):
    if index != other:
        show(index, colour)
show(101, "#ffffff", "#303030", width=2, dither=1)
for _, core, casing, base in path_styles:
    show(base + 1, casing)
    show(base, core)
    show(base + 2, core, casing)
show(103, "#ffffff", "#000000")
show(102, "#000000")

scene = db.DBox(die.left - 0.01 * die.width(), legend_bottom, die.right + 0.01 * die.width(), die.top + 10 * pixel)
view.zoom_box(scene)
picture_height = round(picture_width * scene.height() / scene.width())
view.save_image_with_options(picture_path, picture_width, picture_height, 0, 2, 0, db.DBox(), False)
print(f"unit picture: {picture_path}, {picture_width} x {picture_height} px")
