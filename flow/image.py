# ==============================================================
#  image.py | layout picture of placed cells by unit
# ==============================================================

# klayout -zz -r flow/image.py -rd boxes=FILE.csv -rd image=FILE.png -rd width=PIXELS [-rd palette=tree]

import csv
import pya

# Unit colours
colours = {
    "die":          0x000000,
    "macro":        0x9a9a9a,
    "lane[0]":      0x1f77b4,
    "lane[1]":      0x17becf,
    "lane[2]":      0x2ca02c,
    "lane[3]":      0x98df8a,
    "lane[4]":      0x9467bd,
    "lane[5]":      0xc5b0d5,
    "u_pix_capture": 0xd62728,
    "u_lb_write":   0xff7f0e,
    "u_lb_read":    0x8c564b,
    "u_out_pack":   0xe377c2,
    "u_regs":       0xbcbd22,
    "other":        0x7f7f7f,
}

# Clock trees by clock over grey cells (scripts/trials/tree_picture.tcl)
if globals().get("palette", "units") == "tree":
    colours = {
        "die":   0x000000,
        "macro": 0xc8c8c8,
        "cell":  0xe8e8e8,
        "core":  0x1f77b4,
        "pix":   0xd62728,
        "scan":  0x2ca02c,
        "hclk":  0xff7f0e,
        "other": 0x7f7f7f,
    }

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for index, unit in enumerate(colours):
    layers[unit] = layout.layer(index + 1, 0)

with open(boxes) as source:
    for row in csv.reader(source):
        unit, x0, y0, x1, y1 = row[0], *map(float, row[1:5])
        layer = layers.get(unit, layers["other"])
        box = pya.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(layer).insert(pya.DPolygon(box).to_itype(layout.dbu))
        else:
            top.shapes(layer).insert(box.to_itype(layout.dbu))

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
height = int(pixels * bbox.height() / bbox.width())
view.save_image(image, pixels, height)
