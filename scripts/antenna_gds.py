#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py : faults of the stricter antenna deck on the final GDS
# ============================================================================
"""Read the report of the stricter copy of the kit's antenna deck (made by
mk/signoff.mk, antenna-gds) and judge it.

In that copy a diode or driver guards a gate only on the layers at and
above the metal that joins it, so each layer's area counts towards the
cumulative ratio until the diffusion is joined. Every marker of the
deck's cumulative metal rule (Ant.b) is one gate of a net, with the net's
ratios as properties. A gate is listed at the lowest metal whose
cumulative ratio reaches the rule's limit (200), with that ratio. It
fails above the allowance (--allow, 220 by default: a ratio up to 220
may stand beside this deck's way of counting); between the limit and
the allowance it is listed as standing. A marker of any other antenna
rule fails, and so do an unreadable report, a marker without its ratio
and a report without the deck's categories.

With --def and --lef, each gate is named by the instance that holds it.
A gate inside an SRAM is named by the SRAM and its place alone: the
gates inside a macro are not traced to its pins, and the nearest pin is
no guide to its net (on the release 1.3 layout the nearest pin of each of
the three failing gates belonged to another net).
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"FAIL antenna_gds: {message}")
    sys.exit(1)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description", ""))
        if name.startswith("Ant.b_") and match:
            limits[name[len("Ant.b_"):]] = float(match.group(1))
    missing = [metal for metal in METALS if metal not in limits]
    if missing:
        fail(f"{path} lacks the cumulative metal rule for {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    markers = []
    for number, item in enumerate(items, 1):
        category = item.findtext("category", "").strip("'")
        polygon = None
        props = {}
        for value in item.find("values") if item.find("values") is not None else []:
            text = (value.text or "").strip()
            if POLYGON.match(text):
                points = [tuple(float(c) for c in p.split(",")) for p in POLYGON.match(text).group(1).split(";")]
                polygon = points
            elif VALUE.match(text):
                key, number_text = VALUE.match(text).groups()
                props[key] = float(number_text)
            else:
                fail(f"item {number} ({category}): unparsed value {text!r}")
        if polygon is None:
            fail(f"item {number} ({category}) has no polygon")
        markers.append((category, polygon, props))
    return limits, markers


def read_lef_macros(paths):
    """Size of each macro"""
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            if size:
                macros[name] = (float(size.group(1)), float(size.group(2)))
    return macros


def read_def_components(path, macros):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    placed = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        if master not in macros:
            continue
        width, height = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        placed.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master, orient))
    return placed


def locate(point, components, grid):
    x, y = point
    for component in grid.get((int(x // 50), int(y // 50)), []):
        x0, y0, x1, y1 = component[:4]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return component
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report")
    parser.add_argument("--allow", type=float, default=220.0)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    limits, markers = read_report(args.report)

    # One entry a gate: its lowest failing metal and the ratio there
    gates = {}
    others = []
    for category, polygon, props in markers:
        key = tuple(polygon)
        if category.startswith("Ant.b_"):
            metal = category[len("Ant.b_"):]
            if metal not in METALS:
                fail(f"unknown metal rule {category}")
            level = METALS.index(metal)
            if SUMS[level] not in props:
                fail(f"{category} marker at {polygon[0]} lacks {SUMS[level]}")
            ratio = props[SUMS[level]]
            if key not in gates or level < gates[key][0]:
                gates[key] = (level, ratio, props)
        else:
            others.append((category, polygon))

    components, macros, grid = [], {}, defaultdict(list)
    if args.def_file:
        macros = read_lef_macros(args.lef)
        components = read_def_components(args.def_file, macros)
        for component in components:
            x0, y0, x1, y1 = component[:4]
            for gx in range(int(x0 // 50), int(x1 // 50) + 1):
                for gy in range(int(y0 // 50), int(y1 // 50) + 1):
                    grid[(gx, gy)].append(component)

    # Gates of one net in one instance carry the same ratios: one line each
    nets = defaultdict(list)
    for key, (level, ratio, props) in gates.items():
        xs = [p[0] for p in key]
        ys = [p[1] for p in key]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        where = "at top level"
        if components:
            component = locate(centre, components, grid)
            if component is None:
                where = "in no instance"
            else:
                where = f"in {component[4]} ({component[5]})"
        if not components or where == "in no instance":
            where += f" ({centre[0]:.2f}, {centre[1]:.2f})"
        signature = (where, METALS[level], round(ratio, 1))
        nets[signature].append(centre)

    failed = 0
    print(f"antenna_gds: {len(gates)} gates over the cumulative metal limit, in {len(nets)} groups "
          f"(instance, metal and ratio); {len(others)} markers of other rules")
    for (where, metal, ratio), centres in sorted(nets.items(), key=lambda n: -n[0][2]):
        limit = limits[metal]
        verdict = "FAIL" if ratio > args.allow else "stands"
        failed += verdict == "FAIL"
        x, y = centres[0]
        print(f"  {verdict:6s} {ratio:7.1f} on {metal} against {limit:.0f} (allowance {args.allow:.0f}), "
              f"{len(centres)} gates {where}, first at ({x:.2f}, {y:.2f})")
    for category, polygon in others:
        print(f"  FAIL   {category} at ({polygon[0][0]:.2f}, {polygon[0][1]:.2f})")
        failed += 1
    if failed:
        print(f"FAIL antenna_gds: {failed} groups over the allowance or of other rules")
        return 1
    print("pass antenna_gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
