#!/usr/bin/env python3
"""Holds the placed coot_trx to its floorplan and scan targets.

Reads a placed database (--odb) or a DEF (--def, with the kit's LEFs) and
checks utilisation, the reserved corner, pad sides, SRAM rows and the way
their pins face, the lanes beside the middle rows, the scan chains and the
flow's routing layers. Prints one line per check and exits
with status 1 if any fails. It needs OpenROAD's Python, so under a plain
python3 it starts itself again inside `openroad -python`.
"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", script] + sys.argv[1:])

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")

# Utilisation: standard cells and SRAMs over the core less the reserved corner
UTILISATION_TARGET = 0.54
UTILISATION_BAND = 0.04
CORNER_UM = 300.0

# Pad sides (the working contract's port table) and supply pads per side
PORT_SIDES = {
    "W": ["in_data[%d]" % i for i in range(8)] + ["in_valid", "in_start", "in_ready", "io_clk"],
    "E": ["out_data[%d]" % i for i in range(8)] + ["out_valid", "out_start", "out_ready", "interrupt"],
    "N": ["core_clk", "reset_n", "ring_clk", "ring_in", "ring_sync", "ring_out"],
    "S": ["scan_en", "test_mode"] + ["scan_in[%d]" % i for i in range(4)] + ["scan_out[%d]" % i for i in range(4)],
}
SUPPLY_PADS = {
    "W": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "E": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "N": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 3, "sg13g2_IOPadIOVss": 3},
    "S": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
}
PADS_PER_SIDE = 16

# SRAM rows, in core microns. The
# decoder view owns the south channel and the encoder view the north one.
# Rows A and C are flush with the south and north core edges. Row B stands
# at row A's top plus SOUTH_SHARE of the height that the rows leave, and each
# row B' macro sits back to back on its row B partner, STACK_GAP_UM above it
# before snapping to the row grid. The free width of rows B and B' is shared
# 1 : 2 : 1 as west lane, middle gap and east lane.
# x rules: "west", "lane" (west lane), "syn" (east lane from the east edge),
# "between" (midway between u_ctx_dec and u_syn_0), "centre:W" (centred on
# wrapper W), "corner" (east edge against the reserved corner).
# y rules: "south", "north" (flush), "row_b", "on:W" (stacked on wrapper W).
POSITION_TOLERANCE_UM = 10.0
SOUTH_SHARE = 0.45
STACK_GAP_UM = 6.0
SITE_UM = 0.48
ROW_UM = 3.78
SRAMS = {
    "u_ctx_dec": ("MX", "west", "south"),
    "u_mv_orig": ("MX", "between", "south"),
    "u_syn_0": ("MX", "syn", "south"),
    "u_nbr_orig": ("R0", "lane", "row_b"),
    "u_syn_1": ("R0", "syn", "row_b"),
    "u_nbr_rew": ("MX", "lane", "on:u_nbr_orig"),
    "u_mv_rew": ("MX", "centre:u_syn_1", "on:u_syn_1"),
    "u_ctx_init": ("R0", "west", "north"),
    "u_ctx_enc": ("R0", "corner", "north"),
}
ROWS = {
    "A": ["u_ctx_dec", "u_mv_orig", "u_syn_0"],
    "B": ["u_nbr_orig", "u_syn_1"],
    "B'": ["u_nbr_rew", "u_mv_rew"],
    "C": ["u_ctx_init", "u_ctx_enc"],
}
# Every SRAM's pin edge faces at least this depth of free core, and an SRAM
# that is not flush with the south or north edge keeps this lane to the west
# and east edges, so that no wire has to pass it through the pad ring.
FACE_DEPTH_UM = 100.0
LANE_MIN_UM = 100.0
# A pin lies on the macro's pin edge when it is this close to it.
PIN_EDGE_UM = 2.0

SCAN_CHAINS = 4
LOCKUP_LATCH = "sg13g2_dllrq_1"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FLOW_SCRIPTS = ["flow/floorplan.tcl", "flow/place.tcl"]

SRAM_MASTERS = [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print("%s  %-22s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failed.append(name)


def load_block(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(db, arguments.odb)
    else:
        platform = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        lefs = [os.path.join(platform, name) for name in
                ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += [os.path.join(sram, name + ".lef") for name in SRAM_MASTERS]
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit("no design in the input")
    return db, chip.getBlock()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def sbox_layers(shape):
    if not shape.isVia():
        return [shape.getTechLayer().getName()]
    via = shape.getTechVia() or shape.getBlockVia()
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()]


def wire_shapes(net):
    """Layer and box of every shape of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    iterator = odb.dbWireShapeItr()
    iterator.begin(wire)
    shape = odb.dbShape()
    while iterator.next(shape):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
        else:
            layers = [shape.getTechLayer().getName()]
        for layer in layers:
            found.append((layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return found


def pad_of_port(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            return iterm.getInst()
    return None


def side_of(box, die):
    x_centre = (box[0] + box[2]) / 2
    y_centre = (box[1] + box[3]) / 2
    distances = {
        "W": x_centre - die[0],
        "E": die[2] - x_centre,
        "S": y_centre - die[1],
        "N": die[3] - y_centre,
    }
    return min(distances, key=distances.get)


def check_utilisation(report, block, core, dbu):
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.isCore():
            cell_area += area
    corner_area = (CORNER_UM * dbu) ** 2
    free = (core[2] - core[0]) * (core[3] - core[1]) - corner_area
    utilisation = (cell_area + macro_area) / free
    low = UTILISATION_TARGET - UTILISATION_BAND
    high = UTILISATION_TARGET + UTILISATION_BAND
    report.check("utilisation", low <= utilisation <= high,
                 "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core less corner %.0f um2; band %.0f to %.0f%%)"
                 % (100 * utilisation, cell_area / dbu ** 2, macro_area / dbu ** 2, free / dbu ** 2,
                    100 * low, 100 * high))


def check_corner(report, block, core, dbu):
    corner = (core[2] - int(CORNER_UM * dbu), core[3] - int(CORNER_UM * dbu), core[2], core[3])
    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()), corner)]
    report.check("corner cells", not cells, "%d instances in the reserved corner %s" % (len(cells), cells[:3]))

    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), corner)]
    report.check("corner rows", not rows, "%d rows in the reserved corner" % len(rows))

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if any(name in ROUTING_LAYERS for name in sbox_layers(shape)) and overlaps(box_of(shape), corner):
                    shapes += 1
        for layer, box in wire_shapes(net):
            if layer in ROUTING_LAYERS and overlaps(box, corner):
                shapes += 1
    report.check("corner wiring", shapes == 0, "%d Metal1 to Metal5 shapes in the reserved corner" % shapes)

    blocked = any(covers(box_of(blockage.getBBox()), corner) and not blockage.isSoft()
                  for blockage in block.getBlockages())
    report.check("corner blockage", blocked, "hard placement blockage over the corner: %s" % blocked)
    obstructed = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if covers(box_of(box), corner):
            obstructed.add(box.getTechLayer().getName())
    missing = [layer for layer in ROUTING_LAYERS if layer not in obstructed]
    report.check("corner obstructions", not missing, "routing obstructions missing on %s" % (missing or "no layer"))


