import argparse
import re
import sys
from pathlib import Path

import numpy
import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ring", 0x4e79a7),
    ("u_cipher", 0xf28e2b),
    ("u_ghash", 0xe15759),
    ("u_keyslot", 0x76b7b2),
    ("u_keyexp", 0x59a14f),
    ("u_framer", 0xedc948),
    ("u_holdoff", 0xb07aa1),
    ("u_ring_node", 0xff9da7),
    ("top level", 0x9c9c9c),
]
FILLER_MASTERS = ("FILLER", "DECAP", "TAPCELL")
PIXEL = 0.25
MACRO_GROUND = 0xf0f0f0


def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.exit(1)


def rgb(colour):
    return numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255], dtype=float)


def blur(values, radius):
    size = 2 * radius + 1
    sums = numpy.cumsum(numpy.cumsum(numpy.pad(values, radius, mode="edge"), 0), 1)
    sums = numpy.pad(sums, ((1, 0), (1, 0)))
    return (sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size] + sums[:-size, :-size]) / size ** 2


arguments = argparse.ArgumentParser()
arguments.add_argument("--def", dest="def_file", required=True)
arguments.add_argument("--lef", nargs="+", required=True)
arguments.add_argument("--out", required=True)
options = arguments.parse_args()
for name in [options.def_file] + options.lef:
    if not Path(name).is_file():
        fail("missing input " + name)

# routed block
# The power grid is read onto layers of its own. Every via, the grid's too,
# is read as a cell, so wires are taken from the top cell's own shapes.
load = db.LoadLayoutOptions()
load.lefdef_config.lef_files = options.lef
load.lefdef_config.read_lef_with_def = False
load.lefdef_config.special_routing_suffix = ".GRID"
load.lefdef_config.special_routing_datatype = 5
load.lefdef_config.instance_property_name = 1
layout = db.Layout()
layout.read(options.def_file, load)
top = layout.top_cell()
dbu = layout.dbu
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
if outline is None or top.shapes(outline).is_empty():
    fail("no die area in " + options.def_file)
die = top.bbox_per_layer(outline)

# cell boxes from the LEF sizes
sizes = {}
for name in options.lef:
    text = Path(name).read_text()
    for master, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[master] = db.Box(0, 0, round(float(width) / dbu), round(float(height) / dbu))

# cells by top-level instance
# Synthesis flattened the counter blocks, egress and crossing, so their
# cells are counted with the top level.
groups = {unit: db.Region() for unit, _ in UNITS}
macros = db.Region()
labels = []
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes or master.startswith(FILLER_MASTERS):
        continue
    box = sizes[master].transformed(instance.trans)
    path = (instance.property(1) or "").replace("\\", "")
    if master.startswith("fakeram"):
        macros.insert(box)
        labels.append((box, [part.split(".")[0] for part in path.split("/") if part != "u_macro"]))
        continue
    unit = path.split("/")[0].split(".")[0]
    groups[unit if unit in groups else "top level"].insert(box)
cells = sum(region.count() for region in groups.values())
if cells == 0 or macros.is_empty():
    fail("no standard cells or no macros in " + options.def_file)

