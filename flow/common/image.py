"""Layout picture drawn by KLayout from a list of instance outlines."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Cells grey, macros and hard blocks blue, die outline black
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
regions = {"cell": db.Region(), "block": db.Region(), "die": db.Region()}
with open(boxes) as stream:
    for line in stream:
        kind, *corners = line.split()
        regions[kind].insert(db.Box(*map(int, corners)))
die = regions["die"]
regions["die"] = die - die.sized(-int(die.bbox().width() / 300))
colours = {"cell": 0xa0a0a0, "block": 0x2050b0, "die": 0x000000}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, kind in enumerate(colours, start=1):
    top.shapes(layout.layer(number, 0)).insert(regions[kind].merged())
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = node.frame_color = colours[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.bbox()
view.save_image(picture, width, max(1, round(width * box.height() / box.width())))
