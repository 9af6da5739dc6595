"""Draw the boxes that flow/select_picture.tcl writes: ctx_select cells, engine rows, other cells, SRAM outlines."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("boxes")
parser.add_argument("picture")
parser.add_argument("--size", type=int, default=900)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
styles = {
    "other": (1, 0xb4b4b4, 0),
    "select": (2, 0xd01c8b, 0),
    "engine_rows": (3, 0x1a9641, 0),
    "sram": (4, 0x2c4b9b, 1),
    "die": (5, 0x000000, 1),
}
layers = {group: layout.layer(number, 0) for group, (number, _, _) in styles.items()}

# Markers
# Placed cells are a few microns wide, under one pixel at this size, so the
# two groups are drawn as 8 um squares to stay visible, and outlines as 6 um
# frames.
marker = 4.0
frame = 6.0
regions = {group: db.Region() for group in styles}
with open(args.boxes) as boxes:
    for line in boxes:
        group, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if group in ("select", "engine_rows"):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - marker, cy - marker, cx + marker, cy + marker
        box = db.Box.from_dbox(db.DBox(x0, y0, x1, y1) * (1 / layout.dbu))
        if styles[group][2]:
            inner = box.enlarged(-round(frame / layout.dbu), -round(frame / layout.dbu))
            regions[group] += db.Region(box) - db.Region(inner)
        else:
            regions[group].insert(box)
for group, region in regions.items():
    top.shapes(layers[group]).insert(region.merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for group in ("other", "sram", "die", "select", "engine_rows"):
    number, colour, _ = styles[group]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(args.picture, args.size, args.size)
