#!/usr/bin/env python3
"""Fit the flow's wire parasitics to an extracted routed run.

Reads a routed DEF and the extracted SPEF of the same database at the
typical corner, fits the capacitance and resistance per micron of Metal2 to
Metal5 by least squares over the routed nets, and writes flow/wire_rc.tcl.

Usage: flow/rc_fit.py ROUTED.def TYPICAL.spef OUTPUT.tcl [--run NAME]
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

# Capacitance scale of each corner against the typical one, as the kit's
# extraction corners are read by sign-off (the SPEF's C_UNIT)
CORNERS = {"slow": 1.12, "fast": 0.88}

# Cut resistance of Via1 to Via4 in the kit's technology LEF (ohm)
VIA_OHMS = 20.0

SEGMENT = re.compile(r"(?:\+ ROUTED|NEW) (\w+) \( (\d+) (\d+)(?: \d+)? \)(.*)")
SECOND_POINT = re.compile(r" \( (\S+) (\S+)(?: \d+)? \)")
PLACED = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_def(path):
    """Routed length per layer, vias and pin instances of each net."""
    units = None
    places = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                match = PLACED.match(text)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                if text.startswith("- "):
                    fields = text.split()
                    current = fields[1].replace("\\", "")
                    pins = re.findall(r"\( (\S+) (\S+) \)", text)
                    nets[current] = {"length": [0.0] * len(LAYERS), "vias": 0,
                                     "pins": [name.replace("\\", "") for name, _ in pins if name != "PIN"]}
                    continue
                if current is None:
                    continue
                if text.startswith("("):
                    nets[current]["pins"] += [name.replace("\\", "") for name, _ in
                                              re.findall(r"\( (\S+) (\S+) \)", text) if name != "PIN"]
                match = SEGMENT.match(text)
                if match:
                    layer = match.group(1)
                    x, y = int(match.group(2)), int(match.group(3))
                    rest = match.group(4)
                    second = SECOND_POINT.match(rest)
                    if second and layer in LAYERS:
                        x2 = x if second.group(1) == "*" else int(second.group(1))
                        y2 = y if second.group(2) == "*" else int(second.group(2))
                        nets[current]["length"][LAYERS.index(layer)] += abs(x2 - x) + abs(y2 - y)
                    elif re.search(r"\bVia[1-4]", rest):
                        nets[current]["vias"] += 1
                if text.endswith(";"):
                    current = None
    if units is None or not nets or not places:
        sys.exit(f"{path}: no units, components or nets read")
    for net in nets.values():
        net["length"] = [value / units for value in net["length"]]
    return units, places, nets


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                factor = {"PF": 1000.0, "FF": 1.0}.get(fields[2].upper())
                if factor is None:
                    sys.exit(f"{path}: capacitance unit {fields[2]} not read")
                scale = float(fields[1]) * factor
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                current = names.get(key, key).replace("\\", "")
                capacitance[current] = float(total) * scale
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistance[current] += float(fields[3])
    if scale is None or not capacitance:
        sys.exit(f"{path}: no capacitance unit or nets read")
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("output")
    parser.add_argument("--run", default="a routed run")
    args = parser.parse_args()

    units, places, nets = read_def(args.def_file)
    capacitance, resistance = read_spef(args.spef_file)

    # Nets with at least 30 um of wire on Metal2 to Metal5
    rows = []
    caps = []
    ohms = []
    detour_routed = 0.0
    detour_bound = 0.0
    for name, net in nets.items():
        total = sum(net["length"])
        if total < 30.0 or name not in capacitance:
            continue
        rows.append(net["length"])
        caps.append(capacitance[name])
        ohms.append(resistance[name] - VIA_OHMS * net["vias"])

        # Detour of two-pin nets over their bounding box, from the cells'
        # origins, for nets longer than 50 um
        pins = [places[pin] for pin in net["pins"] if pin in places]
        if len(net["pins"]) == 2 and len(pins) == 2:
            bound = (abs(pins[0][0] - pins[1][0]) + abs(pins[0][1] - pins[1][1])) / units
            if bound > 50.0:
                detour_routed += total
                detour_bound += bound
    if len(rows) < 1000 or detour_bound == 0.0:
        sys.exit(f"too few nets to fit: {len(rows)}")
    lengths = np.array(rows)
    cap_per_um = np.linalg.lstsq(lengths, np.array(caps), rcond=None)[0]
    ohm_per_um = np.linalg.lstsq(lengths, np.array(ohms), rcond=None)[0]
    if (cap_per_um <= 0).any() or (ohm_per_um <= 0).any():
        sys.exit(f"fit not physical: {cap_per_um} fF/um, {ohm_per_um} ohm/um")
    residual = np.median(np.abs(lengths @ cap_per_um - np.array(caps)) / np.array(caps))

    # Whole-net figures for placement, where no layer is known
    share = lengths.sum(axis=0) / lengths.sum()
    vias_per_um = sum(net["vias"] for net in nets.values()) / sum(sum(net["length"]) for net in nets.values())
    detour = detour_routed / detour_bound
    signal_cap = float(share @ cap_per_um) * detour
    signal_ohm = (float(share @ ohm_per_um) + VIA_OHMS * vias_per_um) * detour

    lines = [
        "# Wire parasitics of the flow",
        f"# Generated by flow/rc_fit.py from the DEF and the typical extraction of {args.run}:",
        f"# {len(rows)} routed nets, median error of the capacitance fit {100 * residual:.0f}%. Do not edit.",
        "# Units are kohm and pF per um. The caller lists the corners to set in",
        "# ::wire_rc_corners as pairs of corner and set_layer_rc option, such as",
        "# {slow {-corner slow} fast {-corner fast}}, or {slow {}} in a session of",
        "# one corner. Each corner scales the capacitance as the kit's extraction",
        "# corners do, and placement's figures include the routed detour of long",
        f"# two-pin nets ({detour:.2f}).",
        "",
        "set ::wire_scale {" + " ".join(f"{corner} {factor}" for corner, factor in CORNERS.items()) + "}",
        "foreach {corner option} $::wire_rc_corners {",
        "  set scale [dict get $::wire_scale $corner]",
    ]
    for layer, cap, ohm in zip(LAYERS, cap_per_um, ohm_per_um):
        lines.append(f"  set_layer_rc {{*}}$option -layer {layer} -resistance {ohm / 1000:.4E} "
                     f"-capacitance [expr {{{cap / 1000:.4E} * $scale}}]")
    for via in ["Via1", "Via2", "Via3", "Via4"]:
        lines.append(f"  set_layer_rc {{*}}$option -via {via} -resistance {VIA_OHMS / 1000:.4E}")
    for kind in ["signal", "clock"]:
        lines.append(f"  set_wire_rc {{*}}$option -{kind} -resistance {signal_ohm / 1000:.4E} "
                     f"-capacitance [expr {{{signal_cap / 1000:.4E} * $scale}}]")
    lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for layer, cap, ohm in zip(LAYERS, cap_per_um, ohm_per_um):
        print(f"{layer}: {cap:.4f} fF/um, {ohm:.3f} ohm/um, {100 * share[LAYERS.index(layer)]:.0f}% of the wire")
    print(f"detour {detour:.3f}, vias per um {vias_per_um:.3f}, signal {signal_cap:.4f} fF/um {signal_ohm:.3f} ohm/um")


if __name__ == "__main__":
    main()
