#!/usr/bin/env python3
"""Fit the flow's wire parasitics to sign-off's extraction of a routed level.

usage: fit_layer_rc.py ROUTED_DEF SLOW_SPEF FAST_SPEF RUN >flow/layer_rc.tcl

Each net's capacitance and summed resistance in the SPEF are fitted by least squares to its
routed length on each layer and its via count in the DEF.
"""

import re
import sys
from collections import Counter

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
CORNERS = [("slow", 1), ("fast", 2)]

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
VIA = re.compile(r"\)\s+(Via\d)")


def read_def(path):
    nets = {}
    units = None
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text.append(line)
                if line.rstrip().endswith(";"):
                    add_net(nets, "".join(text), units)
                    text = []
    if units is None or not nets:
        sys.exit(f"fit_layer_rc: no units or no routed nets in {path}")
    return nets


def add_net(nets, text, units):
    if "+ USE POWER" in text or "+ USE GROUND" in text:
        return
    lengths = Counter()
    for segment in SEGMENT.finditer(text):
        previous = None
        for x, y in POINT.findall(segment.group(2)):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                lengths[segment.group(1)] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
    vias = Counter(VIA.findall(text))
    if sum(lengths[layer] for layer in LAYERS) > 0:
        kind = "clock" if "+ USE CLOCK" in text else "signal"
        nets[text.split()[1].replace("\\", "")] = (kind, lengths, vias)


def read_spef(path):
    names = {}
    nets = {}
    scale = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1])
                nets[current] = [float(fields[2]) * scale, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[current][1] += float(fields[3])
    if scale is None or not nets:
        sys.exit(f"fit_layer_rc: no capacitance unit or no nets in {path}")
    return nets


def least_squares(rows, values):
    size = len(rows[0])
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    right = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(normal[r][column]))
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        for r in range(size):
            if r != column:
                factor = normal[r][column] / normal[column][column]
                normal[r] = [a - factor * b for a, b in zip(normal[r], normal[column])]
                right[r] -= factor * right[column]
    return [right[i] / normal[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    routed = read_def(sys.argv[1])
    run = sys.argv[4]
    fits = {}
    for corner, argument in CORNERS:
        extracted = read_spef(sys.argv[argument + 1])
        matched = [(routed[name], extracted[name]) for name in routed if name in extracted]
        if len(matched) < 0.95 * len(routed):
            sys.exit(f"fit_layer_rc: only {len(matched)} of {len(routed)} routed nets in {sys.argv[argument + 1]}")
        rows = [[lengths[layer] for layer in LAYERS] for (_, lengths, _), _ in matched]
        capacitance = least_squares(rows, [parasitics[0] for _, parasitics in matched])
        rows = [[lengths[layer] for layer in LAYERS] + [vias[via] for via in VIAS] for (_, lengths, vias), _ in matched]
        resistance = least_squares(rows, [parasitics[1] for _, parasitics in matched])
        wire = {}
        for kind in ("signal", "clock"):
            length = sum(sum(lengths[layer] for layer in LAYERS) for (k, lengths, _), _ in matched if k == kind)
            total = sum(parasitics[0] for (k, _, _), parasitics in matched if k == kind)
            wire[kind] = total / length
        fits[corner] = (capacitance, resistance, wire, len(matched))

    print(f"# written by scripts/fit_layer_rc.py from run {run} (routed DEF, sign-off's SPEF); do not edit")
    wire_resistance = sum(fits["slow"][1][:len(LAYERS)]) / len(LAYERS)
    for corner, _ in CORNERS:
        capacitance, resistance, wire, count = fits[corner]
        print()
        print(f"# {corner}, {count} nets; Metal1 holds only pin access and takes Metal2's values")
        for layer, cap, res in zip(["Metal1"] + LAYERS, capacitance[:1] + capacitance, resistance[:1] + resistance):
            print(f"set_layer_rc -corner {corner} -layer {layer} -resistance {res * 1e-3:.4e} -capacitance {cap * 1e-3:.4e}")
        for via, res in zip(VIAS, resistance[len(LAYERS):]):
            print(f"set_layer_rc -corner {corner} -via {via} -resistance {res * 1e-3:.4e}")
        for kind in ("signal", "clock"):
            print(f"set_wire_rc -corner {corner} -{kind} -resistance {wire_resistance * 1e-3:.4e} -capacitance {wire[kind] * 1e-3:.4e}")


if __name__ == "__main__":
    main()
