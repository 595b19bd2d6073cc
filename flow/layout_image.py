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

# a flat picture: die, standard cells, channels, macros and signal pins
picture = pya.Layout()
picture.dbu = placed.dbu
sheet = picture.create_cell("ide_tx")
layers = {}
styles = [
    ("die", 0xf4f4f4, 0xa0a0a0),
    ("cells", 0xd0d0d0, 0xd0d0d0),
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

sheet.shapes(layers["die"]).insert(top.bbox())
grow = int(1.0 / placed.dbu)
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        sheet.shapes(layers["macros"]).insert(sizes[instance.cell.name].transformed(instance.trans))
    else:
        sheet.shapes(layers["cells"]).insert(instance.bbox())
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
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG_FILE"], 900, 600)
