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
# core_clk skew at slow, late arrivals, over the sinks that no useful skew cell delays
CORE_SKEW_SLOW_NS = 0.35
# the same at fast, early arrivals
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

# Bound on a delayed core_clk sink's offset from the tree's own arrival at
# its first useful skew cell. The ECO gives a register at most eight steps
# of about 0.15 ns at slow and 0.07 ns at fast, so a longer offset is delay
# that it did not plan.
USEFUL_SKEW_OFFSET_SLOW_NS = 8 * 0.15
USEFUL_SKEW_OFFSET_FAST_NS = 8 * 0.07
OFFSET_BOUNDS = {"slow": USEFUL_SKEW_OFFSET_SLOW_NS, "fast": USEFUL_SKEW_OFFSET_FAST_NS}

CLOCKS = ["core_clk", "io_clk", "ring_clk"]
CORNERS = {"slow": "late", "fast": "early"}
BIN_NS = 0.1
BAR_WIDTH = 50
# report_clock_latency is asked for 4 decimals
CROSS_CHECK_NS = 0.0005
SCRIPT = "scripts/checks/clock_tree.tcl"
PARASITICS = {"spef": "extraction", "placement": "placement", "global_routing": "global route"}
FUNC_SDC = "coot_trx_func.sdc"
MAKE_VARIABLES = ["FLOW_DIR", "PLATFORM_DIR", "ADDITIONAL_SLOW_LIBS", "ADDITIONAL_FAST_LIBS", "DONT_USE_CELLS"]

# The self-test puts delay cells (sg13g2_dlygate4sd3_1) in front of the
# latest io_clk sink in the loaded session. On the eighth run four of them
# move it from 2.28 to 4.62 ns at slow, well past the io_clk budget. One
# more goes in front of the latest core_clk sink that no useful skew cell
# delays, which the tree skew must count, and one between the latest
# delayed core_clk sink and its useful skew cells, which its offset must
# count (on the sixteenth run 0.99 ns at slow, 1.56 ns with it).
PLANTS = [("io_clk", "all", 4), ("core_clk", "tree", 1), ("core_clk", "delayed", 1)]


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
    """Everything the session wrote: arrivals, clock paths, plants, latency summaries and the faults found."""
    found = {"arrivals": {(clock, corner): [] for clock in CLOCKS for corner in CORNERS}, "paths": {},
             "skew_starts": {}, "summaries": {}, "plants": [], "faults": {}, "finished": False, "parasitics": None}
    arrivals = found["arrivals"]
    block = None

    def fault(kind, pin):
        found["faults"].setdefault(kind, []).append(pin)

    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if words[:1] in (["arrival"], ["skew_start"]) and len(words) == 8:
                block = None
                corner, listed, value, scene, clock, edge, pin = words[1:]
                what = "sinks" if words[0] == "arrival" else "useful skew cell inputs"
                if value == "none":
                    fault("%s without a %s clock arrival" % (what, "rising" if listed != "fall" else "falling"), pin)
                    continue
                if value == "unparsed":
                    fault("%s with an unparsed path tag" % what, pin)
                    continue
                if corner not in CORNERS or scene != corner:
                    fault("%s arrivals taken from another corner" % corner, pin)
                elif words[0] == "skew_start":
                    if edge != listed:
                        fault("useful skew cells reached by the other clock edge", pin)
                    else:
                        found["skew_starts"][(corner, pin)] = (float(value) * 1e9, clock)
                    continue
                if listed == "-":
                    listed = clock
                if edge != "rise":
                    fault("sinks reached by the falling clock edge", pin)
                elif clock != listed or clock not in CLOCKS:
                    fault("sinks timed by another clock", pin)
                else:
                    arrivals[(clock, corner)].append((float(value) * 1e9, pin))
            elif words[:1] == ["path"] and len(words) == 5:
                block = None
                found["paths"][words[4]] = (words[1], int(words[2]), words[3])
            elif words[:1] == ["untraced"] and len(words) >= 3:
                block = None
                fault("sinks whose clock path was not traced to a pad", "%s (%s)" % (words[1], " ".join(words[2:])))
            elif words[:1] == ["parasitics"] and len(words) == 3:
                block = None
                found["parasitics"] = (words[1], words[2])
            elif words[:1] == ["plant"] and len(words) == 7:
                block = None
                found["plants"].append((words[1], words[2], int(words[3]), float(words[4]) * 1e9,
                                        float(words[5]) * 1e9, words[6]))
            elif words[:1] == ["latency"] and len(words) == 3:
                block = {"clock": words[1], "scene": words[2], "rise": False}
                found["summaries"][(words[1], words[2])] = block
            elif line == "done":
                found["finished"] = True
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
    return found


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


