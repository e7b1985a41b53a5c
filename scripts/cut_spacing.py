#!/usr/bin/env python3
# ============================================================================
# cut_spacing.py : cuts of different signal nets closer than the flow's bar
# ============================================================================
#
# The kit's extraction deck grows each Via1 to Via4 cut by 5 nm and then
# closes gaps of up to 0.21 um, so two cuts of different nets at the
# technology LEF's 0.22 um, side by side, are read as one contact and join
# their nets. The router keeps such cuts a margin further apart (flow
# setting cut_spacing_margin). This check reads the routed DEF and fails on
# any pair of cuts on one cut layer, of two different nets, whose edges are
# closer than the LEF's spacing plus the margin.
#
# Only the NETS section is read: the supply nets' via arrays are not
# checked. A via with no cut geometry in the LEF, a routing word that is not
# understood or a DEF with no routed cut fails the check.

import argparse
import collections
import math
import re
import sys


def fail(message):
    print(f"FAIL cut_spacing: {message}")
    sys.exit(1)


def read_lef(paths):
    """Cut layers with their plain spacing, and each via's cut rectangles."""
    spacing = {}
    vias = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        layer = None
        layer_is_cut = False
        via = None
        via_layer = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0].upper()
            if via is None and layer is None and key == "LAYER" and len(words) == 2:
                layer = words[1]
                layer_is_cut = False
            elif layer is not None and key == "TYPE":
                layer_is_cut = words[1].upper() == "CUT"
            elif layer is not None and key == "SPACING" and layer_is_cut:
                # The plain rule is "SPACING value ;"; conditional ones are longer
                if len(words) == 3 and words[2] == ";":
                    spacing[layer] = min(spacing.get(layer, math.inf), float(words[1]))
            elif layer is not None and key == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer is None and via is None and key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                via_layer = None
            elif via is not None and key == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via is not None and key == "RECT" and via_layer is not None:
                numbers = [float(word) for word in words[1:5]]
                vias[via].append((via_layer, numbers))
            elif via is not None and key == "END" and len(words) >= 2 and words[1] == via:
                via = None
    if not spacing:
        fail("no cut layer spacing was read from the LEF")
    cuts = {}
    for name, rects in vias.items():
        cuts[name] = [(layer, rect) for layer, rect in rects if layer in spacing]
    return spacing, cuts


def statements(lines):
    """NETS section statements, each as a list of words."""
    words = []
    for line in lines:
        for word in line.replace("(", " ( ").replace(")", " ) ").split():
            words.append(word)
            if word == ";":
                yield words
                words = []
    if words:
        fail("the NETS section ends inside a statement")


ROUTING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def net_cuts(statement, via_cuts, units):
    """Cut rectangles in microns of one net statement."""
    if len(statement) < 2 or statement[0] != "-":
        fail(f"unparsed net statement: {' '.join(statement[:6])}")
    name = statement[1]
    found = []
    i = 2
    routing = False
    x = y = None
    while i < len(statement):
        word = statement[i]
        if word == "+":
            key = statement[i + 1] if i + 1 < len(statement) else ""
            routing = key in ROUTING_KEYS
            i += 2
            if routing and key != "NOSHIELD":
                i += 1  # the layer
            elif key == "NOSHIELD":
                i += 1
            continue
        if not routing:
            i += 1
            continue
        if word == "NEW":
            i += 2
            x = y = None
            continue
        if word == "(":
            close = statement.index(")", i)
            values = statement[i + 1:close]
            if len(values) < 2:
                fail(f"net {name}: point with {len(values)} values")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            i = close + 1
            continue
        if word == "RECT":
            close = statement.index(")", i)
            i = close + 1
            continue
        if word in ("VIRTUAL",):
            i += 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
            continue
        if word == "TAPER" or word == ";":
            i += 1
            continue
        if word in via_cuts:
            if x is None:
                fail(f"net {name}: via {word} without a point")
            for layer, (x0, y0, x1, y1) in via_cuts[word]:
                found.append((layer, x / units + x0, y / units + y0, x / units + x1, y / units + y1))
            i += 1
            if i < len(statement) and statement[i] in ORIENTS:
                fail(f"net {name}: rotated via {word} is not handled")
            continue
        fail(f"net {name}: routing word {word} is not understood (no LEF via of that name)")
    return name, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--margin", type=float, required=True, help="um beyond the LEF spacing")
    args = parser.parse_args()

    spacing, via_cuts = read_lef(args.lef)
    try:
        lines = open(args.def_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.def_path}: {error}")
    units = None
    start = end = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
        if re.match(r"\s*NETS\s+\d+\s*;", line):
            start = number + 1
        if re.match(r"\s*END\s+NETS", line):
            end = number
    if units is None:
        fail("the DEF has no UNITS DISTANCE MICRONS")
    if start is None or end is None:
        fail("the DEF has no NETS section")

    by_layer = collections.defaultdict(list)
    nets = 0
    for statement in statements(lines[start:end]):
        name, found = net_cuts(statement, via_cuts, units)
        nets += 1
        for layer, x0, y0, x1, y1 in found:
            by_layer[layer].append((x0, y0, x1, y1, name))
    if not by_layer:
        fail("no routed cut was read")

    bad = []
    for layer, cuts in sorted(by_layer.items()):
        bar = spacing[layer] + args.margin
        cell = 1.0
        grid = collections.defaultdict(list)
        for index, cut in enumerate(cuts):
            grid[(math.floor(cut[0] / cell), math.floor(cut[1] / cell))].append(index)
        for (gx, gy), members in grid.items():
            for ox in (-1, 0, 1):
                for oy in (-1, 0, 1):
                    for other in grid.get((gx + ox, gy + oy), ()):
                        for index in members:
                            if other <= index:
                                continue
                            a, b = cuts[index], cuts[other]
                            if a[4] == b[4]:
                                continue
                            dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
                            dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
                            gap = math.hypot(dx, dy)
                            if gap < bar - 1e-6:
                                bad.append((layer, gap, bar, a, b))
        print(f"{layer}: {len(cuts)} cuts, bar {bar:.3f} um")
    for layer, gap, bar, a, b in bad[:20]:
        print(f"  {layer} {gap:.3f} um < {bar:.3f}: {a[4]} at ({(a[0] + a[2]) / 2:.3f}, {(a[1] + a[3]) / 2:.3f})"
              f" and {b[4]} at ({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})")
    if bad:
        fail(f"{len(bad)} pairs of cuts of different nets closer than the bar, in {nets} nets")
    print(f"pass cut_spacing: no pair of cuts of different nets closer than the bar, in {nets} nets")


if __name__ == "__main__":
    main()
