#!/usr/bin/env python3
"""Histogram picture of the core_clk sink arrivals at slow, from the arrivals file of scripts/checks/clock_tree.py."""

import argparse
import math
import os
import subprocess
import sys
import tempfile
from xml.sax.saxutils import escape

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_tree

BIN_NS = 0.05
WIDTH = 760
HEIGHT = 400
MARGIN_LEFT = 64
MARGIN_RIGHT = 20
MARGIN_TOP = 72
MARGIN_BOTTOM = 52
TREE_COLOUR = "#4a76a8"
DELAYED_COLOUR = "#e08a2c"
STAGES = {"spef": "extracted wires", "placement": "placement estimate", "global_routing": "global route estimate"}


def bins(values, low, count):
    counts = [0] * count
    for value in values:
        index = math.floor((value - low) / BIN_NS + 1e-9)
        if not 0 <= index < count:
            raise ValueError("arrival %.3f ns outside the picture's range" % value)
        counts[index] += 1
    return counts


def line(x1, y1, x2, y2, colour):
    """A one-pixel rule, drawn as a rectangle on whole pixels."""
    x, y = round(min(x1, x2)), round(min(y1, y2))
    return '<rect x="%d" y="%d" width="%d" height="%d" fill="%s"/>' % (
        x, y, max(1, round(max(x1, x2)) - x), max(1, round(max(y1, y2)) - y), colour)


