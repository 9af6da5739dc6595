#!/usr/bin/env python3
"""Skew and insertion delay of the clock trees on a routed database, at the slow and fast corners."""

import argparse
import math
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models

# Budgets (ns)
# core_clk global skew at slow, late arrivals
CORE_SKEW_SLOW_NS = 0.35
# core_clk global skew at fast, early arrivals
CORE_SKEW_FAST_NS = 0.25
# latest core_clk sink at slow, from the clock port
CORE_INSERTION_SLOW_NS = 4.5
# io_clk global skew at slow, late arrivals
IO_SKEW_SLOW_NS = 1.0
# ring_clk global skew at slow, late arrivals
RING_SKEW_SLOW_NS = 1.0

BUDGETS = {
    ("core_clk", "slow"): {"skew": CORE_SKEW_SLOW_NS, "insertion": CORE_INSERTION_SLOW_NS},
    ("core_clk", "fast"): {"skew": CORE_SKEW_FAST_NS},
    ("io_clk", "slow"): {"skew": IO_SKEW_SLOW_NS},
    ("ring_clk", "slow"): {"skew": RING_SKEW_SLOW_NS},
}
CLOCKS = ["core_clk", "io_clk", "ring_clk"]
CORNERS = {"slow": "late", "fast": "early"}
BIN_NS = 0.1
BAR_WIDTH = 50
# report_clock_latency is asked for 4 decimals
CROSS_CHECK_NS = 0.0005
SCRIPT = "scripts/checks/clock_tree.tcl"
FUNC_SDC = "coot_trx_func.sdc"
MAKE_VARIABLES = ["FLOW_DIR", "PLATFORM_DIR", "ADDITIONAL_SLOW_LIBS", "ADDITIONAL_FAST_LIBS", "DONT_USE_CELLS"]

# The self-test puts delay cells (sg13g2_dlygate4sd3_1) in front of the
# latest io_clk sink in the loaded session. On the eighth run four of them
# move it from 2.28 to 4.62 ns at slow, well past the io_clk budget.
PLANT_CLOCK = "io_clk"
PLANT_CELLS = 4


def make_variables():
    """The flow's variables as the Makefile and flow/config.mk set them."""
    rule = "print-clock-tree:\n" + "".join("\t@echo '%s=$(%s)'\n" % (name, name) for name in MAKE_VARIABLES)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "-", "print-clock-tree"],
                            input=rule, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            cwd=kit_models.PROJECT_DIR, timeout=120)
    found = {}
    for line in result.stdout.splitlines():
        name, equals, value = line.partition("=")
        if equals and name in MAKE_VARIABLES:
            found[name] = value.strip()
    missing = [name for name in MAKE_VARIABLES if not found.get(name)]
    if result.returncode != 0 or missing:
        raise RuntimeError("make gave no %s: %s" % (", ".join(missing) or "variables", result.stdout.strip()[-300:]))
    return found


def derates(sdc):
    """set_timing_derate settings of the SDC as text, by early and late."""
    found = {}
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$", line)
            if match:
                found.setdefault((match.group(1), match.group(2)), []).append(match.group(3).replace("_", " "))
            elif re.match(r"\s*set_timing_derate\b", line):
                raise ValueError("unparsed derate in %s: %s" % (sdc, line.strip()))
    return ["%s %s on %s" % (side, value, " and ".join(kinds)) for (side, value), kinds in sorted(found.items())]


