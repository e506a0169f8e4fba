# ==============================================================
#  tree_picture.py | picture of the clock spines
# ==============================================================

# klayout -zz -r scripts/trials/tree_picture.py -rd boxes=FILE.csv -rd image=FILE.png -rd width=PIXELS

import csv
import pya

colours = {
    "die":   0x000000,
    "macro": 0xc8c8c8,
    "cell":  0xe8e8e8,
    "core":  0x1f77b4,
    "pix":   0xd62728,
    "scan":  0x2ca02c,
    "hclk":  0xff7f0e,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tree")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(colours)}
with open(boxes) as source:
    for row in csv.reader(source):
        unit, x0, y0, x1, y1 = row[0], *map(float, row[1:5])
        if unit not in layers:
            raise RuntimeError(f"unknown unit {unit} in {boxes}")
        box = pya.DBox(x0, y0, x1, y1)
        shape = pya.DPolygon(box) if unit == "die" else box
        top.shapes(layers[unit]).insert(shape.to_itype(layout.dbu) if unit == "die" else box.to_itype(layout.dbu))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (unit, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if unit == "die" else 0
    properties.width = 2 if unit == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
bbox = top.dbbox()
pixels = int(width)
view.save_image(image, pixels, int(pixels * bbox.height() / bbox.width()))
