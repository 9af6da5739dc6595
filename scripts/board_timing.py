#!/usr/bin/env python3
"""Board timing sheet of the ports, from the final database's extracted timing."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap
from decimal import ROUND_CEILING, ROUND_FLOOR, ROUND_HALF_EVEN, Decimal

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MEASURE_TCL = os.path.join(PROJECT_DIR, "flow", "board_timing.tcl")
GENERATOR = "scripts/board_timing.py"
CHECK = "scripts/checks/board_timing_sheet.py"
ENVIRONMENT = ["FLOW_DIR", "PLATFORM_DIR", "ADDITIONAL_SLOW_LIBS", "ADDITIONAL_FAST_LIBS"]
SESSION_SECONDS = 1800

CORNERS = ["slow", "fast"]
STDCELL_LIBS = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
MODES = {
    "func": {"inputs": "in_data[*] in_valid in_start out_ready ring_in ring_sync",
             "outputs": "out_data[*] out_valid out_start in_ready interrupt ring_out",
             "held": ""},
    "shift": {"inputs": "scan_in[*]", "outputs": "scan_out[*]", "held": "scan_en test_mode reset_n"},
}

# Sections of the sheet: title, mode of the constraints, ports
SECTIONS = [
    ("Stream ports", "func", ["in_data", "in_valid", "in_start", "out_ready",
                              "out_data", "out_valid", "out_start", "in_ready", "interrupt"]),
    ("Register ring", "func", ["ring_in", "ring_sync", "ring_out"]),
    ("Scan shift", "shift", ["scan_in", "scan_out", "scan_en", "test_mode", "reset_n"]),
]
CLOCK_PINS = ["io_clk", "ring_clk", "core_clk"]

# Figure of each path: name, and whether a larger figure is the worse one
FIGURES = {("in", "max"): ("setup", True), ("in", "min"): ("hold", True),
           ("out", "max"): ("clock-to-out max", True), ("out", "min"): ("clock-to-out min", False)}
HEADER = ["Port", "Figure", "Slow", "Fast", "Specification", "Margin"]
MISS_HEADER = ["Port", "Figure", "Specification", "Margin", "Corner", "Worst path"]
HELD = "held"
NO_MARGIN = "n/a"
CENT = Decimal("0.01")
MILLI = Decimal("0.001")


class MeasureError(Exception):
    pass


def spef_paths(database):
    stem = database[:-len(".odb")] if database.endswith(".odb") else database
    return {corner: "%s_%s.spef" % (stem, corner) for corner in CORNERS}


def measure(database, work):
    """Records of the measurement in each mode at each corner, by (mode, corner)."""
    missing = [name for name in ENVIRONMENT if not os.environ.get(name)]
    if missing:
        raise MeasureError("environment lacks %s (run through make)" % ", ".join(missing))
    spefs = spef_paths(database)
    for path in [database] + list(spefs.values()):
        if not os.path.isfile(path):
            raise MeasureError("missing %s" % path)
    for spef in spefs.values():
        if os.path.getmtime(spef) < os.path.getmtime(database):
            raise MeasureError("%s is older than %s" % (spef, database))
    os.makedirs(work, exist_ok=True)

    records = {}
    for mode in MODES:
        for corner in CORNERS:
            figures = os.path.join(work, "%s_%s.tsv" % (mode, corner))
            log = os.path.join(work, "%s_%s.log" % (mode, corner))
            if os.path.exists(figures):
                os.remove(figures)
            environment = dict(os.environ, BOARD_MODE=mode, BOARD_CORNER=corner,
                               BOARD_DATABASE=os.path.abspath(database), BOARD_SPEF=os.path.abspath(spefs[corner]),
                               BOARD_FIGURES=os.path.abspath(figures), BOARD_STDCELL_LIB=STDCELL_LIBS[corner],
                               BOARD_INPUTS=MODES[mode]["inputs"],
                               BOARD_OUTPUTS=MODES[mode]["outputs"], BOARD_HELD=MODES[mode]["held"])
            command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", MEASURE_TCL]
            print("measuring %s at %s (log %s)" % (mode, corner, log), flush=True)
            try:
                with open(log, "w") as handle:
                    result = subprocess.run(command, cwd=work, env=environment, stdout=handle,
                                            stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
            except subprocess.TimeoutExpired:
                raise MeasureError("%s at %s timed out after %d s (see %s)" % (mode, corner, SESSION_SECONDS, log))
            except OSError as error:
                raise MeasureError("openroad did not start: %s" % error)
            if result.returncode != 0:
                raise MeasureError("%s at %s ended with status %d (see %s)" % (mode, corner, result.returncode, log))
            records[mode, corner] = read_figures(figures, mode, corner)
    return records


def read_figures(path, mode, corner):
    if not os.path.isfile(path):
        raise MeasureError("no figures in %s" % path)
    records = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise MeasureError("%s:%d: line after the end line" % (path, number))
            if fields[0] == "path" and len(fields) == 12:
                records.append({"kind": "path", "port": fields[1], "direction": fields[2], "delay": fields[3],
                                "role": fields[4], "launch": fields[5], "capture": fields[6],
                                "launch_period": Decimal(fields[7]), "capture_period": Decimal(fields[8]),
                                "slack": Decimal(fields[9]),
                                "sdc_slack": None if fields[10] == HELD else Decimal(fields[10]),
                                "far_pin": fields[11]})
            elif fields[0] == "driver" and len(fields) == 4:
                records.append({"kind": "driver", "port": fields[1], "min": Decimal(fields[2]),
                                "max": Decimal(fields[3])})
            elif line.split() == ["end", mode, corner, str(len(records))]:
                ended = True
            else:
                raise MeasureError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
    if not ended:
        raise MeasureError("%s has no end line (session cut short?)" % path)
    return records


def row_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def figure_of(record):
    """Pin figure and specification of one path record, exact."""
    if record["launch_period"] != record["capture_period"]:
        raise MeasureError("%s %s: launch period %s and capture period %s differ" % (
            record["port"], record["delay"], record["launch_period"], record["capture_period"]))
    period = record["capture_period"]
    key = (record["direction"], record["delay"])
    if key == ("in", "max") or key == ("out", "max"):
        figure = period - record["slack"]
    elif key == ("in", "min"):
        figure = -record["slack"]
    else:
        figure = record["slack"]
    name, larger_worse = FIGURES[key]
    spec = None
    if record["sdc_slack"] is not None:
        spec = figure + record["sdc_slack"] if larger_worse else figure - record["sdc_slack"]
    return name, larger_worse, figure, spec


def rows_of(records):
    """Rows of the sheet with exact figures: {(port row, figure): row}, and clock pin drivers."""
    rows = {}
    drivers = {}
    for (mode, corner), items in records.items():
        for record in items:
            if record["kind"] == "driver":
                if mode == "func":
                    drivers[record["port"], corner] = (record["min"], record["max"])
                continue
            name, larger_worse, figure, spec = figure_of(record)
            key = (row_name(record["port"]), name)
            row = rows.setdefault(key, {"mode": mode, "larger_worse": larger_worse, "bits": set(),
                                        "spec": set(), "corners": {}, "roles": {}})
            if row["mode"] != mode:
                raise MeasureError("%s %s timed in both modes" % key)
            row["bits"].add(record["port"])
            row["spec"].add(None if spec is None else spec.quantize(MILLI, ROUND_HALF_EVEN))
            row["roles"].setdefault(corner, set()).add(record["role"])
            worst = row["corners"].get(corner)
            if worst is None or (figure > worst["figure"] if larger_worse else figure < worst["figure"]):
                row["corners"][corner] = {"figure": figure, "port": record["port"], "far_pin": record["far_pin"]}
    for key, row in rows.items():
        if len(row["spec"]) != 1:
            raise MeasureError("%s %s: the specification differs between bits or corners: %s" % (
                key + (sorted(str(value) for value in row["spec"]),)))
        row["spec"] = row["spec"].pop()
        if sorted(row["corners"]) != sorted(CORNERS):
            raise MeasureError("%s %s: not timed at every corner" % key)
    expected = {port: mode for _, mode, ports in SECTIONS for port in ports}
    found = {port: row["mode"] for (port, _), row in rows.items()}
    if expected != found:
        raise MeasureError("ports timed %s, expected %s" % (sorted(found.items()), sorted(expected.items())))
    return rows, drivers


def sheet_figure(value, larger_worse):
    """A figure rounded to 10 ps toward the worse side, so the sheet is never looser than the timing."""
    return value.quantize(CENT, ROUND_CEILING if larger_worse else ROUND_FLOOR)


def decimals(value):
    return 2 if value == value.quantize(CENT) else 3


def margin_of(spec, figures, larger_worse):
    if larger_worse:
        return spec - max(figures)
    return min(figures) - spec


def bus_label(row_port, bits):
    indices = sorted(int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in bits if bit != row_port)
    if not indices:
        return row_port
    return "%s[%d:%d]" % (row_port, indices[-1], indices[0])


def corner_conditions(corner):
    """Conditions of a corner from the names of its Liberty files."""
    libraries = [STDCELL_LIBS[corner]] + os.environ["ADDITIONAL_%s_LIBS" % corner.upper()].split()
    conditions = []
    for kind, pattern in (("standard cells", "sg13g2_stdcell_"), ("pads", "sg13g2_io_"), ("SRAMs", "RM_IHPSG13_")):
        names = {re.sub(r"^.*?_%s_" % corner, "", os.path.basename(path))[:-len(".lib")]
                 for path in libraries if os.path.basename(path).startswith(pattern)}
        if len(names) != 1:
            raise MeasureError("%s at %s: expected one condition, found %s" % (kind, corner, sorted(names)))
        conditions.append(readable_condition(names.pop()))
    return conditions


def readable_condition(name):
    parts = []
    for part in name.split("_"):
        match = re.fullmatch(r"(\d+)p(\d+)V", part)
        if match:
            parts.append("%s.%s V" % match.groups())
            continue
        match = re.fullmatch(r"(m?)(\d+)C", part)
        if not match:
            raise MeasureError("unreadable corner name %s" % name)
        parts.append("%s%s C" % ("-" if match.group(1) else "", match.group(2)))
    return ", ".join(parts)


def wire_scale(spef):
    with open(spef) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\*C_UNIT\s+([\d.]+)\s+PF", line)
            if match:
                return match.group(1)
            if number > 100:
                break
    raise MeasureError("no C_UNIT in the head of %s" % spef)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return lines


def sheet_rows(rows, ports):
    """Table rows of one section as text, and the rows that miss the specification."""
    table = []
    misses = []
    for port in ports:
        for (row_port, figure), row in rows.items():
            if row_port != port:
                continue
            values = [sheet_figure(row["corners"][corner]["figure"], row["larger_worse"]) for corner in CORNERS]
            cells = ["``%s``" % bus_label(port, row["bits"]), figure] + ["%.2f" % value for value in values]
            if row["spec"] is None:
                cells += [HELD, NO_MARGIN]
            else:
                places = decimals(row["spec"])
                margin = margin_of(row["spec"], values, row["larger_worse"])
                cells += ["%.*f" % (places, row["spec"]), "%.*f" % (places, margin)]
                if margin < 0:
                    pick = max if row["larger_worse"] else min
                    worst = pick(CORNERS, key=lambda corner: row["corners"][corner]["figure"])
                    misses.append((bus_label(port, row["bits"]), figure, cells[-2], cells[-1], worst,
                                   row["corners"][worst]))
            table.append(cells)
    return table, misses


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def section(title):
    return ["", title, "-" * len(title), ""]


def held_roles(row):
    roles = {corner: " or ".join(sorted(row["roles"][corner])) for corner in CORNERS}
    if len(set(roles.values())) == 1:
        return roles[CORNERS[0]]
    return ", ".join("%s at %s" % (roles[corner], corner) for corner in CORNERS)


def render(rows, drivers, database, run):
    spefs = spef_paths(database)
    lines = [".. Generated by %s (make board-timing) from the final" % GENERATOR,
             "   database's extracted timing. Edit the generator, not this file.", ""]
    lines += ["=====================", "Coot-TRX board timing", "=====================", ""]
    lines += paragraph(
        "Coot-TRX meets the remultiplexer FPGA on two stream ports clocked by ``io_clk`` (27 MHz, 37.037 ns) and "
        "on the register ring clocked by ``ring_clk`` (10 MHz, 100 ns). A tester shifts the scan chains with all "
        "three clock pads driven in phase at 25 MHz (40 ns). This sheet gives what the part needs and delivers at "
        "its pins, against the rising edge at the clock pin, at the slow and fast corners. It is generated by "
        "``%s`` from %s, and ``%s`` checks it against the same database." % (GENERATOR, run, CHECK))
    lines += paragraph(
        "Every figure is in nanoseconds. A setup figure is how long before the clock edge an input must be valid "
        "at its pin, and a hold figure is how long after the edge it must stay valid. A negative hold figure means "
        "that the input may change that long before the edge. Clock-to-out runs from the clock edge at the clock "
        "pin to the output pin, into 10 pF. A bus row gives its worst bit. The margin is taken at the worse "
        "corner, and a negative margin is a miss.")

    # Corners
    lines += section("Corners")
    corner_rows = [[corner] + corner_conditions(corner) + ["typical x %s" % wire_scale(spefs[corner])]
                   for corner in CORNERS]
    lines += list_table(["Corner", "Standard cells", "Pads (core, I/O)", "SRAMs", "Wire capacitance"], corner_rows)
    lines += [""] + paragraph(
        "The wire capacitance is that of the typical extraction, scaled as the kit's extraction corners scale it.")

    # Method
    lines += section("How the figures are read")
    lines += paragraph(
        "The figures are read by OpenSTA in OpenROAD on the final database, with the parasitics that the flow's "
        "final stage extracted from it with the platform's ``rcx_patterns.rules`` (``%s`` and ``%s`` beside the "
        "database). No new extraction is made. Each session loads one corner. The stream and ring ports are timed "
        "with the functional constraints and the scan ports with the shift constraints, so the 5%% derates on cell "
        "and net delays, the clock uncertainty (0.25 ns for setup, 0.05 ns for hold) and the propagated clock "
        "trees are all in." % tuple(os.path.basename(spefs[corner]) for corner in CORNERS))
    lines += paragraph(
        "We set each port's external delay to 0 against its clock and read the worst slack over the port's bits. "
        "For an input, the setup figure is then the clock period less the setup slack, which is the data path "
        "from the pin to its register, less the capture clock's path from the clock pin, plus the register's "
        "setup time and the uncertainty. The hold figure is the hold slack negated. For an output, the maximum "
        "clock-to-out is the period less the setup slack and the minimum is the hold slack, so both carry the "
        "uncertainty as a guard band. Figures are rounded to 10 ps toward the worse side.")
    lines += paragraph(
        "The pads are part of every path. Data and clock inputs pass the sg13g2_IOPadIn cell (``pad`` to ``p2c``), "
        "and outputs the sg13g2_IOPadOut16mA (``c2p`` to ``pad``), with the delays of the pad Liberty of each "
        "corner. The output pad's delay is looked up at the load on its ``pad`` pin, where the 10 pF is placed by "
        "``set_load`` on the port. The net from that pin to the bond pad has no extracted parasitics, so the pad "
        "drives the 10 pF alone.")
    lines += paragraph(
        "The constraints drive every input, the clocks included, from a sg13g2_buf_4, and time counts from that "
        "driver's input. In setup and hold its delay enters at both the data pin and the clock pin and mostly "
        "cancels. A clock-to-out figure holds the driver's delay into the clock pin, which the table gives, so "
        "the clock-to-out from the clock pin itself is shorter by that much.")
    driver_rows = [["``%s``" % pin] + ["%.2f to %.2f" % tuple(value.quantize(CENT, ROUND_HALF_EVEN)
                                                              for value in drivers[pin, corner])
                                       for corner in CORNERS] for pin in CLOCK_PINS]
    lines += list_table(["Clock pin", "Driver delay, slow", "Driver delay, fast"], driver_rows)

    # Figures by interface
    all_misses = []
    for title, _, ports in SECTIONS:
        table, misses = sheet_rows(rows, ports)
        all_misses += misses
        lines += [""] + section(title)
        if title == "Stream ports":
            lines += paragraph(
                "Every stream port is sampled or launched by the rising edge of ``io_clk``. The FPGA drives the "
                "inputs valid no later than 17 ns after one edge and holds them 2 ns past the next, which leaves "
                "20.037 ns of setup and 2 ns of hold. The outputs must be valid at most 12 ns after the edge into "
                "10 pF (11.997 ns in the constraints, whose output delay is 25.04 ns) and must not change before it.")
        elif title == "Register ring":
            lines += paragraph(
                "The ring ports are sampled or launched by the rising edge of ``ring_clk``. The inputs may arrive "
                "40 ns after an edge, which leaves 60 ns of setup, and ``ring_out`` must be valid 45 ns before the "
                "next edge, which allows 55 ns clock-to-out. The constraints' minimum delays are 0, so the "
                "specification's hold and minimum clock-to-out are 0.")
        else:
            lines += paragraph(
                "In shift the three clock pads are driven in phase, so every scan figure is against the rising "
                "edge at any of them. ``scan_in[0]`` is timed against ``ring_clk``, the other ``scan_in`` against "
                "``core_clk`` and ``scan_out`` against ``io_clk``, as the shift constraints time them. ``scan_in`` may arrive 20 ns after an edge and "
                "``scan_out`` must be valid 20 ns before the next, which leaves 20 ns of setup and 20 ns "
                "clock-to-out, with 0 for hold and for the minimum clock-to-out.")
        lines += list_table(HEADER, table, widths=[22, 22, 12, 12, 16, 16])
        if title == "Scan shift":
            lines += [""] + paragraph(
                "The shift constraints hold ``scan_en``, ``test_mode`` and ``reset_n`` high for the whole shift, "
                "so the specification has no figure for them. We release each from its constant alone and time "
                "it against ``core_clk``, so that the tester knows how far from a clock edge it may change them. "
                "The timer's checks behind these rows are as follows. Recovery and removal are the setup and hold "
                "of a flop's asynchronous reset.")
            held_rows = [["``%s``" % port] + [held_roles(rows[port, figure]) for figure in ("setup", "hold")]
                         for port in ports if (port, "setup") in rows and rows[port, "setup"]["spec"] is None]
            lines += list_table(["Port", "Setup row", "Hold row"], held_rows)

    # Misses
    lines += [""] + section("Misses")
    if all_misses:
        lines += paragraph("These figures miss the specification. The path named is the worst bit's at the worse "
                           "corner.")
        miss_rows = [["``%s``" % port, figure, spec, margin, corner,
                      "``%s`` to ``%s``" % (detail["port"], detail["far_pin"])
                      if detail["port"] != detail["far_pin"] else "``%s``" % detail["port"]]
                     for port, figure, spec, margin, corner, detail in all_misses]
        lines += list_table(MISS_HEADER, miss_rows)
    else:
        lines += paragraph("Every figure meets the specification.")

    # Regeneration
    lines += [""] + section("Regenerating the sheet")
    lines += paragraph(
        "``make board-timing`` writes this sheet from ``6_final.odb`` of the build and its extracted parasitics, "
        "then runs the check. The check reads the timing again and fails when any figure here is looser than the "
        "timing gives, or when a specification or margin figure disagrees with the constraints. The database of "
        "this sheet had the SHA-256 ``%s``." % sha256(database)[:16])
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sheet", help="the sheet to write (doc/board_timing.rst)")
    parser.add_argument("--database", required=True, help="final database; its SPEFs lie beside it")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and figures")
    parser.add_argument("--run", default="the final database of the build",
                        help="the run that made the database, as the sheet names it")
    args = parser.parse_args()
    try:
        records = measure(args.database, os.path.join(args.work, "generate"))
        rows, drivers = rows_of(records)
        text = render(rows, drivers, args.database, args.run)
    except (MeasureError, OSError, ValueError, ArithmeticError) as error:
        print("board timing sheet not written: %s" % error, file=sys.stderr)
        return 1
    with open(args.sheet, "w") as handle:
        handle.write(text)
    print("wrote %s" % args.sheet)
    return 0


if __name__ == "__main__":
    sys.exit(main())
