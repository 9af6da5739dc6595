#!/usr/bin/env python3
"""Four-state Icarus run of a netlist from reset with the kit's models."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models

PROBE_PATTERN = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s+)?\\(u_core\.\w+_(?:valid|ready))\s*;", re.M)
SELF_TEST_PAD = "u_pad_interrupt"


def write_probes(netlist, path):
    """Scalar core nets named *_valid or *_ready, as hierarchical references."""
    with open(netlist) as handle:
        text = handle.read()
    names = sorted(set(name for name in PROBE_PATTERN.findall(text)
                       if re.search(r"wire\s+\\%s\s*;" % re.escape(name), text)))
    with open(path, "w") as handle:
        handle.write("localparam PROBES = %d;\n" % max(len(names), 1))
        handle.write("wire [PROBES-1:0] probe;\n")
        if not names:
            handle.write("assign probe[0] = 1'b0;\n")
        for index, name in enumerate(names):
            handle.write("assign probe[%d] = dut.\\%s ;\n" % (index, name))
        handle.write("function [8*40-1:0] probe_name(input integer index);\n  case (index)\n")
        for index, name in enumerate(names):
            handle.write("    %d: probe_name = \"%s\";\n" % (index, name))
        handle.write("    default: probe_name = \"none\";\n  endcase\nendfunction\n")
    return names


def open_pad_input(netlist, path):
    """Copy of the netlist with the self-test pad's core input left open."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\b%s\s*\((?:[^;])*?\.c2p\s*\()([^()]*)(\))" % SELF_TEST_PAD)
    changed, count = pattern.subn(r"\1\3", text, count=1)
    if count != 1:
        raise RuntimeError("no %s.c2p in %s" % (SELF_TEST_PAD, netlist))
    with open(path, "w") as handle:
        handle.write(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--self-test", action="store_true",
                        help="leave the interrupt pad's core input open; the check must fail")
    arguments = parser.parse_args()

    folder = kit_models.build_dir("fourstate_self_test" if arguments.self_test else "fourstate")
    if not os.path.isfile(arguments.design):
        return kit_models.verdict("four-state", False, "no design %s" % arguments.design)
    netlist = os.path.abspath(arguments.design)
    write_seconds = 0.0
    if netlist.endswith(".odb"):
        written = os.path.join(folder, "netlist.v")
        if os.path.exists(written):
            os.remove(written)
        write_seconds, code, output = kit_models.openroad(
            "tests/fourstate/write_netlist.tcl", os.path.join(folder, "write.log"),
            {"DATABASE": netlist, "NETLIST": written})
        if code != 0 or not os.path.isfile(written):
            return kit_models.verdict("four-state", False, "write_verilog failed (see %s/write.log)" % folder)
        netlist = written
    if arguments.self_test:
        broken = os.path.join(folder, "netlist_open_pad.v")
        try:
            open_pad_input(netlist, broken)
        except RuntimeError as error:
            return kit_models.verdict("four-state", False, "self-test: %s" % error)
        netlist = broken

    probes = write_probes(netlist, os.path.join(folder, "probes.vh"))
    try:
        models = kit_models.cell_models(folder, netlist)
    except (OSError, RuntimeError) as error:
        return kit_models.verdict("four-state", False, "models: %s" % error)
    image = os.path.join(folder, "four_state.vvp")
    bench = os.path.join(kit_models.PROJECT_DIR, "tests", "fourstate", "four_state_tb.v")
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "four_state_tb", "-I", folder, "-o", image,
               bench, netlist] + models
    compile_seconds, code, output = kit_models.run(command, os.path.join(folder, "compile.log"), 900)
    if code != 0:
        return kit_models.verdict("four-state", False, "iverilog failed (see %s/compile.log)" % folder)
    run_seconds, code, output = kit_models.run(["vvp", "-n", image], os.path.join(folder, "run.log"), 1800)

    unknown = re.findall(r"^unknown (\S+) samples (\d+) first ([\d.]+) ns", output, re.M)
    checked = re.search(r"^checked (\d+) outputs and (\d+) core handshakes", output, re.M)
    echo = re.search(r"packet accepted (\d), echo seen (\d)", output)
    timing = "compile %.0f s, run %.0f s" % (write_seconds + compile_seconds, run_seconds)
    if code != 0 or not checked or not echo or not re.search(r"^FOURSTATE (PASS|FAIL)", output, re.M):
        return kit_models.verdict("four-state", False, "simulation did not finish (see %s/run.log; %s)"
                                  % (folder, timing))
    faults = ["%s unknown from %s ns" % (name, first) for name, samples, first in unknown]
    if "FOURSTATE FAIL" in output and not faults:
        faults.append("bench failed without naming a signal")
    traffic = "end-of-stream packet %s and %s" % ("accepted" if echo.group(1) == "1" else "not accepted",
                                                  "echoed" if echo.group(2) == "1" else "not echoed")
    figure = "%s output bits and %d core handshakes known from 200 ns into reset (released at 1 us) to 20 us, %s" % (
        checked.group(1), len(probes), traffic)
    return kit_models.verdict("four-state", not faults, "%s (%s)" % ("; ".join(faults) or figure, timing))


if __name__ == "__main__":
    sys.exit(main())
