#!/usr/bin/env python3
"""Scan shift of a database's netlist in Icarus with the kit's models."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models

CHAINS = 4
PATTERN_BITS = 256
SHIFT_SDC = os.path.join(kit_models.PROJECT_DIR, "flow", "coot_trx_shift.sdc")
CLOCKS = ["core_clk", "io_clk", "ring_clk"]


def shift_period(path):
    """The one period of the three clock pads in the shift SDC, or an error."""
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*create_clock\b.*-period\s+([\d.]+).*get_ports\s+\{?(\w+)", line)
            if match:
                periods[match.group(2)] = float(match.group(1))
    if sorted(periods) != sorted(CLOCKS) or len(set(periods.values())) != 1:
        raise ValueError("shift SDC clocks %s, expected one period on %s" % (periods, ", ".join(CLOCKS)))
    return periods[CLOCKS[0]]


def read_chains(path):
    flops = None
    chains = {}
    faults = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["scan_flops"]:
                flops = int(words[1])
            elif words[:1] == ["chain"]:
                index = int(words[1])
                if words[2] == "length":
                    chains[index] = int(words[3])
                else:
                    faults.append("chain %d %s" % (index, " ".join(words[2:])))
            else:
                faults.append("unparsed line in the trace: %s" % line.strip())
    return flops, chains, faults


def judge_lengths(flops, lengths, faults):
    """Add length faults: every scan flop on exactly one of the chains, balanced within one flop."""
    if flops is None:
        faults.append("no scan flop count in the trace")
    missing = [index for index in range(CHAINS) if index not in lengths]
    faults += ["chain %d missing" % index for index in missing
               if not any(fault.startswith("chain %d " % index) for fault in faults)]
    if lengths and flops is not None and not missing:
        if sum(lengths.values()) != flops:
            faults.append("chains hold %d flops of %d" % (sum(lengths.values()), flops))
        if max(lengths.values()) - min(lengths.values()) > 1:
            faults.append("chain lengths %s differ by more than one" % sorted(lengths.values()))
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--self-test", action="store_true",
                        help="cut one flop out of chain 2 in the netlist only; the check must fail")
    arguments = parser.parse_args()

    name = "scan_self_test" if arguments.self_test else "scan"
    folder = kit_models.build_dir(name)
    chains_file = os.path.join(folder, "chains.txt")
    netlist = os.path.join(folder, "netlist.v")
    for stale in (chains_file, netlist):
        if os.path.exists(stale):
            os.remove(stale)
    if not os.path.isfile(arguments.database):
        return kit_models.verdict("scan shift", False, "no database %s" % arguments.database)
    try:
        period = shift_period(SHIFT_SDC)
    except (OSError, ValueError) as error:
        return kit_models.verdict("scan shift", False, str(error))

    # Chains from the database, then its netlist
    env = {"DATABASE": os.path.abspath(arguments.database), "CHAINS": chains_file, "NETLIST": netlist,
           "BYPASS_CHAIN": "2" if arguments.self_test else ""}
    seconds, code, output = kit_models.openroad("tests/scan/trace_chains.tcl", os.path.join(folder, "trace.log"), env)
    if code != 0 or not os.path.isfile(chains_file) or not os.path.isfile(netlist):
        return kit_models.verdict("scan shift", False, "chain trace or netlist failed (see %s/trace.log)" % folder)
    flops, lengths, faults = read_chains(chains_file)
    missing = judge_lengths(flops, lengths, faults)
    if missing:
        return kit_models.verdict("scan shift", False, "; ".join(faults))

    # Simulation
    try:
        models = kit_models.cell_models(folder, netlist)
    except (OSError, RuntimeError) as error:
        return kit_models.verdict("scan shift", False, "models: %s" % error)
    bench = os.path.join(kit_models.PROJECT_DIR, "tests", "scan", "scan_shift_tb.v")
    image = os.path.join(folder, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image,
                       "-Pscan_shift_tb.PATTERN_BITS=%d" % PATTERN_BITS,
                       "-Pscan_shift_tb.PERIOD_NS=%g" % period]
    compile_command += ["-Pscan_shift_tb.LENGTH_%d=%d" % (index, lengths[index]) for index in range(CHAINS)]
    compile_command += [bench, netlist] + models
    compile_seconds, code, output = kit_models.run(compile_command, os.path.join(folder, "compile.log"), 900)
    if code != 0:
        return kit_models.verdict("scan shift", False, "iverilog failed (see %s/compile.log)" % folder)
    run_seconds, code, output = kit_models.run(["vvp", "-n", image], os.path.join(folder, "shift.log"), 3600)

    results = {}
    for line in output.splitlines():
        match = re.match(r"chain (\d+) length (\d+) mismatches (\d+) unknown (\d+) shows (-?\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
    finished = "SCAN PASS" in output or "SCAN FAIL" in output
    if code != 0 or not finished or len(results) != CHAINS:
        faults.append("simulation did not finish (see %s/shift.log)" % folder)
    for index, (length, mismatches, unknowns, shows) in sorted(results.items()):
        if mismatches or unknowns:
            seen = "at %d" % shows if shows > 0 else "at no length within 64"
            faults.append("chain %d: %d of %d bits wrong and %d unknown after %d shifts, pattern seen %s"
                          % (index, mismatches, PATTERN_BITS, unknowns, length, seen))
    figure = "%d chains of %s flops (%s scan flops), %d-bit pattern at each length, %g ns shift clock" % (
        CHAINS, ", ".join(str(lengths[index]) for index in range(CHAINS)), flops, PATTERN_BITS, period)
    timing = "trace %.0f s, compile %.0f s, shift %.0f s" % (seconds, compile_seconds, run_seconds)
    return kit_models.verdict("scan shift", not faults, "%s (%s)" % ("; ".join(faults) or figure, timing))


if __name__ == "__main__":
    sys.exit(main())