def check_pads(report, block):
    die = box_of(block.getDieArea())
    misplaced = []
    for side, ports in PORT_SIDES.items():
        for port in ports:
            pad = pad_of_port(block, port)
            if pad is None:
                misplaced.append("%s has no pad" % port)
            elif side_of(box_of(pad.getBBox()), die) != side:
                misplaced.append("%s on %s" % (port, side_of(box_of(pad.getBBox()), die)))
    report.check("signal pad sides", not misplaced, "; ".join(misplaced) or "40 signal pads on their sides")

    counts = {side: {} for side in SUPPLY_PADS}
    per_side = {side: 0 for side in SUPPLY_PADS}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        side = side_of(box_of(inst.getBBox()), die)
        per_side[side] += 1
        counts[side][master] = counts[side].get(master, 0) + 1
    wrong = ["%s %s: %d, expected %d" % (side, master, counts[side].get(master, 0), expected)
             for side, kinds in SUPPLY_PADS.items() for master, expected in kinds.items()
             if counts[side].get(master, 0) != expected]
    report.check("supply pads", not wrong, "; ".join(wrong) or "12 core and 12 I/O supply pads as planned")
    uneven = ["%s has %d" % (side, count) for side, count in per_side.items() if count != PADS_PER_SIDE]
    report.check("pads per side", not uneven, "; ".join(uneven) or "16 pads on every side")


