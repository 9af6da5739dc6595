#!/usr/bin/env python3
"""Cells and registers per unit of trx_core, from a hierarchical synthesis beside the flat one."""

import argparse
import collections
import re
import sys

# Counted as sign-off's size check counts: buffers, ties, pads and SRAMs aside
SET_ASIDE = ("sg13g2_buf_", "sg13g2_tiehi", "sg13g2_tielo", "sg13g2_IOPad", "RM_IHPSG13_")
REGISTER = "sg13g2_dfrbp"
CORE = "coot_trx.u_core"


def module_cells(stat):
    """Cell counts of each module of a Yosys stat report, without its submodules."""
    with open(stat) as handle:
        text = handle.read()
    parts = re.split(r"^=== (.+) ===$", text, flags=re.M)
    modules = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            continue
        cells = collections.Counter()
        for match in re.finditer(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", body, re.M):
            cells[match.group(2)] += int(match.group(1))
        modules[name] = cells
    if not modules:
        raise SystemExit("no module statistics in %s" % stat)
    return modules


def split(cells):
    logic = sum(count for kind, count in cells.items() if not kind.startswith(SET_ASIDE))
    registers = sum(count for kind, count in cells.items() if kind.startswith(REGISTER))
    return logic, registers


def unit_of(path):
    """Instance of trx_core that a hierarchical path lies in."""
    if path == CORE:
        return "trx_core"
    if path.startswith(CORE + "."):
        return path[len(CORE) + 1:].split(".")[0]
    return "coot_trx"


def flat_registers(netlist):
    registers = collections.Counter()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_dfrbp\w*)\s+\\?(\S+)\s", line)
            if match:
                name = match.group(2)
                path = name.split("$")[0]
                unit = "coot_trx"
                if path.startswith("u_core."):
                    unit = path.split(".")[1] if path.count(".") > 1 else "trx_core"
                registers[unit] += 1
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("hierarchical", help="synth_stat.txt of the synthesis with SYNTH_HIERARCHICAL=1")
    parser.add_argument("flat_stat", help="synth_stat.txt of the flow's flat synthesis")
    parser.add_argument("flat_netlist", help="1_2_yosys.v of the flow's flat synthesis")
    arguments = parser.parse_args()

    units = collections.defaultdict(lambda: [0, 0])
    kinds = {}
    for name, cells in module_cells(arguments.hierarchical).items():
        kind, _, path = name.partition("$")
        path = path or kind
        unit = unit_of(path)
        logic, registers = split(cells)
        units[unit][0] += logic
        units[unit][1] += registers
        if path in (CORE + "." + unit, CORE, "coot_trx"):
            kinds[unit] = kind

    flat_total = collections.Counter()
    for cells in module_cells(arguments.flat_stat).values():
        flat_total.update(cells)
    flat_logic, flat_count = split(flat_total)
    flat_units = flat_registers(arguments.flat_netlist)
    if sum(flat_units.values()) != flat_count:
        raise SystemExit("flat netlist holds %d registers, its stat %d" % (sum(flat_units.values()), flat_count))

    print("%-18s %-16s %8s %10s %15s" % ("unit", "module", "cells", "registers", "flat registers"))
    for unit, (logic, registers) in sorted(units.items(), key=lambda item: -item[1][0]):
        print("%-18s %-16s %8d %10d %15d" % (unit, kinds.get(unit, "?"), logic, registers, flat_units[unit]))
    cells = sum(value[0] for value in units.values())
    registers = sum(value[1] for value in units.values())
    print("%-18s %-16s %8d %10d %15d" % ("hierarchical", "", cells, registers, flat_count))
    print("%-18s %-16s %8d %10d" % ("flat", "", flat_logic, flat_count))
    print("%-18s %-16s %+8d %+10d" % ("difference", "", cells - flat_logic, registers - flat_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
