#!/usr/bin/env python3
"""Skip-decision latency of the RTL over bench vectors, in Verilator."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models

# The specification's limit, from a macroblock's last decoded bin (cabac_dec
# pushes the macroblock's done or skip event into its output queue) to its
# skip decision (mb_rewrite pushes it into the decision queue). The bench
# tests/skip/skip_latency_tb.sv watches both.
LIMIT_CYCLES = 10
MACROS = ["2P_512x16", "1P_512x64", "1P_512x32", "1P_256x64", "2P_512x32"]


def build(folder):
    with open(os.path.join(kit_models.PROJECT_DIR, "design.json")) as handle:
        sources = json.load(handle)["files"]
    models = [os.path.join(kit_models.SRAM_DIR, name) for name in kit_models.SRAM_CORES]
    models += [os.path.join(kit_models.SRAM_DIR, "RM_IHPSG13_%s_c2_bm_bist.v" % name) for name in MACROS]
    # The bench's pad models, since Verilator rejects the kit's inout pad on an input port
    models += [os.path.join(kit_models.PROJECT_DIR, "tb", "models", "pads.v"), kit_models.PRIMITIVES, kit_models.STDCELL]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--top-module", "skip_latency_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "sim"]
    command += models + sources + ["tests/skip/skip_latency_tb.sv"]
    return kit_models.run(command, os.path.join(folder, "build.log"), 1800, env={"MAKEFLAGS": "-j2"})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append",
                        help="vector case in tb/vectors (default: workload); may be repeated")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="cycles allowed (default %(default)s)")
    parser.add_argument("--self-test", action="store_true", help="limit of 1 cycle; the check must fail")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    arguments = parser.parse_args()
    limit = 1 if arguments.self_test else arguments.limit
    cases = arguments.case or ["workload"]

    folder = kit_models.build_dir("skip")
    simulator = os.path.join(folder, "obj", "sim")
    build_seconds = 0.0
    if not arguments.no_build or not os.path.isfile(simulator):
        build_seconds, code, output = build(folder)
        if code != 0 or not os.path.isfile(simulator):
            return kit_models.verdict("skip latency", False, "Verilator build failed (see %s/build.log)" % folder)

    faults = []
    worst = None
    total = 0
    port_worst = -1
    skips = 0
    free_worst = -1
    run_seconds = 0.0
    for case in cases:
        log = os.path.join(folder, "%s.log" % case)
        seconds, code, output = kit_models.run([simulator, "+case=%s" % case], log, 1800)
        run_seconds += seconds
        summary = re.search(r"SKIP case \S+: .* (\d+) decisions, (\d+) made skip", output)
        result = re.search(r"SKIP worst (-?\d+) cycles at slice (\d+) macroblock (\d+) \((-?\d+) cycles", output)
        pairing = re.search(r"SKIP open (\d+) unpaired (\d+)", output)
        free = re.search(r"SKIP contention (\d+) macroblocks, worst (-?\d+) cycles without it", output)
        if code != 0 or "SKIP DONE" not in output or not (summary and result and pairing and free):
            failure = re.search(r"SKIP FAIL .*", output)
            faults.append("%s: run did not complete (%s, see %s)" % (case, failure.group(0) if failure else
                                                                      "exit %d" % code, log))
            continue
        decisions = int(summary.group(1))
        if decisions == 0:
            faults.append("%s: no decision measured" % case)
            continue
        if int(pairing.group(1)) or int(pairing.group(2)):
            faults.append("%s: %s last bins left open, %s decisions without a last bin"
                          % (case, pairing.group(1), pairing.group(2)))
        total += decisions
        skips += int(summary.group(2))
        cycles = int(result.group(1))
        if worst is None or cycles > worst[0]:
            worst = (cycles, case, int(result.group(2)), int(result.group(3)))
        port_worst = max(port_worst, int(result.group(4)))
        free_worst = max(free_worst, int(free.group(2)))
        if cycles > limit:
            faults.append("%s: %d cycles at slice %s macroblock %s, limit %d"
                          % (case, cycles, result.group(2), result.group(3), limit))

    timing = "build %.0f s, run %.0f s" % (build_seconds, run_seconds)
    if worst is None:
        return kit_models.verdict("skip latency", False, "%s (%s)" % ("; ".join(faults), timing))
    figure = ("max %d cycles (limit %d) at %s slice %d macroblock %d over %d macroblocks (%d made skip, as the model "
              "counts); without contention at most %d, from the decoder's mb_done at most %d"
              % (worst[0], limit, worst[1], worst[2], worst[3], total, skips, free_worst, port_worst))
    return kit_models.verdict("skip latency", not faults, "%s (%s)" % ("; ".join(faults + [figure]), timing))


if __name__ == "__main__":
    sys.exit(main())
