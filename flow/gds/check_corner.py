# Fails when any shape on the device layers, Metal1 to Metal5 or their vias
# lies in the reserved corner (no-fill marks aside).
# Run as: klayout -zz -r check_corner.py -rd input=IN.gds -rd corner=FILE
# pylint: disable=undefined-variable
import sys

import pya

LAYERS = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
          30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5"}
NO_FILL = 23

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
with open(corner) as handle:
    x0, y0, x1, y1 = (float(value) for value in handle.read().split())
box = pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in LAYERS or info.datatype == NO_FILL:
        continue
    shapes = pya.Region(top.begin_shapes_rec_touching(index, box)) & pya.Region(box)
    if not shapes.is_empty():
        found += shapes.count()
        print(f"reserved corner: {shapes.count()} shapes on {LAYERS[info.layer]} {info.layer}/{info.datatype}")
print(f"reserved corner ({x0} {y0}) to ({x1} {y1}) um: {found} shapes")
sys.exit(1 if found else 0)
