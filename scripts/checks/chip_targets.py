#!/usr/bin/env python3
"""Chip targets of a placed or routed database: utilisation, reserved corner, pads."""

import argparse
import os
import re
import subprocess
import sys
import time

try:
    import odb
except ImportError:
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-threads", "2", "-exit", script] + sys.argv[1:])

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(PROJECT_DIR, "flow"))
from check_floorplan import (CORNER_UM, PADS_PER_SIDE, PORT_SIDES, SUPPLY_PADS, ROUTING_LAYERS, UTILISATION_BAND,
                             UTILISATION_TARGET, box_of, overlaps, pad_of_port, side_of)

PAD_TYPES = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
# Filler and decap cells fill the rows and are not counted as cell area
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


class Report:
    def __init__(self):
        self.failed = []
        self.lines = []

    def check(self, name, passed, detail):
        self.lines.append("  %s %-16s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failed.append(name)


def is_cell(master):
    return master.isCore() and not master.isFiller() and not master.getName().startswith(FILL_PREFIXES)


def utilisation(report, block, core, dbu):
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif is_cell(master):
            cells += area
    corner = (CORNER_UM * dbu) ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    planned = (cells + macros) / (core_area - corner)
    cells_only = cells / (core_area - corner - macros)
    low = UTILISATION_TARGET - UTILISATION_BAND
    high = UTILISATION_TARGET + UTILISATION_BAND
    report.check("utilisation", low <= planned <= high,
                 "%.1f%% cells and SRAMs over the core less the corner (band %.0f to %.0f%%); "
                 "cells alone over the core less SRAMs and corner %.1f%%; cells %.0f um2, SRAMs %.0f um2"
                 % (100 * planned, 100 * low, 100 * high, 100 * cells_only, cells / dbu ** 2, macros / dbu ** 2))
    return planned


def net_wire_shapes(wire):
    """Layer names and boxes of every segment and via of a routed wire."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer in (via.getBottomLayer(), via.getTopLayer()):
                    found.append((layer.getName(), box))
            else:
                found.append((piece.layer.getName(), box))
    return found


def corner(report, block, core, dbu):
    size = int(round(CORNER_UM * dbu))
    area = (core[2] - size, core[3] - size, core[2], core[3])

    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), area)]
    report.check("corner cells", not cells, "%d instances in the northeast %g um corner%s"
                 % (len(cells), CORNER_UM, (" (%s)" % ", ".join(cells[:3])) if cells else ""))

    shapes = {}
    nets = set()
    wired = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
                else:
                    layers = [box.getTechLayer().getName()]
                for layer in layers:
                    if layer in ROUTING_LAYERS and overlaps(box_of(box), area):
                        shapes[layer] = shapes.get(layer, 0) + 1
                        nets.add(net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        for layer, box in net_wire_shapes(wire):
            if layer in ROUTING_LAYERS and overlaps(box, area):
                shapes[layer] = shapes.get(layer, 0) + 1
                nets.add(net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in ROUTING_LAYERS and overlaps(box_of(box), area):
                    shapes[layer.getName()] = shapes.get(layer.getName(), 0) + 1
                    nets.add(bterm.getName())
    count = sum(shapes.values())
    detail = "%d Metal1 to Metal5 shapes (wires, vias, special wires, pins) in the corner, %d routed nets read" % (
        count, wired)
    if count:
        detail += ": %s on nets %s" % (", ".join("%s %d" % item for item in sorted(shapes.items())),
                                       ", ".join(sorted(nets)[:3]))
    report.check("corner metal", count == 0, detail)
    return wired


def corner_gds(report, gds, core, dbu, routed, plant):
    """Metal1 to Metal5 of the GDS in the corner, fill included, which the database does not hold."""
    if not os.path.isfile(gds) and not plant:
        if routed:
            report.check("corner GDS", False, "no GDS %s beside the routed database" % gds)
        else:
            report.lines.append("  ---- %-16s not read: placed database, no GDS yet" % "corner GDS")
        return False
    box = ",".join("%.3f" % (value / dbu) for value in
                   (core[2] - CORNER_UM * dbu, core[3] - CORNER_UM * dbu, core[2], core[3]))
    command = ["klayout", "-b", "-r", os.path.join(PROJECT_DIR, "scripts", "checks", "corner_gds.py"),
               "-rd", "gds=%s" % gds, "-rd", "box=%s" % box] + (["-rd", "plant=1"] if plant else [])
    try:
        output = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=1800).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        report.check("corner GDS", False, "KLayout did not run: %s" % error)
        return True
    counts = dict(re.findall(r"^corner_gds (\w+) (\d+)$", output, re.M))
    if "total" not in counts:
        report.check("corner GDS", False, "KLayout gave no count: %s" % output.strip()[-200:])
        return True
    found = ", ".join("%s %s" % (name, count) for name, count in counts.items() if name != "total" and count != "0")
    report.check("corner GDS", counts["total"] == "0", "%s Metal1 to Metal5 and via shapes of %s in the corner%s"
                 % (counts["total"], os.path.basename(gds), (": " + found) if found else ""))
    return True


def pads(report, block):
    die = box_of(block.getDieArea())
    per_side = {side: 0 for side in SUPPLY_PADS}
    supplies = {side: {} for side in SUPPLY_PADS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in PAD_TYPES:
            continue
        side = side_of(box_of(inst.getBBox()), die)
        per_side[side] += 1
        if master.getType() == "PAD_POWER":
            supplies[side][master.getName()] = supplies[side].get(master.getName(), 0) + 1
    uneven = ["%s %d" % (side, count) for side, count in per_side.items() if count != PADS_PER_SIDE]
    report.check("pads per side", not uneven, "%s (%d expected)" % (
        ", ".join("%s %d" % item for item in per_side.items()), PADS_PER_SIDE))

    wrong = ["%s %s %d, expected %d" % (side, name, supplies[side].get(name, 0), expected)
             for side, kinds in SUPPLY_PADS.items() for name, expected in kinds.items()
             if supplies[side].get(name, 0) != expected]
    extra = ["%s %s %d, none expected" % (side, name, count) for side, kinds in supplies.items()
             for name, count in kinds.items() if name not in SUPPLY_PADS[side]]
    core_pairs = ", ".join("%s %d" % (side, min(kinds.get("sg13g2_IOPadVdd", 0), kinds.get("sg13g2_IOPadVss", 0)))
                           for side, kinds in supplies.items())
    report.check("supply pads", not wrong and not extra,
                 "; ".join(wrong + extra) or "as the port table lists; core pairs %s" % core_pairs)

    misplaced = []
    for side, ports in PORT_SIDES.items():
        for port in ports:
            pad = pad_of_port(block, port)
            if pad is None:
                misplaced.append("%s has no pad" % port)
            elif side_of(box_of(pad.getBBox()), die) != side:
                misplaced.append("%s on %s" % (port, side_of(box_of(pad.getBBox()), die)))
    report.check("signal pad sides", not misplaced,
                 "; ".join(misplaced) or "%d signal pads on their sides" % sum(len(p) for p in PORT_SIDES.values()))


def spoil_corner(block, core, dbu):
    """Self-test: one standard cell and one Metal2 wire with a via placed in the reserved corner."""
    size = int(round(CORNER_UM * dbu))
    x = core[2] - size // 2
    y = core[3] - size // 2
    moved = None
    for inst in block.getInsts():
        if inst.getMaster().getName() == "sg13g2_inv_1":
            inst.setLocation(x, y)
            moved = inst.getName()
            break
    tech = block.getDb().getTech()
    vias = [via for via in tech.getVias() if via.getBottomLayer().getName() == "Metal2"]
    if moved is None or not vias:
        raise SystemExit("self-test: no sg13g2_inv_1 or Metal2 via in the kit")
    wire = odb.dbWire_create(odb.dbNet_create(block, "self_test_corner_wire"))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("Metal2"), "ROUTED")
    encoder.addPoint(x, y - 20 * dbu)
    encoder.addPoint(x + 10 * dbu, y - 20 * dbu)
    encoder.addTechVia(vias[0])
    encoder.end()
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--gds", help="the database's GDS, which a routed database must have")
    parser.add_argument("--self-test", action="store_true",
                        help="put one cell, one wire and one GDS shape into the corner; the check must fail on all three")
    arguments = parser.parse_args()

    start = time.time()
    if not os.path.isfile(arguments.database):
        print("FAIL chip targets: no database %s" % arguments.database)
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print("FAIL chip targets: no design in %s" % arguments.database)
        sys.exit(1)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    if arguments.self_test:
        print("self-test: %s and a Metal2 wire put into the reserved corner" % spoil_corner(block, core, dbu))

    report = Report()
    figure = utilisation(report, block, core, dbu)
    routed = corner(report, block, core, dbu)
    gds = arguments.gds or ""
    if arguments.self_test:
        folder = os.path.join(PROJECT_DIR, "build", "checks", "chip_self_test")
        os.makedirs(folder, exist_ok=True)
        gds = os.path.join(folder, "planted.gds")
    gds_read = corner_gds(report, gds, core, dbu, routed > 0, arguments.self_test)
    pads(report, block)
    print("\n".join(report.lines))
    seconds = time.time() - start
    if report.failed:
        print("FAIL chip targets: %s (%.0f s)" % (", ".join(report.failed), seconds))
        sys.exit(1)
    print("PASS chip targets: utilisation %.1f%%, corner empty in the database%s, pads as planned (%.0f s)"
          % (100 * figure, " and the GDS" if gds_read else " (no GDS yet)", seconds))


if __name__ == "__main__":
    main()