def sram_instance(block, wrapper):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and ("." + wrapper + ".") in ("." + inst.getName())]
    return found[0] if len(found) == 1 else None


def snap(value, pitch):
    return round(value / pitch) * pitch


def snap_up(value, pitch):
    return -(-round(value * 1e6) // round(pitch * 1e6)) * pitch


def planned_positions(block, core, dbu):
    """Planned lower left corner (core um) of each SRAM, from the core and macro sizes."""
    width = {}
    height = {}
    for wrapper in SRAMS:
        inst = sram_instance(block, wrapper)
        if inst is None:
            return None
        width[wrapper] = inst.getMaster().getWidth() / dbu
        height[wrapper] = inst.getMaster().getHeight() / dbu
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    lane = snap((core_width - width["u_nbr_orig"] - width["u_syn_1"]) / 4, SITE_UM)
    syn_x = snap(core_width - lane - width["u_syn_1"], SITE_UM)
    row_a = max(height[wrapper] for wrapper in ROWS["A"])
    row_c = max(height[wrapper] for wrapper in ROWS["C"])
    barrier = height["u_syn_1"] + STACK_GAP_UM + height["u_mv_rew"]
    channels = core_height - row_a - row_c - barrier - 2 * STACK_GAP_UM
    row_b = snap(row_a + SOUTH_SHARE * channels, ROW_UM)
    x_rules = {
        "west": lambda wrapper: 0.0,
        "lane": lambda wrapper: lane,
        "syn": lambda wrapper: syn_x,
        "between": lambda wrapper: snap((width["u_ctx_dec"] + syn_x - width[wrapper]) / 2, SITE_UM),
        "corner": lambda wrapper: core_width - CORNER_UM - width[wrapper],
    }
    planned = {}
    for wrapper, (_, x_rule, y_rule) in SRAMS.items():
        if x_rule.startswith("centre:"):
            partner = x_rule.split(":")[1]
            x = snap(x_rules[SRAMS[partner][1]](partner) + (width[partner] - width[wrapper]) / 2, SITE_UM)
        else:
            x = x_rules[x_rule](wrapper)
        if y_rule == "south":
            y = 0.0
        elif y_rule == "north":
            y = core_height - height[wrapper]
        elif y_rule == "row_b":
            y = row_b
        else:
            y = snap_up(row_b + height[y_rule.split(":")[1]] + STACK_GAP_UM, ROW_UM)
        planned[wrapper] = (x, y)
    return planned


def pin_edge(inst):
    """Side of the macro's box that holds all its signal pins, or None."""
    box = box_of(inst.getBBox())
    reach = PIN_EDGE_UM * inst.getBlock().getDbUnitsPerMicron()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box_of(iterm.getBBox())
        near = {"S": pin[1] - box[1] <= reach, "N": box[3] - pin[3] <= reach,
                "W": pin[0] - box[0] <= reach, "E": box[2] - pin[2] <= reach}
        sides.add(tuple(side for side, close in near.items() if close))
    return sides.pop()[0] if len(sides) == 1 and len(next(iter(sides))) == 1 else None


def check_srams(report, block, core, dbu, grid):
    tolerance = POSITION_TOLERANCE_UM * dbu
    faults = []
    boxes = {}
    planned = planned_positions(block, core, dbu)
    if planned is None:
        report.check("SRAM rows", False, "an SRAM wrapper has no single SRAM")
        return {}
    for wrapper, (orient, _, _) in SRAMS.items():
        inst = sram_instance(block, wrapper)
        box = box_of(inst.getBBox())
        boxes[wrapper] = box
        if inst.getOrient() != orient:
            faults.append("%s is %s, planned %s" % (wrapper, inst.getOrient(), orient))
        if any(coordinate % grid for coordinate in box):
            faults.append("%s is off the %d nm grid" % (wrapper, grid))
        if not covers(core, box):
            faults.append("%s lies outside the core" % wrapper)
        x, y = planned[wrapper]
        for axis, start, target in (("x", box[0] - core[0], x), ("y", box[1] - core[1], y)):
            if abs(start - target * dbu) > tolerance:
                faults.append("%s at %s %.2f um, planned %.2f um" % (wrapper, axis, start / dbu, target))
    flush = {"u_ctx_dec": [(0, core[0]), (1, core[1])], "u_mv_orig": [(1, core[1])], "u_syn_0": [(1, core[1])],
             "u_ctx_init": [(0, core[0]), (3, core[3])],
             "u_ctx_enc": [(3, core[3]), (2, core[2] - int(CORNER_UM * dbu))]}
    for wrapper, edges in flush.items():
        for index, edge in edges:
            if boxes[wrapper][index] != edge:
                faults.append("%s is %.3f um off its edge" % (wrapper, abs(boxes[wrapper][index] - edge) / dbu))
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append("%s overlaps %s" % (first, second))
    row_b = planned["u_nbr_orig"][1]
    report.check("SRAM rows", not faults, "; ".join(faults) or
                 "9 SRAMs in their rows and orientations (row B at %.1f um, lanes %.1f um)"
                 % (row_b, planned["u_nbr_orig"][0]))
    return boxes


def check_sram_fronts(report, block, core, dbu, boxes):
    """Each SRAM's pins face free core, and middle-row SRAMs keep their lanes."""
    depth = int(FACE_DEPTH_UM * dbu)
    corner = (core[2] - int(CORNER_UM * dbu), core[3] - int(CORNER_UM * dbu), core[2], core[3])
    facing = []
    for wrapper, box in sorted(boxes.items()):
        side = pin_edge(sram_instance(block, wrapper))
        if side not in ("S", "N"):
            facing.append("%s has its pins on %s" % (wrapper, side or "more than one edge"))
            continue
        if side == "S":
            front = (box[0], box[1] - depth, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + depth)
        blockers = [other for other, other_box in boxes.items() if other != wrapper and overlaps(front, other_box)]
        if overlaps(front, corner):
            blockers.append("the reserved corner")
        if not covers(core, front):
            blockers.append("the core edge")
        if blockers:
            facing.append("%s faces %s" % (wrapper, ", ".join(blockers)))
    report.check("SRAM pins face logic", not facing, "; ".join(facing) or
                 "every SRAM's pin edge faces %.0f um of free core" % FACE_DEPTH_UM)

    lanes = []
    narrowest = None
    for wrapper, box in sorted(boxes.items()):
        if box[1] == core[1] or box[3] == core[3]:
            continue
        for side, gap in (("west", box[0] - core[0]), ("east", core[2] - box[2])):
            narrowest = gap if narrowest is None else min(narrowest, gap)
            if gap < LANE_MIN_UM * dbu:
                lanes.append("%s leaves %.1f um to the %s core edge" % (wrapper, gap / dbu, side))
    report.check("barrier lanes", narrowest is not None and not lanes, "; ".join(lanes) or
                 ("narrowest lane %.1f um, at least %.0f um" % (narrowest / dbu, LANE_MIN_UM)
                  if narrowest is not None else "no SRAM between rows A and C"))


# Scan chains: follow each scan_in pad through SCD pins and lockup latches to
# its scan_out pad. Buffers that repair put on a net are followed through.
def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def sinks(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            out = inst.findITerm("X")
            if out is not None and out.getNet() is not None:
                found += sinks(out.getNet())
        else:
            found.append(iterm)
    return found


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst, cache):
    """Port whose pad drives the clock pin, through buffers and clock gates."""
    key = inst.getName()
    if key in cache:
        return cache[key]
    pin = inst.findITerm("CLK") or inst.findITerm("GATE_N")
    root = None
    for _ in range(64):
        net = pin.getNet() if pin is not None else None
        source = driver(net) if net is not None else None
        if source is None:
            break
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_IOPad"):
            root = cell.findITerm("pad").getNet().getName()
            break
        pin = cell.findITerm("A") if cell.findITerm("A") is not None else cell.findITerm("CLK")
    cache[key] = root
    return root


def synchroniser_stage(flop, cache):
    """D comes from a register of another clock or from a tie cell, through buffers and inverters."""
    net = flop.findITerm("D").getNet()
    for _ in range(16):
        source = driver(net) if net is not None else None
        if source is None:
            return True
        cell = source.getInst()
        master = cell.getMaster().getName()
        if master.startswith("sg13g2_tie"):
            return True
        if master.startswith("sg13g2_sdf") or master == LOCKUP_LATCH:
            return clock_root(cell, cache) != clock_root(flop, cache)
        if not (is_buffer(cell) or master.startswith("sg13g2_inv_")):
            return False
        net = cell.findITerm("A").getNet()
    return False


def check_scan(report, block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    cache = {}
    seen = set()
    faults = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        pad_in = pad_of_port(block, "scan_in[%d]" % chain)
        pad_out = pad_of_port(block, "scan_out[%d]" % chain)
        if pad_in is None or pad_out is None:
            faults.append("chain %d has no scan pads" % chain)
            continue
        net = pad_in.findITerm("p2c").getNet()
        length = 0
        previous = None
        latch_between = False
        ended = False
        while net is not None and not ended:
            next_net = None
            for sink in sinks(net):
                inst = sink.getInst()
                pin = sink.getMTerm().getName()
                master = inst.getMaster().getName()
                if inst == pad_out and pin == "c2p":
                    ended = True
                elif master.startswith("sg13g2_sdf") and pin == "SCD":
                    if inst.getName() in seen:
                        faults.append("%s is in two chains" % inst.getName())
                        net = None
                        break
                    seen.add(inst.getName())
                    if previous is not None and clock_root(previous, cache) != clock_root(inst, cache) \
                            and not latch_between:
                        faults.append("chain %d changes clock at %s without a lockup latch" % (chain, inst.getName()))
                    previous = inst
                    latch_between = False
                    length += 1
                    next_net = inst.findITerm("Q").getNet()
                elif master == LOCKUP_LATCH and pin == "D":
                    latch_between = True
                    next_net = inst.findITerm("Q").getNet()
            if ended or net is None:
                break
            if next_net is None:
                faults.append("chain %d breaks after %d flops" % (chain, length))
                break
            net = next_net
        if ended and previous is not None and synchroniser_stage(previous, cache):
            faults.append("chain %d ends on a synchroniser's first stage %s" % (chain, previous.getName()))
        lengths.append(length)
    left_out = len(flops - seen)
    if left_out:
        faults.append("%d scan flops in no chain" % left_out)
    report.check("scan chains", not faults and len(lengths) == SCAN_CHAINS,
                 "; ".join(faults) or "%d chains of %s flops, every scan flop stitched" % (
                     SCAN_CHAINS, ", ".join(str(n) for n in lengths)))


def check_routing_layers(report, block):
    settings = []
    for script in FLOW_SCRIPTS:
        with open(os.path.join(PROJECT_DIR, script)) as handle:
            for line in handle:
                match = re.match(r"\s*set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
                if match:
                    settings.append((script, match.group(1), match.group(2)))
    wrong = ["%s: %s-%s" % setting for setting in settings
             if setting[1] not in ROUTING_LAYERS or setting[2] not in ROUTING_LAYERS]
    report.check("flow routing layers", settings and not wrong,
                 "; ".join(wrong) or ("%d set_routing_layers, all within Metal1 to Metal5" % len(settings)
                                      if settings else "no set_routing_layers in the flow"))
    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        high += sum(1 for layer, _ in wire_shapes(net) if layer not in ROUTING_LAYERS)
    report.check("signal wires", high == 0, "%d signal wire shapes above Metal5" % high)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
    arguments = parser.parse_args()

    db, block = load_block(arguments)
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    grid = db.getTech().getManufacturingGrid()
    report = Report()
    check_utilisation(report, block, core, dbu)
    check_corner(report, block, core, dbu)
    check_pads(report, block)
    boxes = check_srams(report, block, core, dbu, grid)
    check_sram_fronts(report, block, core, dbu, boxes)
    check_scan(report, block)
    check_routing_layers(report, block)
    if report.failed:
        print("floorplan check: FAIL (%s)" % ", ".join(report.failed))
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