def read_arrivals(path):
    """Arrivals by clock and corner, the latency summaries, the plant and the faults found on the way."""
    arrivals = {(clock, corner): [] for clock in CLOCKS for corner in CORNERS}
    summaries = {}
    plant = None
    faults = {}
    finished = False
    block = None

    def fault(kind, pin):
        faults.setdefault(kind, []).append(pin)

    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if words[:1] == ["arrival"] and len(words) == 8:
                block = None
                corner, listed, value, scene, clock, edge, pin = words[1:]
                if value == "none":
                    fault("sinks without a rising clock arrival", pin)
                    continue
                if value == "unparsed":
                    fault("sinks with an unparsed path tag", pin)
                    continue
                if listed == "-":
                    listed = clock
                if corner not in CORNERS or scene != corner:
                    fault("%s arrivals taken from another corner" % corner, pin)
                elif edge != "rise":
                    fault("sinks reached by the falling clock edge", pin)
                elif clock != listed or clock not in CLOCKS:
                    fault("sinks timed by another clock", pin)
                else:
                    arrivals[(clock, corner)].append((float(value) * 1e9, pin))
            elif words[:1] == ["plant"] and len(words) == 6:
                block = None
                plant = (words[1], int(words[2]), float(words[3]) * 1e9, float(words[4]) * 1e9, words[5])
            elif words[:1] == ["latency"] and len(words) == 3:
                block = {"clock": words[1], "scene": words[2], "rise": False}
                summaries[(words[1], words[2])] = block
            elif line == "done":
                finished = True
                block = None
            elif block is not None:
                if line.strip() == "rise -> rise":
                    block["rise"] = True
                elif line.strip() == "fall -> fall":
                    block["rise"] = False
                match = re.match(r"\s*([\d.]+)\s+([\d.]+) latency$", line)
                if match and block["rise"]:
                    block["min"], block["max"] = float(match.group(1)), float(match.group(2))
            else:
                fault("unparsed lines", line[:120])
    return arrivals, summaries, plant, faults, finished