def spread(sinks):
    """Figures of a list of (arrival, pin), sorted."""
    values = [value for value, pin in sinks]
    return {"sinks": len(sinks), "min": values[0], "median": statistics.median(values), "max": values[-1],
            "skew": values[-1] - values[0], "earliest": sinks[0][1], "latest": sinks[-1][1]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="database; for SPEF parasitics, DATABASE_slow.spef and DATABASE_fast.spef "
                                         "lie beside it")
    parser.add_argument("--parasitics", choices=sorted(PARASITICS), default="spef",
                        help="wires: the extracted SPEFs (default, the verdict), or the estimate from the placement "
                             "or the global route, where the budgets are information only")
    parser.add_argument("--slow-spef", help="slow corner SPEF (default: beside the database)")
    parser.add_argument("--fast-spef", help="fast corner SPEF (default: beside the database)")
    parser.add_argument("--self-test", action="store_true",
                        help="delay cells in front of the latest io_clk sink, the latest core_clk sink that no "
                             "useful skew cell delays and the latest one that they delay; the check must fail on "
                             "the io_clk skew, the core_clk tree skew and the offset")
    arguments = parser.parse_args()
    if arguments.self_test and arguments.parasitics != "spef":
        parser.error("the self-test needs the verdict, so it runs on SPEF parasitics only")

    name = "clock tree"
    mode = arguments.parasitics
    database = os.path.abspath(arguments.database)
    stem = database[:-4] if database.endswith(".odb") else database
    spefs = {"slow": os.path.abspath(arguments.slow_spef or stem + "_slow.spef"),
             "fast": os.path.abspath(arguments.fast_spef or stem + "_fast.spef")}
    folder = kit_models.build_dir("clock_tree" + ("" if mode == "spef" else "_" + mode) +
                                  ("_self_test" if arguments.self_test else ""))
    arrivals_file = os.path.join(folder, "arrivals.txt")
    if os.path.exists(arrivals_file):
        os.remove(arrivals_file)

    if not os.path.isfile(database):
        return kit_models.verdict(name, False, "no database %s" % database)
    if mode == "spef":
        for corner, spef in sorted(spefs.items()):
            if not os.path.isfile(spef):
                return kit_models.verdict(name, False, "no %s SPEF %s" % (corner, spef))
    try:
        variables = make_variables()
        derate_text = derates(os.path.join(variables["FLOW_DIR"], FUNC_SDC))
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        return kit_models.verdict(name, False, str(error))

    print("database %s" % database)
    if mode == "spef":
        print("parasitics %s (slow), %s (fast)" % (spefs["slow"], spefs["fast"]))
    else:
        print("parasitics estimated from the %s; the budgets below are information only" % PARASITICS[mode])
    if derate_text:
        print("Arrivals are as STA gives them and include the SDC's OCV derates (%s): "
              "late arrivals at slow, early arrivals at fast." % ", ".join(derate_text))
    else:
        print("The SDC sets no timing derate, so the arrivals carry none.")

    plants = " ".join("%s %s %d" % plant for plant in PLANTS) if arguments.self_test else ""
    env = dict(variables, DATABASE=database, PARASITICS=mode, ARRIVALS=arrivals_file, PLANTS=plants,
               SLOW_SPEF=spefs["slow"] if mode == "spef" else "", FAST_SPEF=spefs["fast"] if mode == "spef" else "")
    log = os.path.join(folder, "openroad.log")
    # A database without route guides is routed again in the session
    seconds, code, output = kit_models.openroad(SCRIPT, log, env, timeout=3600 if mode == "global_routing" else 900)
    if code != 0 or not os.path.isfile(arrivals_file):
        return kit_models.verdict(name, False, "openroad failed with code %d after %.0f s (see %s)" % (code, seconds, log))
    found = read_arrivals(arrivals_file)
    arrivals = found["arrivals"]

    reasons = []
    if not found["finished"]:
        reasons.append("arrivals incomplete (see %s)" % log)
    if found["parasitics"] is None or found["parasitics"][0] != mode:
        reasons.append("the session names no %s parasitics (see %s)" % (mode, log))
    elif mode == "global_routing":
        print("global route: %s" % ("read back from the database's route guides" if found["parasitics"][1] == "database"
                                    else "none in the database, routed again in this session with the flow's layers"))
    for kind, pins in sorted(found["faults"].items()):
        reasons.append("%d %s (first %s)" % (len(pins), kind, pins[0]))
    planted_pins = {plant[5] for plant in found["plants"]}
    if arguments.self_test:
        planted = {(plant[0], plant[1]): plant for plant in found["plants"]}
        for clock, which, cells in PLANTS:
            if (clock, which) not in planted:
                reasons.append("self-test: no delay cells planted on %s (%s sinks)" % (clock, which))
                continue
            clock, which, cells, before, after, pin = planted[(clock, which)]
            print("self-test: %d sg13g2_dlygate4sd3_1 in front of %s sink %s (latest of %s sinks), slow arrival "
                  "%.3f ns before, %.3f ns after" % (cells, clock, pin, which, before, after))

    # Clock paths
    delayed = {}
    strays = {}
    for clock in CLOCKS:
        for value, pin in arrivals[(clock, "slow")]:
            path = found["paths"].get(pin)
            if path is None:
                strays.setdefault("sinks without a traced clock path", []).append(pin)
            elif path[0] != clock:
                strays.setdefault("sinks reached from another clock's pad", []).append(pin)
            elif path[1] > 0:
                delayed[pin] = path
    for kind, pins in sorted(strays.items()):
        reasons.append("%d %s (first %s)" % (len(pins), kind, pins[0]))

    # Statistics by clock and corner
    results = []
    for clock in CLOCKS:
        for corner, side in CORNERS.items():
            sinks = sorted(arrivals[(clock, corner)])
            if not sinks:
                reasons.append("%s has no sinks at %s" % (clock, corner))
                continue
            figures = spread(sinks)
            tree = [sink for sink in sinks if sink[1] not in delayed]
            figures["tree"] = spread(tree) if tree else None
            figures["offsets"] = []
            unknown = []
            for value, pin in sinks:
                if pin in delayed:
                    start = found["skew_starts"].get((corner, delayed[pin][2]))
                    if start is None or start[1] != clock:
                        unknown.append(pin)
                        continue
                    figures["offsets"].append((value - start[0], delayed[pin][1], pin))
            figures["offsets"].sort()
            if unknown:
                reasons.append("%d %s sinks without a %s arrival at their first useful skew cell (first %s)"
                               % (len(unknown), clock, corner, unknown[0]))
            results.append((clock, corner, side, figures))
            print()
            print("%s at %s, %s arrivals of the rising edge, %g ns bins" % (clock, corner, side, BIN_NS))
            print("\n".join(histogram([value for value, pin in sinks])))

    # Cross-check against report_clock_latency
    print()
    for clock, corner, side, figures in results:
        summary = found["summaries"].get((clock, corner), {})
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

    # Offsets of the delayed sinks by their number of useful skew cells
    for clock, corner, side, figures in results:
        if not figures["offsets"]:
            continue
        print()
        print("%s at %s, sinks behind useful skew cells, offset from the tree's arrival at the first cell:"
              % (clock, corner))
        print("  cells  sinks  offset min   max ns  per cell max ns")
        for cells in sorted(set(offset[1] for offset in figures["offsets"])):
            values = [value for value, count, pin in figures["offsets"] if count == cells]
            print("  %5d %6d  %10.3f %6.3f  %15.3f" % (cells, len(values), min(values), max(values),
                                                       max(values) / cells))

    # Budgets
    print()
    misses = []
    passed = []
    for clock, corner, side, figures in results:
        budget = BUDGETS.get((clock, corner), {})
        tree = figures["tree"]
        own = []
        if clock == "core_clk":
            if tree is None:
                reasons.append("core_clk has no sink at %s without a useful skew cell" % corner)
                continue
            if tree["skew"] > budget["skew"]:
                own.append("core_clk tree skew %.3f ns at %s over %g ns (earliest %s, latest %s%s)"
                           % (tree["skew"], corner, budget["skew"], tree["earliest"],
                              "planted sink " if tree["latest"] in planted_pins else "", tree["latest"]))
            print("%-8s %s %6d tree sinks, %.3f to %.3f ns, skew %.3f ns, budget %g ns: %s"
                  % (clock, corner, tree["sinks"], tree["min"], tree["max"], tree["skew"], budget["skew"],
                     "FAIL" if own else "pass"))
            print("         earliest %s, latest %s" % (tree["earliest"], tree["latest"]))
            for plant in found["plants"]:
                if plant[:2] == (clock, "tree") and corner == "slow":
                    print("         self-test: tree skew %.3f ns before the plant, from the planted sink's arrival"
                          % (plant[3] - tree["min"]))
            offsets = figures["offsets"]
            bound = OFFSET_BOUNDS[corner]
            if offsets:
                worst = offsets[-1]
                if worst[0] > bound:
                    own.append("core_clk useful skew offset %.3f ns at %s over %g ns (%s%s, %d cells)"
                               % (worst[0], corner, bound, "planted sink " if worst[2] in planted_pins else "",
                                  worst[2], worst[1]))
                print("%-8s %s %6d sinks behind useful skew cells, offset %.3f to %.3f ns, bound %g ns: %s"
                      % (clock, corner, len(offsets), offsets[0][0], worst[0], bound,
                         "FAIL" if worst[0] > bound else "pass"))
                print("         largest at %s, behind %d cells" % (worst[2], worst[1]))
            else:
                print("%-8s %s      0 sinks behind useful skew cells" % (clock, corner))
            if "insertion" in budget and figures["max"] > budget["insertion"]:
                own.append("core_clk insertion %.3f ns at %s over %g ns" % (figures["max"], corner,
                                                                          budget["insertion"]))
            print("%-8s %s %6d sinks in all, insertion min %.3f median %.3f max %.3f ns%s, skew %.3f ns "
                  "(whole tree, information)"
                  % (clock, corner, figures["sinks"], figures["min"], figures["median"], figures["max"],
                     ", budget %g ns: %s" % (budget["insertion"], "FAIL" if figures["max"] > budget["insertion"]
                                             else "pass") if "insertion" in budget else "", figures["skew"]))
            if not own:
                passed.append("core_clk %s tree skew %.3f ns" % (corner, tree["skew"]))
        else:
            if "skew" in budget and figures["skew"] > budget["skew"]:
                own.append("%s skew %.3f ns at %s over %g ns" % (clock, figures["skew"], corner, budget["skew"]))
            limits = ", ".join("%s %g ns" % item for item in sorted(budget.items())) or "none"
            print("%-8s %s %6d sinks, insertion min %.3f median %.3f max %.3f ns, skew %.3f ns, budget %s: %s"
                  % (clock, corner, figures["sinks"], figures["min"], figures["median"], figures["max"],
                     figures["skew"], limits, "FAIL" if own else ("pass" if budget else "no budget")))
            print("         earliest %s, latest %s" % (figures["earliest"], figures["latest"]))
            if figures["offsets"]:
                print("         %d sinks behind useful skew cells, counted in the skew" % len(figures["offsets"]))
            if budget and not own:
                passed.append("%s %s skew %.3f ns" % (clock, corner, figures["skew"]))
        misses += own

    tail = " (openroad %.0f s)" % seconds
    if reasons:
        return kit_models.verdict(name, False, "; ".join(reasons + (misses if mode == "spef" else [])) + tail)
    if mode != "spef":
        print("DONE %s on the %s estimate, budgets as information: %s%s"
              % (name, PARASITICS[mode], "; ".join(misses) if misses else "all within", tail))
        return 0
    if misses:
        return kit_models.verdict(name, False, "; ".join(misses) + tail)
    insertion = max(figures["max"] for clock, corner, side, figures in results
                    if (clock, corner) == ("core_clk", "slow"))
    return kit_models.verdict(name, True, "%s, core_clk insertion at most %.3f ns at slow%s"
                              % (", ".join(passed), insertion, tail))


if __name__ == "__main__":
    sys.exit(main())
