# Fill of coot_trx: Activ and GatPoly with the no-fill marks over the
# reserved corner (step=device), or Metal1 to Metal5 (step=metal). Run as:
#   klayout -zz -r fill.py -rd step=device -rd input=IN.gds -rd output=OUT.gds -rd corner=FILE
#   klayout -zz -r fill.py -rd step=metal -rd input=IN.gds -rd output=OUT.gds
# where FILE holds the corner's box in um (x0 y0 x1 y1).
# pylint: disable=undefined-variable
import sys
import time

import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
DFPAD = (41, 0)
FILL = 22
NO_FILL = 23

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def region(layer, datatype):
    result = pya.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        result.insert(top.begin_shapes_rec(index))
    return result


inside = region(*EDGE_SEAL).merged().holes()
if inside.is_empty():
    sys.exit("no seal ring in " + input)


def fill_device():
    # No fill in the reserved corner, on the device layers and Metal1 to Metal5
    with open(corner) as handle:
        x0, y0, x1, y1 = (float(value) for value in handle.read().split())
    corner_box = pya.DBox(x0, y0, x1, y1)
    for layer in (1, 5, 8, 10, 30, 50, 67):
        top.shapes(layout.layer(layer, NO_FILL)).insert(corner_box)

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
    keep_out = outlines.sized(um(1.5)) + pya.Region(corner_box.to_itype(dbu)).sized(um(2.0))
    area = inside.sized(um(-5.0)) - keep_out

    # Fill cell: a 4 um Activ square and two GatPoly bars above it on a
    # 5 x 8.8 um pitch (45% Activ, 27% GatPoly)
    # No fill may cover a cell, so only the margins of the core, the SRAMs and
    # the pad ring take it, and the cells alone leave Activ and GatPoly close
    # to their global minimums (35% and 15%). Hence the dense pattern. Activ
    # and GatPoly fill never overlap, to avoid drawing a transistor.
    cell = layout.create_cell("coot_trx_fill_active")
    cell.shapes(layout.layer(ACTIV[0], FILL)).insert(pya.DBox(0.5, 0.6, 4.5, 4.6))
    cell.shapes(layout.layer(GATPOLY[0], FILL)).insert(pya.DBox(0.4, 5.2, 4.6, 6.6))
    cell.shapes(layout.layer(GATPOLY[0], FILL)).insert(pya.DBox(0.4, 7.4, 4.6, 8.8))
    pitch = pya.DBox(0.0, 0.0, 5.0, 8.8).to_itype(dbu)
    top.fill_region(area, cell.cell_index(), pitch, None)

    placed = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            placed += instance.size() if instance.is_regular_array() else 1
    print(f"Activ and GatPoly fill: {placed} cells in {area.area() * dbu ** 2 / 1e6:.3f} mm2")


# Metal fill rules
# The kit asks for 0.42 um from fill to metal and between fill shapes
# (MFil.c, MFil.b), and fill from 1 to 5 um wide. We keep 0.45 um to the
# wiring and 0.44 um between fill shapes, so that no corner or rounding
# lands on a limit.
TO_METAL = 0.45
GAP = 0.44
TO_TRANS = 1.5

# Passes, each into what the one before left: 4 um squares, 1 x 4 um bars
# along the routing direction in the channels between wires, and 1 um
# squares. The squares' pitch sets the density where a layer is empty.
# Where the cells are packed, their pins and via landings leave Metal2 no
# gap wide enough for fill, and the routed Metal2 alone covers only 13 to
# 22% of the core's 800 um windows. The squares around the packed areas
# make up the rest: 4.7 um (72%) on Metal2 and 5 um (64%) on Metal1.
# Metal3 to Metal5 take 6 um (44%), which keeps them clear of the 60%
# global maximum next to the pad ring's 81%.
SQUARE = 4.0
BAR = (4.0, 1.0)
SMALL = 1.0

# Layer, routing direction, square pitch
METALS = [("Metal1", 8, "horizontal", 5.0), ("Metal2", 10, "vertical", 4.7), ("Metal3", 30, "horizontal", 6.0),
          ("Metal4", 50, "vertical", 6.0), ("Metal5", 67, "horizontal", 6.0)]


