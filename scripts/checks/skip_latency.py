#!/usr/bin/env python3
"""Skip-decision latency of the RTL over every case with transrated P slices, in Verilator."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models

sys.path.insert(0, kit_models.PROJECT_DIR)
from model import write_vectors

# The specification's limit, from a macroblock's last decoded bin (cabac_dec
# pushes the macroblock's done or skip event into its output queue) to its
# skip decision (mb_rewrite pushes it into the decision queue), counted without
# the cycles of contention. The bench tests/skip/skip_latency_tb.sv watches both.
LIMIT_CYCLES = 10
MACROS = ["2P_512x16", "1P_512x64", "1P_512x32", "1P_256x64", "2P_512x32"]

# Each stream of tests/cases also runs whole as a case of its own, with the
# workload case's threshold, so that runs of macroblocks already skipped in
# the input are measured too.
STREAM_THRESHOLD = 12
JOBS = 4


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


def bench_cases():
    """Vector cases that the bench's runs send, with the model's count of transrated bins, and the runs that
    have no vector case of their own."""
    with open(os.path.join(kit_models.PROJECT_DIR, "design.json")) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    vectors = os.path.join(kit_models.PROJECT_DIR, "tb", "vectors")
    cases = []
    others = []
    for line in plusargs:
        name = re.search(r"\+test=(\S+)", line).group(1)
        if not os.path.isfile(os.path.join(vectors, name + ".in.hex")):
            others.append(name)
            continue
        with open(os.path.join(vectors, name + ".bins.hex")) as handle:
            cases.append((name, vectors, int(handle.readline(), 16)))
    return cases, others


def stream_cases(folder):
    """Each stream of tests/cases as one program, written by the model into the build folder."""
    os.makedirs(folder, exist_ok=True)
    cases = []
    for path in sorted(glob.glob(os.path.join(kit_models.PROJECT_DIR, "tests", "cases", "*.264"))):
        stream = os.path.basename(path)[:-len(".264")]
        name = stream + ".264"
        _, _, chip = write_vectors.write_case(name, folder, write_vectors.simple(stream, STREAM_THRESHOLD))
        cases.append((name, folder, chip.bins))
    return cases


def measure(simulator, folder, name, vectors):
    log = os.path.join(folder, "%s.log" % name)
    seconds, code, output = kit_models.run([simulator, "+case=%s" % name, "+vectors=%s" % vectors], log, 1800)
    summary = re.search(r"SKIP case \S+: .* (\d+) decisions, (\d+) made skip", output)
    result = re.search(r"SKIP worst (-?\d+) cycles at slice (\d+) macroblock (\d+) \((-?\d+) cycles", output)
    pairing = re.search(r"SKIP open (\d+) unpaired (\d+)", output)
    free = re.search(r"SKIP contention (\d+) macroblocks, worst (-?\d+) cycles without it at slice (\d+) "
                     r"macroblock (\d+)", output)
    if code != 0 or "SKIP DONE" not in output or not (summary and result and pairing and free):
        failure = re.search(r"SKIP FAIL .*", output)
        return seconds, log, None, "run did not complete (%s)" % (failure.group(0) if failure else "exit %d" % code)
    figures = {
        "decisions": int(summary.group(1)),
        "skips": int(summary.group(2)),
        "worst": int(result.group(1)),
        "worst_at": (int(result.group(2)), int(result.group(3))),
        "port": int(result.group(4)),
        "contended": int(free.group(1)),
        "free": int(free.group(2)),
        "free_at": (int(free.group(3)), int(free.group(4))),
        "open": int(pairing.group(1)),
        "unpaired": int(pairing.group(2)),
    }
    return seconds, log, figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", action="append",
                        help="a vector case of tb/vectors or a stream of tests/cases (NAME.264); may be repeated "
                             "(default: every case with transrated P slices)")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="cycles allowed (default %(default)s)")
    parser.add_argument("--self-test", action="store_true", help="limit of 1 cycle; the check must fail")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("-j", "--jobs", type=int, default=JOBS, help="cases run side by side (at most 4)")
    arguments = parser.parse_args()
    limit = 1 if arguments.self_test else arguments.limit
    jobs = max(1, min(arguments.jobs, 4))

    folder = kit_models.build_dir("skip")
    cases, others = bench_cases()
    cases += stream_cases(os.path.join(folder, "streams"))
    if arguments.case:
        unknown = sorted(set(arguments.case) - set(case[0] for case in cases))
        if unknown:
            return kit_models.verdict("skip latency", False, "no such case: %s" % ", ".join(unknown))
        cases = [case for case in cases if case[0] in arguments.case]
    idle = [name for name, _, bins in cases if bins == 0]
    cases = [case for case in cases if case[2] > 0]

    simulator = os.path.join(folder, "obj", "sim")
    build_seconds = 0.0
    if not arguments.no_build or not os.path.isfile(simulator):
        build_seconds, code, output = build(folder)
        if code != 0 or not os.path.isfile(simulator):
            return kit_models.verdict("skip latency", False, "Verilator build failed (see %s/build.log)" % folder)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = list(pool.map(lambda case: measure(simulator, folder, case[0], case[1]), cases))

    faults = []
    rows = []
    run_seconds = 0.0
    for (name, _, _), (seconds, log, figures, failure) in zip(cases, runs):
        run_seconds += seconds
        if failure:
            faults.append("%s: %s, see %s" % (name, failure, log))
            rows.append("  %-28s %s" % (name, failure))
            continue
        if figures["decisions"] == 0:
            faults.append("%s: no decision measured" % name)
        if figures["open"] or figures["unpaired"]:
            faults.append("%s: %d last bins left open, %d decisions without a last bin"
                          % (name, figures["open"], figures["unpaired"]))
        if figures["free"] > limit:
            faults.append("%s: %d cycles without contention at slice %d macroblock %d, limit %d"
                          % ((name, figures["free"]) + figures["free_at"] + (limit,)))
        rows.append("  %-28s %6d %6d %9d %8d %10d %8d   %s"
                    % (name, figures["decisions"], figures["skips"], figures["worst"], figures["free"],
                       figures["contended"], figures["port"], "over" if figures["free"] > limit else "ok"))

    print("  %-28s %6s %6s %9s %8s %10s %8s" % ("case", "mbs", "skips", "worst", "free", "contended", "mb_done"))
    print("\n".join(rows))
    if idle:
        print("  no transrated P slice, not run: %s" % ", ".join(idle))
    if others and not arguments.case:
        print("  bench runs with no vector case of their own, not run: %s" % ", ".join(others))
    sys.stdout.flush()

    measured = [(name, figures) for (name, _, _), (_, _, figures, _) in zip(cases, runs) if figures]
    timing = "build %.0f s, run %.0f s over %d cases, %d at a time" % (build_seconds, run_seconds, len(cases), jobs)
    if not measured:
        return kit_models.verdict("skip latency", False, "%s (%s)" % ("; ".join(faults) or "no case run", timing))
    worst_name, worst = max(measured, key=lambda item: item[1]["worst"])
    free_name, free = max(measured, key=lambda item: item[1]["free"])
    figure = ("without contention at most %d cycles (limit %d) at %s slice %d macroblock %d; with contention at most "
              "%d at %s slice %d macroblock %d; from the decoder's mb_done at most %d; over %d macroblocks of %d "
              "cases (%d made skip, as the model counts)"
              % ((free["free"], limit, free_name) + free["free_at"] + (worst["worst"], worst_name) + worst["worst_at"]
                 + (max(item[1]["port"] for item in measured), sum(item[1]["decisions"] for item in measured),
                    len(measured), sum(item[1]["skips"] for item in measured))))
    return kit_models.verdict("skip latency", not faults, "%s (%s)" % ("; ".join(faults + [figure]), timing))


if __name__ == "__main__":
    sys.exit(main())