# coverage per pixel
step = round(PIXEL / dbu)
columns = -(-die.width() // step)
rows = -(-die.height() // step)


def coverage(region):
    area = region.rasterize(db.Point(die.left, die.bottom), db.Vector(step, step), columns, rows)
    return numpy.array(area) / step ** 2


wires = {}
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    index = layout.find_layer(db.LayerInfo(name))
    if index is not None and not top.shapes(index).is_empty():
        wires[name] = coverage(db.Region(top.shapes(index)))
if not wires:
    fail("no signal routing in " + options.def_file)

# cell colours
# Each pixel takes the colour of the unit with most cell area in a 1.25 um
# square around it, tinted in three steps by the cell density, so that the
# picture compresses to a small file.
shares = numpy.stack([blur(coverage(groups[unit]), 2) for unit, _ in UNITS])
palette = numpy.stack([rgb(colour) for _, colour in UNITS])
density = blur(numpy.clip(shares.sum(0), 0.0, 1.0), 5)
tint = numpy.ceil(numpy.clip(density / 0.5, 0.0, 1.0) * 3) / 3 * 0.85
image = rgb(0xffffff) * (1 - tint[..., None]) + palette[shares.argmax(0)] * tint[..., None]
image[coverage(macros) > 0.5] = rgb(MACRO_GROUND)

# routing
# M2 to M4 are too dense for single wires at this scale and are drawn as a
# haze. M5 to M7 are drawn as lines, and M4 as lines too at half weight.
zero = numpy.zeros((rows, columns))
haze = blur(sum(wires.get(name, zero) for name in ("M2", "M3", "M4")), 2)
upper = 0.5 * wires.get("M4", zero) + sum(wires.get(name, zero) for name in ("M5", "M6", "M7"))
shade = numpy.maximum(numpy.round(numpy.clip(0.1 * haze, 0, 0.1) * 20) / 20,
                      numpy.round(numpy.clip(0.5 * upper, 0, 0.5) * 10) / 10)
image = image * (1 - shade[..., None]) + rgb(0x202020) * shade[..., None]

# macro outlines, labels and legend
picture = db.Layout()
picture.dbu = dbu
sheet = picture.create_cell("ide_tx")
sheet.shapes(picture.layer(4, 0)).insert(die)
lettering = round(1.9 / dbu)
for box, parts in labels:
    sheet.shapes(picture.layer(1, 0)).insert(box)
    text = db.Text("\n".join(parts), db.Trans(db.Trans.R90, box.center().x, box.center().y))
    text.size = lettering
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    sheet.shapes(picture.layer(2, 0)).insert(text)

swatch = 12 * step
legend = die.bottom - 8 * step
slot = columns * step // len(UNITS)
for number, (unit, colour) in enumerate(UNITS):
    left = die.left + number * slot
    sheet.shapes(picture.layer(10 + number, 0)).insert(db.Box(left, legend - swatch, left + swatch, legend))
    text = db.Text(unit, db.Trans(left + swatch + 5 * step, legend - swatch // 2))
    text.size = lettering
    text.valign = db.VAlign.VAlignCenter
    sheet.shapes(picture.layer(3, 0)).insert(text)

# Texts take the text colour, and their origin mark the frame colour of their
# layer, so the frames of the label layers match the ground to hide the mark.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.clear_layers()
styles = [(1, 0x303030, 1, 2), (2, MACRO_GROUND, 1, 1), (3, 0xffffff, 1, 1), (4, 0xa0a0a0, 1, 1)]
styles += [(10 + number, colour, 0, 1) for number, (_, colour) in enumerate(UNITS)]
for layer, colour, pattern, line in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# image rows count upwards from the south edge, as in the raster
channels = [image[:, :, channel].ravel().tolist() for channel in range(3)]
raster = lay.Image(columns, rows, db.DCplxTrans(PIXEL, 0, False, die.left * dbu, die.bottom * dbu), *channels)
raster.min_value = 0.0
raster.max_value = 255.0
view.insert_image(raster)
view.max_hier()

# one raster pixel to one pixel of the picture, to avoid resampling
margin = 12 * step
target = db.Box(die.left - margin, legend - swatch - margin, die.left + columns * step + margin, die.top + margin)
width = target.width() // step
height = target.height() // step
Path(options.out).parent.mkdir(parents=True, exist_ok=True)
Path(options.out).unlink(missing_ok=True)
view.save_image_with_options(options.out, width, height, 0, 3, 0, target.to_dtype(dbu), False)
if not Path(options.out).is_file():
    fail("no picture written to " + options.out)
print("layout_picture: %d cells, %d macros, %s, %d x %d px" % (cells, len(labels), options.out, width, height))
