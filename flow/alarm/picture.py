#!/usr/bin/env python3
"""Layout picture of the ECO top with the cells that the ECO added marked.

Draws the GDS with KLayout and a marker layer over the new cells: the whole
die, and a close view of the part of the logic column that holds them.
"""
import sys

import klayout.db as db
import klayout.lay as lay

gds, boxes_file, picture, close_view, width = sys.argv[1:6]
width = int(width)

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

marker = layout.layer(db.LayerInfo(1000, 0, "eco cells"))
boxes = []
with open(boxes_file) as channel:
    for line in channel:
        x0, y0, x1, y1 = (float(value) for value in line.split())
        boxes.append(db.DBox(x0, y0, x1, y1))
for box in boxes:
    # A cell is a few microns wide, so each mark is drawn larger to be seen
    # on the whole die
    top.shapes(marker).insert(box.enlarged(4.0, 4.0))
# The grid's top metals would cover the cells
hidden = {126, 134}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer not in hidden
    iterator.next()
properties = lay.LayerPropertiesNode()
properties.source_layer = 1000
properties.source_datatype = 0
properties.fill_color = 0xff2020
properties.frame_color = 0xff2020
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")

view.zoom_fit()
height = int(width * top.dbbox().height() / top.dbbox().width())
view.save_image(picture, width, height)

if boxes:
    region = boxes[0]
    for box in boxes[1:]:
        region = region + box
    region = region.enlarged(30.0, 30.0)
    view.zoom_box(region)
    view.save_image(close_view, width, int(width * region.height() / region.width()))
print(f"{len(boxes)} new cells marked")