def svg(title, subtitle, low, high, tree, delayed):
    count = int(round((high - low) / BIN_NS))
    tree_counts = bins(tree, low, count)
    delayed_counts = bins(delayed, low, count)
    tallest = max(a + b for a, b in zip(tree_counts, delayed_counts))
    step = 10 ** math.floor(math.log10(tallest))
    for factor in (1, 2, 5, 10):
        if tallest / (step * factor) <= 6:
            step *= factor
            break
    top = step * math.ceil(tallest / step)

    plot_width = WIDTH - MARGIN_LEFT - MARGIN_RIGHT
    plot_height = HEIGHT - MARGIN_TOP - MARGIN_BOTTOM
    bottom = MARGIN_TOP + plot_height

    def x_of(ns):
        return MARGIN_LEFT + (ns - low) / (high - low) * plot_width

    def y_of(sinks):
        return bottom - sinks / top * plot_height

    parts = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" font-family="DejaVu Sans" '
             'font-size="11">' % (WIDTH, HEIGHT),
             '<rect width="%d" height="%d" fill="white"/>' % (WIDTH, HEIGHT),
             '<text x="%d" y="20" font-size="14" font-weight="bold">%s</text>' % (MARGIN_LEFT, escape(title)),
             '<text x="%d" y="38">%s</text>' % (MARGIN_LEFT, escape(subtitle))]

    # Grid and axes
    sinks = 0
    while sinks <= top:
        y = y_of(sinks)
        parts.append(line(MARGIN_LEFT, y, WIDTH - MARGIN_RIGHT, y, "#dddddd"))
        parts.append('<text x="%d" y="%.1f" text-anchor="end">%d</text>' % (MARGIN_LEFT - 6, y + 4, sinks))
        sinks += step
    tick = low
    while tick <= high + 1e-9:
        x = x_of(tick)
        parts.append(line(x, bottom, x, bottom + 4, "black"))
        parts.append('<text x="%.1f" y="%d" text-anchor="middle">%.2f</text>' % (x, bottom + 17, tick))
        tick += 0.25
    parts.append(line(MARGIN_LEFT, bottom, WIDTH - MARGIN_RIGHT, bottom, "black"))
    parts.append(line(MARGIN_LEFT, MARGIN_TOP, MARGIN_LEFT, bottom, "black"))
    parts.append('<text x="%.1f" y="%d" text-anchor="middle">arrival at the clock pin, ns (%g ns bins)</text>'
                 % (MARGIN_LEFT + plot_width / 2, HEIGHT - 10, BIN_NS))
    parts.append('<text transform="translate(16 %.1f) rotate(-90)" text-anchor="middle">sinks</text>'
                 % (MARGIN_TOP + plot_height / 2))

    # Bars, stacked, with the count over the short ones
    width = plot_width / count
    for index in range(count):
        x = MARGIN_LEFT + index * width
        base = 0
        for sinks, colour in ((tree_counts[index], TREE_COLOUR), (delayed_counts[index], DELAYED_COLOUR)):
            if sinks:
                parts.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>'
                             % (x + 0.5, y_of(base + sinks), width - 1, y_of(base) - y_of(base + sinks), colour))
            base += sinks
        if 0 < base < top / 20:
            parts.append('<text x="%.1f" y="%.1f" text-anchor="middle" font-size="9">%d</text>'
                         % (x + width / 2, y_of(base) - 3, base))

    # Insertion budget
    budget = clock_tree.CORE_INSERTION_SLOW_NS
    if low <= budget <= high:
        x = x_of(budget)
        parts.append(line(x, MARGIN_TOP, x, bottom, "#b22222"))
        parts.append('<text x="%.1f" y="%d" text-anchor="end" fill="#b22222">insertion budget %g ns</text>'
                     % (x - 4, MARGIN_TOP + 12, budget))

    # Legend
    legend_x = MARGIN_LEFT
    for colour, label in ((TREE_COLOUR, "sinks that no useful skew cell delays"),
                          (DELAYED_COLOUR, "sinks behind useful skew cells")):
        parts.append('<rect x="%d" y="47" width="10" height="10" fill="%s"/>' % (legend_x, colour))
        parts.append('<text x="%d" y="56">%s</text>' % (legend_x + 15, label))
        legend_x += 260
    parts.append("</svg>")
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="arrivals.txt written by scripts/checks/clock_tree.py")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--title", default="core_clk arrivals at slow", help="first line of the picture")
    parser.add_argument("--low", type=float, help="left end of the time axis, ns (default: from the arrivals)")
    parser.add_argument("--high", type=float, help="right end of the time axis, ns (default: from the arrivals)")
    arguments = parser.parse_args()

    found = clock_tree.read_arrivals(arguments.arrivals)
    if not found["finished"] or found["faults"] or found["parasitics"] is None:
        sys.exit("%s is incomplete or has faults; run the clock tree check again" % arguments.arrivals)
    sinks = found["arrivals"][("core_clk", "slow")]
    if not sinks:
        sys.exit("no core_clk arrivals at slow in %s" % arguments.arrivals)
    delayed = {pin for pin, path in found["paths"].items() if path[1] > 0}
    tree = [value for value, pin in sinks if pin not in delayed]
    behind = [value for value, pin in sinks if pin in delayed]
    if not tree:
        sys.exit("no core_clk sink without a useful skew cell in %s" % arguments.arrivals)

    values = tree + behind
    low = arguments.low if arguments.low is not None else math.floor(min(values) / 0.25) * 0.25
    high = arguments.high if arguments.high is not None else math.ceil(max(values) / 0.25 + 1e-9) * 0.25
    if min(values) < low or max(values) >= high:
        sys.exit("arrivals from %.3f to %.3f ns lie outside %.2f to %.2f ns" % (min(values), max(values), low, high))
    subtitle = "%s: %d sinks, %d of them behind useful skew cells; skew %.3f ns without them, %.3f ns in all" % (
        STAGES[found["parasitics"][0]], len(values), len(behind), max(tree) - min(tree), max(values) - min(values))

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    with tempfile.TemporaryDirectory() as folder:
        picture = os.path.join(folder, "picture.svg")
        with open(picture, "w") as handle:
            handle.write(svg(arguments.title, subtitle, low, high, tree, behind))
        try:
            result = subprocess.run(["convert", picture, arguments.output], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit("ImageMagick's convert did not run: %s" % error)
    if result.returncode != 0 or not os.path.isfile(arguments.output):
        sys.exit("convert failed: %s" % result.stdout.strip())
    print("%s: %d core_clk sinks at slow, %.2f to %.2f ns, %d kB" % (arguments.output, len(values), low, high,
                                                                  os.path.getsize(arguments.output) // 1024))


if __name__ == "__main__":
    main()