def histogram(values):
    def bin_of(value):
        return math.floor(value / BIN_NS + 1e-9)

    low = bin_of(min(values))
    counts = [0] * (bin_of(max(values)) - low + 1)
    for value in values:
        counts[bin_of(value) - low] += 1
    scale = max(counts)
    lines = []
    for index, count in enumerate(counts):
        start = (low + index) * BIN_NS
        bar = "#" * (-(-count * BAR_WIDTH // scale))
        lines.append("  %5.2f to %5.2f ns %6d %s" % (start, start + BIN_NS, count, bar))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="final database, with DATABASE_slow.spef and DATABASE_fast.spef beside it")
    parser.add_argument("--slow-spef", help="slow corner SPEF (default: beside the database)")
    parser.add_argument("--fast-spef", help="fast corner SPEF (default: beside the database)")
    parser.add_argument("--self-test", action="store_true",
                        help="delay cells in front of the latest %s sink; the check must fail on its skew" % PLANT_CLOCK)
    arguments = parser.parse_args()

    name = "clock tree"
    database = os.path.abspath(arguments.database)
    stem = database[:-4] if database.endswith(".odb") else database
    spefs = {"slow": os.path.abspath(arguments.slow_spef or stem + "_slow.spef"),
             "fast": os.path.abspath(arguments.fast_spef or stem + "_fast.spef")}
    folder = kit_models.build_dir("clock_tree_self_test" if arguments.self_test else "clock_tree")
    arrivals_file = os.path.join(folder, "arrivals.txt")
    if os.path.exists(arrivals_file):
        os.remove(arrivals_file)

    if not os.path.isfile(database):
        return kit_models.verdict(name, False, "no database %s" % database)
    for corner, spef in sorted(spefs.items()):
        if not os.path.isfile(spef):
            return kit_models.verdict(name, False, "no %s SPEF %s" % (corner, spef))
    try:
        variables = make_variables()
        derate_text = derates(os.path.join(variables["FLOW_DIR"], FUNC_SDC))
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        return kit_models.verdict(name, False, str(error))

    print("database %s" % database)
    print("parasitics %s (slow), %s (fast)" % (spefs["slow"], spefs["fast"]))
    if derate_text:
        print("Arrivals are as STA gives them and include the SDC's OCV derates (%s): "
              "late arrivals at slow, early arrivals at fast." % ", ".join(derate_text))
    else:
        print("The SDC sets no timing derate, so the arrivals carry none.")

    env = dict(variables, DATABASE=database, SLOW_SPEF=spefs["slow"], FAST_SPEF=spefs["fast"],
               ARRIVALS=arrivals_file, PLANT_CLOCK=PLANT_CLOCK if arguments.self_test else "",
               PLANT_CELLS=str(PLANT_CELLS))
    log = os.path.join(folder, "openroad.log")
    seconds, code, output = kit_models.openroad(SCRIPT, log, env)
    if code != 0 or not os.path.isfile(arrivals_file):
        return kit_models.verdict(name, False, "openroad failed with code %d after %.0f s (see %s)" % (code, seconds, log))
    arrivals, summaries, plant, faults, finished = read_arrivals(arrivals_file)

    reasons = []
    if not finished:
        reasons.append("arrivals incomplete (see %s)" % log)
    for kind, pins in sorted(faults.items()):
        reasons.append("%d %s (first %s)" % (len(pins), kind, pins[0]))
    if arguments.self_test:
        if plant is None:
            reasons.append("self-test: no delay cells planted")
        else:
            print("self-test: %d sg13g2_dlygate4sd3_1 in front of %s sink %s, slow arrival %.3f ns before, %.3f ns after"
                  % (plant[1], plant[0], plant[4], plant[2], plant[3]))

    # Statistics by clock and corner
    results = []
    for clock in CLOCKS:
        for corner, side in CORNERS.items():
            sinks = sorted(arrivals[(clock, corner)])
            if not sinks:
                reasons.append("%s has no sinks at %s" % (clock, corner))
                continue
            values = [value for value, pin in sinks]
            figures = {"sinks": len(sinks), "min": values[0], "median": statistics.median(values), "max": values[-1],
                       "skew": values[-1] - values[0], "earliest": sinks[0][1], "latest": sinks[-1][1]}
            results.append((clock, corner, side, figures))
            print()
            print("%s at %s, %s arrivals of the rising edge, %g ns bins" % (clock, corner, side, BIN_NS))
            print("\n".join(histogram(values)))

    # Cross-check against report_clock_latency
    print()
    for clock, corner, side, figures in results:
        summary = summaries.get((clock, corner), {})
        extreme = "max" if corner == "slow" else "min"
        if extreme not in summary:
            reasons.append("no report_clock_latency summary of %s at %s" % (clock, corner))
            continue
        agrees = abs(summary[extreme] - figures[extreme]) <= CROSS_CHECK_NS
        print("cross-check %s %s %s: %.4f ns here, %.4f ns by report_clock_latency%s"
              % (clock, corner, extreme, figures[extreme], summary[extreme], "" if agrees else ", DIFFERENT"))
        if not agrees:
            reasons.append("%s %s %s %.4f ns, report_clock_latency %.4f ns"
                           % (clock, corner, extreme, figures[extreme], summary[extreme]))

    # Budgets
    print()
    passed = []
    for clock, corner, side, figures in results:
        budget = BUDGETS.get((clock, corner), {})
        misses = []
        for key, label in (("skew", "skew"), ("max", "insertion")):
            if label in budget and figures[key] > budget[label]:
                misses.append("%s %.3f ns at %s over %g ns" % (label, figures[key], corner, budget[label]))
        reasons += ["%s %s" % (clock, miss) for miss in misses]
        limits = ", ".join("%s %g ns" % item for item in sorted(budget.items())) or "none"
        print("%-8s %s %6d sinks, insertion min %.3f median %.3f max %.3f ns, skew %.3f ns, budget %s: %s"
              % (clock, corner, figures["sinks"], figures["min"], figures["median"], figures["max"], figures["skew"],
                 limits, "FAIL" if misses else ("pass" if budget else "no budget")))
        print("         earliest %s, latest %s" % (figures["earliest"], figures["latest"]))
        if budget and not misses:
            passed.append("%s %s skew %.3f ns" % (clock, corner, figures["skew"]))

    if reasons:
        return kit_models.verdict(name, False, "; ".join(reasons) + " (openroad %.0f s)" % seconds)
    return kit_models.verdict(name, True, "%s, core_clk insertion at most %.3f ns at slow (openroad %.0f s)"
                              % (", ".join(passed), max(figures["max"] for clock, corner, side, figures in results
                                                        if (clock, corner) == ("core_clk", "slow")), seconds))


if __name__ == "__main__":
    sys.exit(main())
