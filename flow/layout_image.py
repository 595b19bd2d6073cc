import os
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
placed = pya.Layout()
placed.read(os.environ["DEF_FILE"], options)
top = placed.top_cell()

# a flat picture: die, cell density, channels, macros and signal pins
picture = pya.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("ide_tx")
layers = {}
shades = [0xf0f0f0, 0xd8d8d8, 0xb8b8b8, 0xe8c070, 0xe08030, 0xc03020]
styles = [("die", 0xf4f4f4, 0xa0a0a0)]
styles += [("density%d" % step, shade, shade) for step, shade in enumerate(shades)]
styles += [
    ("channels", 0x9fd8b8, 0x20a060),
    ("macros", 0x4070c0, 0x2050a0),
    ("pins", 0xd02020, 0xd02020),
]
for number, (name, fill, frame) in enumerate(styles):
    layers[name] = picture.layer(number + 1, 0, name)

# fakeram abstracts carry no outline, so their boxes come from the LEF size
sizes = {}
for name in os.environ["LEF_FILES"].split():
    with open(name) as lef:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[macro] = pya.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# Standard-cell area is summed in tiles of 16 rows square and shaded in
# steps of 20% of the tile, from under 20% to 100% (tap cells included).
die = top.bbox()
sheet.shapes(layers["die"]).insert(die)
tile = int(16 * 0.27 / placed.dbu)
columns = die.width() // tile + 1
rows = die.height() // tile + 1
used = [[0.0] * rows for _ in range(columns)]
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        sheet.shapes(layers["macros"]).insert(sizes[instance.cell.name].transformed(instance.trans))
        continue
    if instance.cell.name not in sizes:
        continue
    box = sizes[instance.cell.name].transformed(instance.trans)
    centre = box.center()
    column = min(columns - 1, max(0, (centre.x - die.left) // tile))
    row = min(rows - 1, max(0, (centre.y - die.bottom) // tile))
    used[column][row] += box.area()
for column in range(columns):
    for row in range(rows):
        if used[column][row] == 0:
            continue
        step = min(len(shades) - 1, int(5 * used[column][row] / tile ** 2))
        left = die.left + column * tile
        bottom = die.bottom + row * tile
        sheet.shapes(layers["density%d" % step]).insert(pya.Box(left, bottom, left + tile, bottom + tile))

grow = int(1.0 / placed.dbu)
for source, target, margin in (("PLACEMENT_BLK", "channels", 0), ("M4.PIN", "pins", grow), ("M5.PIN", "pins", grow)):
    index = placed.find_layer(pya.LayerInfo(source))
    if index is not None:
        for shape in top.shapes(index).each():
            sheet.shapes(layers[target]).insert(shape.bbox().enlarged(margin, margin))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for number, (name, fill, frame) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (number + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if name == "channels" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG_FILE"], 900, 600)
