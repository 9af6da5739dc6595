# Activ and GatPoly fill of coot_trx, and no-fill marks over the reserved
# corner. Run as: klayout -zz -r fill.py -rd input=IN.gds -rd output=OUT.gds
# -rd corner=FILE, where FILE holds the corner's box in um (x0 y0 x1 y1).
# pylint: disable=undefined-variable
import sys

import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
EDGE_SEAL = (39, 0)
FILL = 22
NO_FILL = 23

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# No fill in the reserved corner, on the device layers and Metal1 to Metal5
with open(corner) as handle:
    x0, y0, x1, y1 = (float(value) for value in handle.read().split())
corner_box = pya.DBox(x0, y0, x1, y1)
for layer in (1, 5, 8, 10, 30, 50, 67):
    top.shapes(layout.layer(layer, NO_FILL)).insert(corner_box)

# Area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
inside = seal.holes().sized(-5000)
if inside.is_empty():
    sys.exit("no seal ring in " + input)

# Keep-out: every cell's outline with 1.5 um around it, and the corner
# The seal ring's own instance spans the die, and the vias of the wiring
# hold no device layer, so both are left out.
skipped = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(("sealring", "VIA"))}
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in skipped:
        continue
    outlines.insert(instance.bbox())
outlines.merge()
keep_out = outlines.sized(1500) + pya.Region(corner_box.to_itype(layout.dbu)).sized(2000)
area = inside - keep_out

# Fill cell: one Activ square and one GatPoly bar, 1.1 um apart, on an
# 11 x 5 um pitch
fill_cell = layout.create_cell("coot_trx_fill_active")
fill_cell.shapes(layout.layer(ACTIV[0], FILL)).insert(pya.DBox(0.0, 0.8, 3.4, 4.2))
fill_cell.shapes(layout.layer(GATPOLY[0], FILL)).insert(pya.DBox(4.5, 1.8, 9.5, 3.2))
pitch = pya.DBox(0.0, 0.0, 11.0, 5.0).to_itype(layout.dbu)
top.fill_region(area, fill_cell.cell_index(), pitch, None)

placed = 0
for instance in top.each_inst():
    if instance.cell_index == fill_cell.cell_index():
        placed += instance.size() if instance.is_regular_array() else 1
print(f"Activ and GatPoly fill: {placed} cells in {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