# Fill cell with one box in the middle of its footprint
def fill_cell(name, layer, width, height, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    x0 = um((pitch_x - width) / 2)
    y0 = um((pitch_y - height) / 2)
    cell.shapes(layout.layer(layer, FILL)).insert(pya.Box(x0, y0, x0 + um(width), y0 + um(height)))
    return cell, pya.Box(0, 0, um(pitch_x), um(pitch_y))


# One pass, the origin chosen per polygon, returning the area left over
# The chosen origins fall on the 1 nm database grid, and sign-off's DRC
# found 2.2 million fill shapes off the kit's 5 nm drawing grid on the
# ninth run, so each new instance is moved to the nearest 5 nm point. The
# footprints and the boxes inside them are whole multiples of 5 nm, and a
# move of 2 nm at most stays inside the 20 nm that the fill keeps beyond
# the kit's spacing.
def place(area, cell, footprint):
    left = pya.Region()
    row = pya.Vector(footprint.width(), 0)
    column = pya.Vector(0, footprint.height())
    top.fill_region(area, cell.cell_index(), footprint, row, column, None, left, pya.Vector(0, 0), None)
    grid = um(0.005)
    for instance in [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]:
        array = instance.cell_inst
        shift = array.trans.disp
        snapped = pya.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid)
        if snapped != shift:
            array.trans = pya.Trans(array.trans.rot, array.trans.is_mirror(), snapped)
            instance.cell_inst = array
    return left


# Area cut into 25 um tiles by lines of 2 database units
# The origin search is slow on a polygon with thousands of holes, which is
# what the earlier passes leave in the routed core, so the last pass works
# on tiles (Metal2 took 391 s uncut and 182 s on tiles). Fill in
# neighbouring tiles stays the fill gap plus the line apart.
def tiled(area):
    box = area.bbox()
    step = um(25.0)
    lines = pya.Region()
    for x in range(box.left, box.right, step):
        lines.insert(pya.Box(x, box.bottom, x + 2, box.top))
    for y in range(box.bottom, box.top, step):
        lines.insert(pya.Box(box.left, y, box.right, y + 2))
    return area - lines


def fill_metal():
    # The SRAMs hold some 16 million shapes on Metal2 alone, so the wiring is
    # grown cell by cell in a hierarchical store and flattened after. Flat,
    # the same step took 150 s on Metal2, against 5 s.
    store = pya.DeepShapeStore()
    store.threads = 1
    # Metal that crosses a pad's edge must run 7 um beyond it (Pad.fR), so
    # no fill comes within 1 um of the bond pads.
    keep_out = region(*TRANS).sized(um(TO_TRANS)) + region(*NO_METAL_FILL) + region(*DFPAD).sized(um(1.0))

    for name, layer, direction, pitch in METALS:
        start = time.time()

        # Fill footprints reach GAP / 2 beyond the fill box, so the wiring is
        # grown by the rest of the distance that the fill keeps from it.
        wiring = None
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == layer and info.datatype not in (FILL, NO_FILL):
                shapes = pya.Region(top.begin_shapes_rec(index), store)
                wiring = shapes if wiring is None else wiring + shapes
        blocked = wiring.sized(um(TO_METAL - GAP / 2)).flatten() if wiring is not None else pya.Region()
        area = inside - blocked - region(layer, NO_FILL).sized(um(GAP / 2)) - keep_out

        square, square_box = fill_cell(f"coot_trx_fill_{name}_square", layer, SQUARE, SQUARE, pitch, pitch)
        width, height = BAR if direction == "horizontal" else reversed(BAR)
        bar, bar_box = fill_cell(f"coot_trx_fill_{name}_bar", layer, width, height, width + GAP, height + GAP)
        small, small_box = fill_cell(f"coot_trx_fill_{name}_small", layer, SMALL, SMALL, SMALL + GAP, SMALL + GAP)
        area = place(area, square, square_box)
        area = place(area, bar, bar_box)
        place(tiled(area), small, small_box)

        filled = pya.Region(top.begin_shapes_rec(layout.layer(layer, FILL)))
        print(f"{name} fill: {filled.area() * dbu ** 2 / 1e6:.3f} mm2 in {time.time() - start:.0f} s")


if step == "device":
    fill_device()
elif step == "metal":
    fill_metal()
else:
    sys.exit(f"unknown fill step {step}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
