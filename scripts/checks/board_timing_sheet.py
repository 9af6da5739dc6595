#!/usr/bin/env python3
"""Board timing sheet against the extracted timing of its database."""

import argparse
import os
import re
import shutil
import sys
from decimal import ROUND_HALF_EVEN, Decimal, InvalidOperation

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import board_timing
from board_timing import CENT, CORNERS, HEADER, HELD, MILLI, MISS_HEADER, NO_MARGIN, MeasureError

NAME = "board timing"

# Self-test: each alteration loosens one figure in a copy of the sheet by
# 1 ns, and the check must fail on that row
ALTERATIONS = [
    ("``in_data[7:0]``", "setup", "slow", Decimal("-1")),
    ("``out_data[7:0]``", "clock-to-out max", "slow", Decimal("-1")),
    ("``out_valid``", "clock-to-out min", "fast", Decimal("1")),
    ("``ring_in``", "hold", "fast", Decimal("-1")),
]


def read_sheet(path):
    """Figure rows of the sheet: {(port, figure): cells}. Any row that doesn't parse is an error."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            line = lines[index]
            index += 1
            if not line.strip() or re.match(r"   :\w[\w-]*:", line):
                continue
            if line.startswith("   * - "):
                rows.append([line[len("   * - "):]])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[len("     - "):])
            else:
                raise ValueError("unparsed line in a table: %r" % line)
        tables.append(rows)

    figures = {}
    for rows in tables:
        if not rows or rows[0] != HEADER:
            continue
        for cells in rows[1:]:
            if len(cells) != len(HEADER):
                raise ValueError("row with %d cells: %s" % (len(cells), " | ".join(cells)))
            port = re.fullmatch(r"``(\w+)(\[\d+:\d+\])?``", cells[0])
            if not port:
                raise ValueError("unparsed port cell %r" % cells[0])
            key = (port.group(1), cells[1])
            if key in figures:
                raise ValueError("%s %s given twice" % key)
            try:
                parsed = {"label": cells[0], "slow": Decimal(cells[2]), "fast": Decimal(cells[3])}
                if cells[4] == HELD and cells[5] == NO_MARGIN:
                    parsed["spec"] = parsed["margin"] = None
                else:
                    parsed["spec"] = Decimal(cells[4])
                    parsed["margin"] = Decimal(cells[5])
            except InvalidOperation:
                raise ValueError("unparsed figure in row %s" % " | ".join(cells))
            if not all(value.is_finite() for value in parsed.values() if isinstance(value, Decimal)):
                raise ValueError("figure that is not a number in row %s" % " | ".join(cells))
            figures[key] = parsed
    if not figures:
        raise ValueError("no figure table (header %s) in %s" % (" | ".join(HEADER), path))
    return figures, tables


def compare(sheet, rows, drivers, tables):
    """Faults of the sheet against the extracted rows."""
    faults = []
    for key in sorted(set(rows) - set(sheet)):
        faults.append("%s %s: no row in the sheet" % key)
    for key in sorted(set(sheet) - set(rows)):
        faults.append("%s %s: row in the sheet but not timed" % key)

    for key in sorted(set(rows) & set(sheet)):
        row = rows[key]
        given = sheet[key]
        label = "%s %s" % key
        extracted = {corner: row["corners"][corner]["figure"] for corner in CORNERS}
        expected_label = "``%s``" % board_timing.bus_label(key[0], row["bits"])
        if given["label"] != expected_label:
            faults.append("%s: port cell %s, the timing has %s" % (label, given["label"], expected_label))
        for corner in CORNERS:
            looser = given[corner] < extracted[corner] if row["larger_worse"] else given[corner] > extracted[corner]
            if looser:
                faults.append("%s at %s: sheet %s, extracted %s (%s to %s)" % (
                    label, corner, given[corner], extracted[corner].quantize(MILLI),
                    row["corners"][corner]["port"], row["corners"][corner]["far_pin"]))
        if row["spec"] is None:
            if given["spec"] is not None:
                faults.append("%s: the constraints hold the port constant, the sheet gives %s" % (label, given["spec"]))
            continue
        if given["spec"] is None:
            faults.append("%s: the sheet says held, the constraints give %s" % (label, row["spec"]))
            continue
        if given["spec"].quantize(MILLI, ROUND_HALF_EVEN) != row["spec"]:
            faults.append("%s: specification %s in the sheet, %s in the constraints" % (label, given["spec"], row["spec"]))
        margin = board_timing.margin_of(row["spec"], list(extracted.values()), row["larger_worse"])
        if given["margin"] > margin:
            faults.append("%s: margin %s in the sheet, extracted %s" % (label, given["margin"], margin.quantize(MILLI)))

    # A miss that the sheet leaves out of its list is a looser figure too
    listed = set()
    for table in tables:
        if table and table[0] == MISS_HEADER:
            for cells in table[1:]:
                port = re.fullmatch(r"``(\w+)(\[\d+:\d+\])?``", cells[0])
                if len(cells) != len(MISS_HEADER) or not port:
                    faults.append("unparsed row in the list of misses: %s" % " | ".join(cells))
                    continue
                listed.add((port.group(1), cells[1]))
    for key in sorted(set(rows) & set(sheet)):
        row = rows[key]
        if row["spec"] is None:
            continue
        margin = board_timing.margin_of(row["spec"], [row["corners"][corner]["figure"] for corner in CORNERS],
                                        row["larger_worse"])
        if margin < 0 and key not in listed:
            faults.append("%s %s: misses the specification by %s and is not listed as a miss" % (
                key + (-margin.quantize(MILLI),)))
        if key in listed and sheet[key]["margin"] is not None and sheet[key]["margin"] >= 0:
            faults.append("%s %s: listed as a miss with a margin of %s" % (key + (sheet[key]["margin"],)))

    driver_rows = [table for table in tables if table and table[0][0] == "Clock pin"]
    if len(driver_rows) != 1:
        faults.append("%d clock pin driver tables in the sheet, expected 1" % len(driver_rows))
    else:
        given_drivers = {cells[0]: cells[1:] for cells in driver_rows[0][1:]}
        for pin in board_timing.CLOCK_PINS:
            expected = ["%.2f to %.2f" % tuple(value.quantize(CENT, ROUND_HALF_EVEN) for value in drivers[pin, corner])
                        for corner in CORNERS]
            if given_drivers.get("``%s``" % pin) != expected:
                faults.append("driver delay at %s: sheet %s, extracted %s" % (pin, given_drivers.get("``%s``" % pin),
                                                                            expected))
    return faults


def verdict(faults, rows):
    if faults:
        for fault in faults:
            print("  %s" % fault)
        return "FAIL %s: %d %s, first: %s" % (NAME, len(faults), "fault" if len(faults) == 1 else "faults", faults[0])
    return "PASS %s: %d figures in %d rows no looser than the extracted timing" % (NAME, 2 * len(rows), len(rows))


def alter(source, target, port, figure, corner, change):
    """Copy the sheet with one figure changed; the row must exist exactly once."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, line in enumerate(lines)
            if line == "   * - " + port and lines[index + 1] == "     - " + figure]
    if len(hits) != 1:
        raise ValueError("self-test: %s %s found %d times in the sheet" % (port, figure, len(hits)))
    cell = hits[0] + HEADER.index(corner.capitalize())
    old = Decimal(lines[cell][len("     - "):])
    lines[cell] = "     - %.2f" % (old + change)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return "%s %s at %s from %s to %.2f" % (port.strip("`"), figure, corner, old, old + change)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sheet")
    parser.add_argument("--database", required=True, help="final database; its SPEFs lie beside it")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and figures")
    parser.add_argument("--self-test", action="store_true",
                        help="also check copies of the sheet with one figure loosened; each must fail")
    args = parser.parse_args()

    work = os.path.join(args.work, "check")
    try:
        if not os.path.isfile(args.sheet):
            raise ValueError("no sheet at %s" % args.sheet)
        records = board_timing.measure(args.database, work)
        rows, drivers = board_timing.rows_of(records)
        sheet, tables = read_sheet(args.sheet)
    except (MeasureError, OSError, ValueError, ArithmeticError) as error:
        print("FAIL %s: cannot check: %s" % (NAME, error))
        return 1

    line = verdict(compare(sheet, rows, drivers, tables), rows)
    print(line)
    if not args.self_test:
        return 0 if line.startswith("PASS") else 1

    if not line.startswith("PASS"):
        print("FAIL %s self-test: the sheet itself fails, so an altered copy proves nothing" % NAME)
        return 1
    failed = False
    for number, (port, figure, corner, change) in enumerate(ALTERATIONS, 1):
        copy = os.path.join(work, "altered_%d.rst" % number)
        try:
            shutil.copyfile(args.sheet, copy)
            what = alter(args.sheet, copy, port, figure, corner, change)
            altered, altered_tables = read_sheet(copy)
        except (OSError, ValueError, ArithmeticError) as error:
            print("FAIL %s self-test: %s" % (NAME, error))
            return 1
        result = verdict(compare(altered, rows, drivers, altered_tables), rows)
        label = "%s %s" % (port.strip("`").split("[")[0], figure)
        if result.startswith("FAIL") and label in result:
            print("PASS %s self-test: %s gave %s" % (NAME, what, result))
        else:
            print("FAIL %s self-test: %s gave %s" % (NAME, what, result))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
