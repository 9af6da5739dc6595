#!/usr/bin/env python3
"""Pad list and bond table of coot_trx for the package, written from the final database."""

import argparse
import copy
import os
import re
import subprocess
import sys
import tempfile
import textwrap

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PADS_TCL = os.path.join(PROJECT_DIR, "flow", "pads.tcl")
DUMP_TCL = os.path.join(PROJECT_DIR, "scripts", "handoff", "pad_dump.tcl")
GENERATOR = "scripts/handoff/pad_list.py"

SIDE_NAMES = {"IO_WEST": "west", "IO_SOUTH": "south", "IO_EAST": "east", "IO_NORTH": "north"}
SUPPLY_KINDS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
CORE_KINDS = ("VDD", "VSS")
IO_KINDS = ("IOVDD", "IOVSS")
BOND_MASTER = "bondpad_70x70"
BOND_PREFIX = "IO_BOND_"

# Specification: 16 pads a side, 12 core and 12 I/O supply pads, a core pair on every side
PADS_PER_SIDE = 16
CORE_SUPPLY_PADS = 12
IO_SUPPLY_PADS = 12

# Leads count counter-clockwise seen from the top, from the north end of the
# west side. The flag says whether a side's slots run against the lead count.
LEAD_ORDER = (("IO_WEST", True), ("IO_SOUTH", False), ("IO_EAST", False), ("IO_NORTH", True))


class CheckError(Exception):
    pass


