"""Layout picture: units in colour, macros grey, pins red.

Reads the rectangles that scripts/layout_rects.tcl writes and draws them
with KLayout. Environment: RECTS, IMAGE, DBU, WIDTH, HEIGHT.
"""
import os

import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]
FIXED = {"die": 0xffffff, "macro": 0x909090, "pin": 0xff0000, "glue": 0x000000}

layout = pya.Layout()
layout.dbu = 1.0 / float(os.environ.get("DBU", "4000"))
top = layout.create_cell("PICTURE")
groups = []
with open(os.environ["RECTS"]) as rects:
    for line in rects:
        fields = line.split()
        group = fields[0]
        x0, y0, x1, y1 = map(int, fields[1:5])
        if group not in groups:
            groups.append(group)
        layer = layout.layer(pya.LayerInfo(groups.index(group) + 1, 0))
        top.shapes(layer).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
spare = 0
for index, group in enumerate(groups):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (index + 1)
    colour = FIXED.get(group)
    if colour is None:
        colour = PALETTE[spare % len(PALETTE)]
        spare += 1
    node.fill_color = colour
    node.frame_color = 0x000000 if group == "die" else colour
    node.dither_pattern = 0
    node.transparent = False
    node.name = group
    view.insert_layer(view.end_layers(), node)
    print("layout_png: %-12s #%06x" % (group, colour))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "600")), int(os.environ.get("HEIGHT", "720")))
print("layout_png: wrote", os.environ["IMAGE"])
