# ==============================================================
#  layout_image.py | picture of the final layout's metal
# ==============================================================

# klayout -zz -r flow/layout_image.py -rd gds=FILE.gds -rd image=FILE.png -rd width=PIXELS

import pya

# GDS layer, colour and fill pattern of each layer shown, bottom first.
# Pattern 1 is hollow, so the met5 straps leave the wiring visible.
shown = [
    ("235/4", 0x000000, 1),
    ("68/20", 0xb4c8e4, 0),
    ("69/20", 0xd62728, 0),
    ("70/20", 0x2ca02c, 0),
    ("71/20", 0xff7f0e, 0),
    ("72/20", 0x7f7f7f, 1),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for source, colour, pattern in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
pixels = int(width)
view.save_image(image, pixels, int(pixels * box.height() / box.width()))