# Floorplan order
def read_pad_sides(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    start = re.search(r"^set pad_sides \{", text, re.M)
    if not start:
        raise CheckError("no 'set pad_sides {' in %s" % path)
    depth = 1
    position = start.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    if depth:
        raise CheckError("unbalanced braces in pad_sides of %s" % path)
    tokens = re.findall(r"[{}]|[^\s{}]+", text[start.end():position - 1])

    sides = {}
    while tokens:
        if len(tokens) < 3 or tokens[0] not in SIDE_NAMES or tokens[1] != "{":
            raise CheckError("cannot parse pad_sides of %s near: %s" % (path, " ".join(tokens[:4])))
        side = tokens[0]
        close = tokens.index("}")
        names = tokens[2:close]
        if "{" in names or side in sides:
            raise CheckError("cannot parse pad_sides of %s at %s" % (path, side))
        sides[side] = names
        tokens = tokens[close + 1:]
    if set(sides) != set(SIDE_NAMES):
        raise CheckError("pad_sides of %s has sides %s" % (path, " ".join(sorted(sides))))
    return sides


# Database dump
def dump_database(database):
    if not os.path.isfile(database):
        raise CheckError("no database %s" % database)
    with tempfile.TemporaryDirectory(prefix="pad_list_") as work:
        dump = os.path.join(work, "pads.txt")
        environment = dict(os.environ, PAD_LIST_DATABASE=os.path.abspath(database), PAD_LIST_DUMP=dump)
        command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", DUMP_TCL]
        try:
            run = subprocess.run(command, env=environment, cwd=work, capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise CheckError("openroad did not run: %s" % error)
        if run.returncode != 0 or not os.path.isfile(dump):
            sys.stderr.write(run.stdout + run.stderr)
            raise CheckError("openroad failed on %s (status %d)" % (database, run.returncode))
        return open(dump).read().splitlines()


def parse_dump(lines):
    die = None
    insts = {}
    ports = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended:
            raise CheckError("dump line %d after its end: %s" % (number, line))
        try:
            if fields[0] == "die" and len(fields) == 6:
                die = [int(value) for value in fields[1:]]
            elif fields[0] == "inst" and len(fields) == 8:
                insts[fields[1]] = {"master": fields[2], "orient": fields[3],
                                    "box": [int(value) for value in fields[4:8]], "pins": {}}
            elif fields[0] == "pin" and len(fields) == 4 and fields[1] in insts:
                insts[fields[1]]["pins"][fields[2]] = fields[3]
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = {"direction": fields[2], "net": fields[3]}
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError("unparsed dump line %d: %s" % (number, line))
    if not ended or die is None:
        raise CheckError("dump is incomplete")
    return die, insts, ports


# Pads by side
def side_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"IO_WEST": x - die[0], "IO_EAST": die[2] - x, "IO_SOUTH": y - die[1], "IO_NORTH": die[3] - y}
    return min(distances, key=distances.get)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def build_pads(die, insts, ports):
    port_of_net = {port["net"]: name for name, port in ports.items()}
    sides = {side: [] for side in SIDE_NAMES}
    for name, inst in insts.items():
        if inst["master"] == BOND_MASTER:
            continue
        pad = {"name": name, "master": inst["master"], "side": side_of(inst["box"], die),
               "box": inst["box"], "centre": centre(inst["box"])}
        kind = SUPPLY_KINDS.get(inst["master"])
        if kind:
            pad["net"] = inst["pins"].get(kind.lower(), "-")
            pad.update(signal=kind, direction="power" if kind.endswith("VDD") else "ground",
                       domain="core" if kind in CORE_KINDS else "I/O", rail=pad["net"])
        else:
            pad["net"] = inst["pins"].get("pad", "-")
            port = port_of_net.get(pad["net"])
            direction = ports[port]["direction"] if port else "-"
            pad.update(signal=port or "(no port)", domain="I/O", rail="",
                       direction={"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(direction, direction))
        bond = insts.get(BOND_PREFIX + name)
        if bond:
            pad.update(bond=BOND_PREFIX + name, bond_master=bond["master"], bond_box=bond["box"],
                       bond_centre=centre(bond["box"]), bond_net=bond["pins"].get("pad", "-"))
        sides[pad["side"]].append(pad)

    # Slot order: west to east on north and south, south to north on east and west
    for side, pads in sides.items():
        axis = 1 if side in ("IO_WEST", "IO_EAST") else 0
        pads.sort(key=lambda pad: pad["centre"][axis])
    bonds = sum(1 for inst in insts.values() if inst["master"] == BOND_MASTER)
    return sides, bonds


def leads(sides):
    ordered = []
    for side, reverse in LEAD_ORDER:
        ordered += list(reversed(sides[side])) if reverse else list(sides[side])
    return ordered


# Checks
def check_order(sides, expected):
    misses = []
    for side in SIDE_NAMES:
        found = [pad["signal"] for pad in sides[side]]
        wanted = expected[side]
        for slot in range(max(len(found), len(wanted))):
            have = found[slot] if slot < len(found) else "(none)"
            want = wanted[slot] if slot < len(wanted) else "(none)"
            if have != want:
                misses.append("%s slot %d has %s where flow/pads.tcl has %s" % (SIDE_NAMES[side], slot + 1, have, want))
    if misses:
        return False, "; ".join(misses)
    return True, "%d pads in the slot order of flow/pads.tcl" % sum(len(pads) for pads in sides.values())


def supply_counts(sides):
    counts = {}
    for side, pads in sides.items():
        counts[side] = {kind: sum(1 for pad in pads if pad["signal"] == kind) for kind in CORE_KINDS + IO_KINDS}
        counts[side]["signal"] = sum(1 for pad in pads if pad["master"] not in SUPPLY_KINDS)
        counts[side]["all"] = len(pads)
    return counts


def check_sides(sides):
    counts = supply_counts(sides)
    wrong = ["%s %d" % (SIDE_NAMES[side], counts[side]["all"]) for side in SIDE_NAMES
             if counts[side]["all"] != PADS_PER_SIDE]
    if wrong:
        return False, "sides must hold %d pads: %s" % (PADS_PER_SIDE, ", ".join(wrong))
    return True, "%d pads on every side" % PADS_PER_SIDE


def check_supplies(sides):
    counts = supply_counts(sides)
    core = sum(counts[side][kind] for side in SIDE_NAMES for kind in CORE_KINDS)
    io = sum(counts[side][kind] for side in SIDE_NAMES for kind in IO_KINDS)
    misses = []
    if core != CORE_SUPPLY_PADS:
        misses.append("%d core supply pads, %d wanted" % (core, CORE_SUPPLY_PADS))
    if io != IO_SUPPLY_PADS:
        misses.append("%d I/O supply pads, %d wanted" % (io, IO_SUPPLY_PADS))
    for side in SIDE_NAMES:
        pairs = min(counts[side]["VDD"], counts[side]["VSS"])
        if pairs < 1:
            misses.append("no core pair on the %s side" % SIDE_NAMES[side])
    for pad in (pad for pads in sides.values() for pad in pads if pad["master"] in SUPPLY_KINDS):
        if pad["rail"] != pad["signal"]:
            misses.append("%s feeds %s" % (pad["name"], pad["rail"]))
    if misses:
        return False, "; ".join(misses)
    pairs = ", ".join("%s %d" % (SIDE_NAMES[side], min(counts[side]["VDD"], counts[side]["VSS"])) for side in SIDE_NAMES)
    return True, "%d core and %d I/O supply pads, core pairs %s" % (core, io, pairs)


def check_bonds(sides, bonds):
    misses = []
    pads = [pad for side in SIDE_NAMES for pad in sides[side]]
    for pad in pads:
        if "bond" not in pad:
            misses.append("%s has no %s%s" % (pad["name"], BOND_PREFIX, pad["name"]))
            continue
        box = pad["box"]
        x, y = pad["bond_centre"]
        outward = {"IO_WEST": x < box[0] and box[1] <= y <= box[3],
                   "IO_EAST": x > box[2] and box[1] <= y <= box[3],
                   "IO_SOUTH": y < box[1] and box[0] <= x <= box[2],
                   "IO_NORTH": y > box[3] and box[0] <= x <= box[2]}[pad["side"]]
        if pad["bond_master"] != BOND_MASTER:
            misses.append("%s is a %s" % (pad["bond"], pad["bond_master"]))
        if not outward:
            misses.append("%s is not in front of its pad" % pad["bond"])
        if pad["bond_net"] != pad["net"]:
            misses.append("%s is on %s, its pad on %s" % (pad["bond"], pad["bond_net"], pad["net"]))
    if bonds != len(pads):
        misses.append("%d bond pads for %d pads" % (bonds, len(pads)))
    if misses:
        return False, "; ".join(misses)
    return True, "every pad has its %s in front of it on the same net" % BOND_MASTER


def run_checks(sides, bonds, expected):
    return [("pad order",) + check_order(sides, expected),
            ("pads per side",) + check_sides(sides),
            ("supply pads",) + check_supplies(sides),
            ("bond pads",) + check_bonds(sides, bonds)]


def report(results):
    for name, passed, detail in results:
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
    return all(passed for _, passed, _ in results)


# Planted faults, each of which must fail its own check
def self_test(sides, bonds, expected):
    swapped = copy.deepcopy(sides)
    north = swapped["IO_NORTH"]
    north[1], north[3] = north[3], north[1]

    core_lost = copy.deepcopy(sides)
    for pad in core_lost["IO_WEST"]:
        if pad["signal"] == "VDD":
            pad.update(signal="IOVDD", master="sg13g2_IOPadIOVdd", domain="I/O")

    bond_moved = copy.deepcopy(sides)
    pad = bond_moved["IO_SOUTH"][4]
    x, y = pad["bond_centre"]
    pad["bond_centre"] = (x + 200000, y)

    faults = [("clean database", sides, None),
              ("north slots 2 and 4 swapped", swapped, "pad order"),
              ("west VDD pad made IOVDD", core_lost, "supply pads"),
              ("bond pad of %s moved 200 um east" % pad["name"], bond_moved, "bond pads")]
    passed = True
    for label, mutant, planted in faults:
        results = run_checks(mutant, bonds, expected)
        failed = [(name, detail) for name, ok, detail in results if not ok]
        if planted is None:
            ok = not failed
            verdict = "all checks pass" if ok else "FAIL %s: %s" % failed[0]
        else:
            hits = [detail for name, detail in failed if name == planted]
            ok = bool(hits)
            verdict = "FAIL %s: %s" % (planted, hits[0]) if ok else "no failure of %s" % planted
        print("%s self-test, %s: %s" % ("PASS" if ok else "FAIL", label, verdict))
        passed = passed and ok
    return passed


# Document
def um(value, dbu):
    return ("%.2f" if value * 100 % dbu == 0 else "%.3f") % (value / dbu)


def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def write_rst(path, sides, die, dbu, source, results):
    width = "{:,.2f}".format((die[2] - die[0]) / dbu)
    height = "{:,.2f}".format((die[3] - die[1]) / dbu)
    ordered = leads(sides)
    title = "Coot-TRX pad list and bond table"
    lines = [".. Generated by %s from the final database; do not edit." % GENERATOR, "",
             "=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(
        "Coot-TRX has %d pads in its ring, %d a side. Every pad cell has a %s bond pad on TopMetal2 "
        "in front of it, named after the pad cell's instance. The die is %s x %s um, and the table gives "
        "pad and bond pad centres in um from the die's southwest corner, seen from the top. This list was "
        "made from %s." % (len(ordered), PADS_PER_SIDE, BOND_MASTER, width, height, source))
    lines += paragraph(
        "The leads are numbered for a 64-lead QFN with the die mounted face up and its north edge towards "
        "leads 49 to 64. Lead 1 is the northernmost pad of the west side, and the leads count "
        "counter-clockwise seen from the top: south along the west side, east along the south side, north "
        "along the east side and west along the north side. Signal pads switch at the I/O supply (IOVDD, "
        "IOVSS), so their domain is I/O. A supply pad's rail is the net that it feeds in the pad ring.")

    # Pads by lead
    lines += ["", "Pads by lead", "------------", "", ".. table::", "   :widths: auto", ""]
    header = ["Lead", "Side", "Signal", "Dir", "Domain", "Rail", "Pad cell", "Instance", "Pad x", "Pad y",
              "Bond pad", "Bond x", "Bond y"]
    rows = []
    for lead, pad in enumerate(ordered, 1):
        signal = pad["signal"] if pad["master"] in SUPPLY_KINDS else "``%s``" % pad["signal"]
        rows.append([str(lead), SIDE_NAMES[pad["side"]], signal, pad["direction"], pad["domain"], pad["rail"] or "-",
                     pad["master"], pad["name"], um(pad["centre"][0], dbu), um(pad["centre"][1], dbu),
                     pad["bond"], um(pad["bond_centre"][0], dbu), um(pad["bond_centre"][1], dbu)])
    lines += ["   " + line for line in simple_table(header, rows)]

    # Supply pads per side
    lines += ["", "", "Supply pads per side", "--------------------", ""]
    lines += paragraph(
        "The specification asks for %d pads a side, %d core and %d I/O supply pads in all, and at least one "
        "core pair (VDD, VSS) on every side." % (PADS_PER_SIDE, CORE_SUPPLY_PADS, IO_SUPPLY_PADS))
    header = ["Side", "VDD", "VSS", "IOVDD", "IOVSS", "Core", "I/O", "Signal", "Pads"]
    counts = supply_counts(sides)
    rows = []
    for side, _ in LEAD_ORDER:
        count = counts[side]
        rows.append([SIDE_NAMES[side]] + [str(count[kind]) for kind in CORE_KINDS + IO_KINDS]
                    + [str(count["VDD"] + count["VSS"]), str(count["IOVDD"] + count["IOVSS"]),
                       str(count["signal"]), str(count["all"])])
    totals = [sum(int(row[column]) for row in rows) for column in range(1, len(header))]
    rows.append(["all"] + [str(total) for total in totals])
    lines += simple_table(header, rows)

    # Checks
    lines += ["", "", "Checks", "------", ""]
    lines += paragraph(
        "The generator compares the pads of the database with the slot order of ``flow/pads.tcl`` and with "
        "the counts above, and checks that every bond pad stands in front of its own pad cell on the same "
        "net. It writes this file only when all of them pass:")
    lines += ["::", ""]
    lines += ["   %s %s: %s" % ("PASS" if passed else "FAIL", name, detail) for name, passed, detail in results]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="final database (6_final.odb)")
    parser.add_argument("--output", help="reStructuredText pad list to write")
    parser.add_argument("--source", default="the final database",
                        help="words naming the run that made the database, for the document")
    parser.add_argument("--self-test", action="store_true",
                        help="plant faults in copies of the database's pads and expect each check to fail")
    arguments = parser.parse_args()

    try:
        expected = read_pad_sides(PADS_TCL)
        die, insts, ports = parse_dump(dump_database(arguments.database))
        sides, bonds = build_pads(die, insts, ports)
    except CheckError as error:
        print("FAIL pad list: %s" % error)
        return 1
    dbu = die[4]

    if arguments.self_test:
        return 0 if self_test(sides, bonds, expected) else 1

    results = run_checks(sides, bonds, expected)
    if not report(results):
        print("FAIL pad list: %s not written" % (arguments.output or "pad list"))
        return 1
    if arguments.output:
        write_rst(arguments.output, sides, die, dbu, arguments.source, results)
        print("PASS pad list: %s written" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
