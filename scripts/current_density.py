#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply current density against the LEF limits
# ============================================================================

import argparse
import csv
import math
import pathlib
import sys
from collections import defaultdict

BUDGET = 0.70
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 25.0
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unusable(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def words_of(path):
    words = []
    with open(path) as stream:
        for line in stream:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


def block_end(words, start, name):
    for index in range(start, len(words) - 1):
        if words[index].upper() == "END" and words[index + 1] == name:
            return index
    raise Unusable(f"no END {name}")


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)


def read_layer(name, body, lef):
    layer = {"type": None, "limit": None, "table": False, "pitch": 0.0}
    for statement in statements(body):
        key = statement[0].upper()
        if key == "TYPE":
            layer["type"] = statement[1].upper()
        elif key == "PITCH":
            layer["pitch"] = float(statement[1])
        elif key == "DCCURRENTDENSITY" and statement[1].upper() == "AVERAGE":
            try:
                layer["limit"] = float(statement[2])
            except (IndexError, ValueError):
                layer["table"] = True
    if layer["type"] in ("ROUTING", "CUT"):
        layer["order"] = len(lef["order"])
        lef["order"].append(name)
    lef["layers"][name] = layer


def read_via(name, body, lef):
    rects = defaultdict(list)
    layer = None
    for statement in statements(body):
        key = statement[0].upper()
        if key == "LAYER":
            layer = statement[1]
        elif key == "RECT" and layer:
            rects[layer].append(tuple(float(value) for value in statement[1:5]))
        elif key in ("POLYGON", "VIARULE"):
            lef["odd_vias"].add(name)
    lef["vias"][name] = rects


def read_macro(name, body, lef):
    supply_layers = set()
    index = 0
    while index < len(body):
        word = body[index].upper()
        if word == "SIZE":
            lef["sizes"][name] = (float(body[index + 1]), float(body[index + 3]))
        elif word == "PIN":
            end = block_end(body, index + 2, body[index + 1])
            pin = [value.upper() for value in body[index + 2:end]]
            if "USE" in pin and pin[pin.index("USE") + 1] in ("POWER", "GROUND"):
                supply_layers |= {body[index + 2 + at + 1] for at, value in enumerate(pin) if value == "LAYER"}
            index = end + 2
            continue
        index += 1
    lef["supply_layers"][name] = supply_layers


def read_lef(path, lef):
    words = words_of(path)
    index = 0
    while index < len(words):
        word = words[index].upper()
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = words[index + 1]
            end = block_end(words, index + 2, name)
            body = words[index + 2:end]
            if word == "LAYER":
                read_layer(name, body, lef)
            elif word == "VIA":
                read_via(name, body, lef)
            elif word == "MACRO":
                read_macro(name, body, lef)
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = block_end(words, index + 1, words[index]) + 2
        elif word == "END":
            index += 2
        else:
            while index < len(words) and words[index] != ";":
                index += 1
            index += 1


# ============================================================================
# DEF
# ============================================================================

def def_statements(path, wanted):
    """Each statement of the wanted sections, as (section, tokens)."""
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                elif words[0] == "UNITS":
                    yield "UNITS", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            for word in line.replace(";", " ; ").split():
                if word == ";":
                    if statement:
                        yield section, statement
                    statement = []
                else:
                    statement.append(word)


def via_geometry(name, definition, lef):
    """Cut count, cut box and metal boxes of one via, around its origin, in DEF units."""
    layers = lef["layers"]
    if "rule" in definition:
        cut_x, cut_y = definition["cutsize"]
        space_x, space_y = definition["cutspacing"]
        rows, columns = definition.get("rowcol", (1, 1))
        origin_x, origin_y = definition.get("origin", (0, 0))
        offsets = definition.get("offset", (0, 0, 0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        cut = (origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2)
        bottom, _, top = definition["layers"]
        enclosure = definition["enclosure"]
        metals = {
            bottom: [(cut[0] - enclosure[0] + offsets[0], cut[1] - enclosure[1] + offsets[1],
                      cut[2] + enclosure[0] + offsets[0], cut[3] + enclosure[1] + offsets[1])],
            top: [(cut[0] - enclosure[2] + offsets[2], cut[1] - enclosure[3] + offsets[3],
                   cut[2] + enclosure[2] + offsets[2], cut[3] + enclosure[3] + offsets[3])],
        }
        if "pattern" in definition:
            raise Unusable(f"via {name} has a cut pattern")
        return definition["layers"], rows * columns, cut, metals
    rects = definition["rects"]
    cut_layers = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    metal_layers = sorted((layer for layer in rects if layers.get(layer, {}).get("type") == "ROUTING"),
                          key=lambda layer: layers[layer]["order"])
    if len(cut_layers) != 1 or len(metal_layers) != 2:
        raise Unusable(f"via {name} does not have one cut layer between two metals")
    cuts = rects[cut_layers[0]]
    box = (min(r[0] for r in cuts), min(r[1] for r in cuts), max(r[2] for r in cuts), max(r[3] for r in cuts))
    layer_names = (metal_layers[0], cut_layers[0], metal_layers[1])
    return layer_names, len(cuts), box, {layer: rects[layer] for layer in metal_layers}


def lef_via(name, lef, units):
    if name in lef["odd_vias"]:
        raise Unusable(f"LEF via {name} is not made of rectangles")
    rects = {layer: [tuple(value * units for value in rect) for rect in boxes]
             for layer, boxes in lef["vias"][name].items()}
    return {"rects": rects}


def parse_points(tokens, index):
    """A DEF point ( x y [ext] ) with * for a repeated value."""
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    return values, index + 1


def read_def(path, nets, lef):
    units = None
    vias = {}
    components = []
    wires = {net: defaultdict(list) for net in nets}
    placed_vias = {net: [] for net in nets}
    pins = {net: defaultdict(list) for net in nets}
    routing = {layer for layer, data in lef["layers"].items() if data["type"] == "ROUTING"}

    for section, tokens in def_statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
        if section == "UNITS":
            units = float(tokens[3])
        elif section == "VIAS" and tokens[0] == "-":
            vias[tokens[1]] = read_def_via(tokens)
        elif section == "COMPONENTS" and tokens[0] == "-":
            read_component(tokens, components, lef, units)
        elif section == "PINS" and tokens[0] == "-":
            read_pin(tokens, pins)
        elif section == "SPECIALNETS" and tokens[0] == "-" and tokens[1] in nets:
            read_special_net(tokens, wires[tokens[1]], placed_vias[tokens[1]], routing)

    if units is None:
        raise Unusable(f"{path} has no UNITS DISTANCE MICRONS")
    for net in nets:
        for layer, rects in pins[net].items():
            wires[net][layer].extend(rects)
    return units, vias, components, wires, placed_vias


def read_def_via(tokens):
    definition = {"rects": defaultdict(list)}
    index = 2
    while index < len(tokens):
        key = tokens[index + 1] if tokens[index] == "+" else tokens[index]
        index += 2 if tokens[index] == "+" else 1
        if key == "RECT":
            layer = tokens[index]
            index += 4 if tokens[index + 1] == "+" else 1
            first, index = parse_points(tokens, index)
            second, index = parse_points(tokens, index)
            definition["rects"][layer].append(
                (float(first[0]), float(first[1]), float(second[0]), float(second[1])))
        elif key == "VIARULE":
            definition["rule"] = tokens[index]
            index += 1
        elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
            definition[key.lower()] = (float(tokens[index]), float(tokens[index + 1]))
            index += 2
        elif key in ("ENCLOSURE", "OFFSET"):
            definition[key.lower()] = tuple(float(value) for value in tokens[index:index + 4])
            index += 4
        elif key == "LAYERS":
            definition["layers"] = tuple(tokens[index:index + 3])
            index += 3
        elif key == "PATTERN":
            definition["pattern"] = tokens[index]
            index += 1
        elif key == "POLYGON":
            raise Unusable(f"via {tokens[1]} has a polygon")
    if "rowcol" in definition:
        definition["rowcol"] = tuple(int(value) for value in definition["rowcol"])
    return definition


def read_component(tokens, components, lef, units):
    name, master = tokens[1], tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = float(tokens[index + 2]), float(tokens[index + 3])
            orient = tokens[index + 5]
            if master not in lef["sizes"]:
                raise Unusable(f"component {name}: master {master} is in no LEF given")
            width, height = (value * units for value in lef["sizes"][master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            components.append((name, (x, y, x + width, y + height), lef["supply_layers"].get(master, set())))
            return


def read_pin(tokens, pins):
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
    if net not in pins:
        return
    shapes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            if tokens[index] == "MASK" or tokens[index] == "SPACING" or tokens[index] == "DESIGNRULEWIDTH":
                index += 2
            first, index = parse_points(tokens, index)
            second, index = parse_points(tokens, index)
            shapes.append((layer, [float(value) for value in first + second]))
            continue
        if token == "POLYGON":
            raise Unusable(f"pin {tokens[1]} has a polygon")
        if token in ("PLACED", "FIXED", "COVER"):
            x, y = float(tokens[index + 2]), float(tokens[index + 3])
            turn = ORIENTATIONS[tokens[index + 5]]
            for layer, (x0, y0, x1, y1) in shapes:
                corners = [turn(x0, y0), turn(x1, y1)]
                pins[net][layer].append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                         x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
            shapes = []
            index += 6
            continue
        index += 1


def read_special_net(tokens, wires, placed_vias, routing):
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        index += 1
    layer = None
    width = 0.0
    last = None
    fill = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if token == "SHIELD":
                index += 1
            layer, width = tokens[index + 1], float(tokens[index + 2])
            last = None
            fill = False
            index += 3
        elif token == "+" or token == "MASK":
            key = tokens[index + 1] if token == "+" else token
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
            elif key == "RECT":
                rect_layer = tokens[index + 2]
                first, after = parse_points(tokens, index + 3)
                second, index = parse_points(tokens, after)
                wires[rect_layer].append((float(first[0]), float(first[1]), float(second[0]), float(second[1])))
            elif key in ("POLYGON", "VIA"):
                raise Unusable(f"special net {tokens[1]} has a {key.lower()} statement, which is not read")
            elif key in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                         "ESTCAP", "VOLTAGE"):
                # pdngen's DRCFILL patches between the cuts of a via stack
                # carry no current of their own, and the solver has no
                # rows on them
                if key == "SHAPE" and tokens[index + 2] == "DRCFILL":
                    fill = True
                index += 2 if token == "MASK" else 3
            elif key == "PROPERTY":
                index += 4
            else:
                index += 2
        elif token == "(":
            values, index = parse_points(tokens, index)
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            extension = float(values[2]) if len(values) > 2 else 0.0
            if last is not None and width > 0 and not fill:
                if x != last[0] and y != last[1]:
                    raise Unusable(f"special net {tokens[1]} has a diagonal wire on {layer}")
                # Special wires end flush with their points unless an extension is given
                across = width / 2
                along = extension
                if x == last[0]:
                    wires[layer].append((x - across, min(y, last[1]) - along, x + across, max(y, last[1]) + along))
                else:
                    wires[layer].append((min(x, last[0]) - along, y - across, max(x, last[0]) + along, y + across))
            last = (x, y)
        elif token in routing:
            index += 1
        else:
            via = token
            if last is None:
                raise Unusable(f"special net {tokens[1]}: via {via} has no point")
            index += 1
            orient = "N"
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                orient = tokens[index]
                index += 1
            repeat = (1, 1, 0.0, 0.0)
            if index < len(tokens) and tokens[index] == "DO":
                repeat = (int(tokens[index + 1]), int(tokens[index + 3]),
                          float(tokens[index + 5]), float(tokens[index + 6]))
                index += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    placed_vias.append((via, orient, last[0] + column * repeat[2], last[1] + row * repeat[3]))


# ============================================================================
# Geometry index
# ============================================================================

class Index:
    def __init__(self, step):
        self.step = step
        self.cells = defaultdict(list)

    def add(self, rect, item):
        step = self.step
        for i in range(int(rect[0] // step), int(rect[2] // step) + 1):
            for j in range(int(rect[1] // step), int(rect[3] // step) + 1):
                self.cells[(i, j)].append((rect, item))

    def near(self, x, y, reach=0.0):
        step = self.step
        found = []
        for i in range(int((x - reach) // step), int((x + reach) // step) + 1):
            for j in range(int((y - reach) // step), int((y + reach) // step) + 1):
                found.extend(self.cells.get((i, j), ()))
        return found


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def distance(rect, x, y):
    return math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))


def widest(rects, x, y, horizontal):
    widths = [(r[3] - r[1]) if horizontal else (r[2] - r[0]) for r, _ in rects if inside(r, x, y)]
    return max(widths) if widths else None


# ============================================================================
# Current tables
# ============================================================================

def read_rows(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != COLUMNS:
            raise Unusable(f"{path}: columns {header} are not the solver's ({', '.join(COLUMNS)})")
        count = 0
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(COLUMNS):
                raise Unusable(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Unusable(f"{path}:{number}: a value is not a number: {','.join(row)}")
            if not all(math.isfinite(value) for value in values):
                raise Unusable(f"{path}:{number}: a value is not finite: {','.join(row)}")
            count += 1
            yield number, row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], abs(values[4])
        if not count:
            raise Unusable(f"{path}: no rows")


def judge_net(net, path, lef, units, wires, placed_vias, via_definitions, instances):
    layers = lef["layers"]
    shapes = defaultdict(lambda: Index(BUCKET_UM * units))
    for layer, rects in wires.items():
        for rect in rects:
            shapes[layer].add(rect, None)

    vias = []
    via_index = defaultdict(lambda: Index(BUCKET_UM * units))
    for name, orient, x, y in placed_vias:
        if name in via_definitions:
            definition = via_definitions[name]
        elif name in lef["vias"]:
            definition = lef_via(name, lef, units)
        else:
            raise Unusable(f"via {name} is defined in neither the DEF nor the LEF")
        (bottom, cut, top), cuts, box, metals = via_geometry(name, definition, lef)
        turn = ORIENTATIONS[orient]

        def place(rect):
            corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
            return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                    x + max(c[0] for c in corners), y + max(c[1] for c in corners))

        for layer, rects in metals.items():
            for rect in rects:
                shapes[layer].add(place(rect), None)
        via = {"cut": cut, "cuts": cuts, "box": place(box), "current": 0.0, "rows": 0}
        vias.append(via)
        via_index[(bottom, top)].add(via["box"], via)

    # The solver merges nodes that lie closer than ten track pitches (at most
    # 10 um) on one shape, so a via's row can sit up to half that away from
    # its cuts.
    def reach(layer):
        return min(10.0, 10 * layers[layer]["pitch"]) / 2 * units

    worst = {}
    counts = defaultdict(int)
    unjudged = 0.0
    seen_layers = set()

    def record(layer, kind, value, where, size):
        if layer not in worst or value > worst[layer][1]:
            worst[layer] = (kind, value, where, size)

    def in_instance(x, y, layer):
        return any(inside(rect, x, y) and layer in supply_layers for rect, supply_layers in instances.near(x, y))

    for number, layer0, x0, y0, layer1, x1, y1, current in read_rows(path):
        for layer in (layer0, layer1):
            if layers.get(layer, {}).get("type") != "ROUTING":
                raise Unusable(f"{path}:{number}: {layer} is not a routing layer of the LEF")
        x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
        where = (x0 / units, y0 / units)

        if layer0 == layer1:
            if (x0, y0) == (x1, y1):
                counts["links"] += 1
                continue
            horizontal = abs(x1 - x0) > abs(y1 - y0)
            candidates = shapes[layer0].near(x0, y0)
            common = [(r, item) for r, item in candidates if inside(r, x0, y0) and inside(r, x1, y1)]
            width = widest(common, x0, y0, horizontal)
            if width is None:
                start = widest(candidates, x0, y0, horizontal)
                end = widest(shapes[layer0].near(x1, y1), x1, y1, horizontal)
                if start is not None and end is not None:
                    width = min(start, end)
            if width is not None:
                density = current * 1e3 / (width / units)
                record(layer0, "wire", density, where, f"{width / units:g} um")
                counts["wires"] += 1
                seen_layers.add(layer0)
                continue
            if all(in_instance(x, y, layer0) or any(inside(r, x, y) for r, _ in shapes[layer0].near(x, y))
                   for x, y in ((x0, y0), (x1, y1))):
                counts["instance"] += 1
                unjudged = max(unjudged, current)
                continue
            raise Unusable(f"{path}:{number}: the {layer0} segment from {where} lies on no shape of {net}")

        low, high = sorted((layer0, layer1), key=lambda layer: layers[layer]["order"])
        if layers[high]["order"] - layers[low]["order"] == 2:
            limit = max(reach(low), reach(high))
            best = None
            for x, y in ((x0, y0), (x1, y1)):
                for rect, via in via_index[(low, high)].near(x, y, limit):
                    gap = distance(rect, x, y)
                    if gap <= limit and (best is None or gap < best[0]):
                        best = (gap, via)
            if best is not None:
                best[1]["current"] += current
                best[1]["rows"] += 1
                counts["via rows"] += 1
                continue
        if in_instance(x0, y0, layer0) and in_instance(x1, y1, layer1):
            counts["instance"] += 1
            unjudged = max(unjudged, current)
            continue
        raise Unusable(f"{path}:{number}: the {layer0} to {layer1} row at {where} meets no via of {net}")

    for via in vias:
        if via["rows"]:
            box = via["box"]
            where = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
            record(via["cut"], "via", via["current"] * 1e3 / via["cuts"], where, f"{via['cuts']} cuts")
            seen_layers.add(via["cut"])

    drawn = {layer for layer, rects in wires.items() if rects}
    drawn |= {via["cut"] for via in vias}
    missing = sorted(drawn - seen_layers, key=lambda layer: layers[layer]["order"])
    if missing:
        raise Unusable(f"{path}: no row on {', '.join(missing)}, which {net} uses")
    return worst, counts, unjudged


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="DC current density of supply wires and vias")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("tables", nargs="+", help="NET.current.csv from the IR analysis")
    arguments = parser.parse_args()

    failed = False
    try:
        lef = {"layers": {}, "order": [], "vias": {}, "odd_vias": set(), "sizes": {}, "supply_layers": {}}
        for path in arguments.lef:
            if not pathlib.Path(path).is_file():
                raise Unusable(f"{path} does not exist")
            read_lef(path, lef)
        nets = {pathlib.Path(path).name.split(".")[0]: path for path in arguments.tables}
        if not pathlib.Path(arguments.def_file).is_file():
            raise Unusable(f"{arguments.def_file} does not exist")
        units, via_definitions, components, wires, placed_vias = read_def(arguments.def_file, nets, lef)
        # The solver puts each supply pin's current on a node of the lowest
        # routing layer, so every cell with supply pins may hold rows there.
        base = next(layer for layer in lef["order"] if lef["layers"][layer]["type"] == "ROUTING")
        instances = Index(BUCKET_UM * units)
        for name, rect, supply_layers in components:
            if supply_layers:
                instances.add(rect, supply_layers | {base})

        print(f"{'net':<5} {'layer':<10} {'kind':<5} {'worst':>13} {'limit':>13} {'use':>7} "
              f"{'margin':>13}  {'at (um)':<22} size")
        for net, path in nets.items():
            if not any(wires[net].values()):
                raise Unusable(f"{arguments.def_file} has no special wiring of {net}")
            worst, counts, unjudged = judge_net(net, path, lef, units, wires[net], placed_vias[net],
                                                via_definitions, instances)
            for layer in sorted(worst, key=lambda layer: lef["layers"][layer]["order"]):
                kind, value, where, size = worst[layer]
                data = lef["layers"][layer]
                if data["table"] or data["limit"] is None:
                    raise Unusable(f"{layer} has no single DCCURRENTDENSITY AVERAGE value in the LEF")
                unit = "mA/um" if kind == "wire" else "mA"
                budget = BUDGET * data["limit"]
                over = value > budget
                failed |= over
                print(f"{net:<5} {layer:<10} {kind:<5} {value:>7.4f} {unit:<5} {data['limit']:>7.3f} {unit:<5} "
                      f"{100 * value / data['limit']:>6.1f}% {budget - value:>7.4f} {unit:<5}  "
                      f"{'(%.2f, %.2f)' % where:<22} {size}{'  over 70%' if over else ''}")
            print(f"{net}: {counts['wires']} wire segments, {counts['via rows']} via rows, "
                  f"{counts['links']} pin links, {counts['instance']} rows inside cells and macros "
                  f"(not judged, largest {unjudged * 1e3:.4f} mA)")
    except Unusable as error:
        print(f"FAIL: {error}")
        return 1

    print("note: a via's rows are summed and shared equally among its cuts. Rows inside cells and macros "
          "run on their own pin metal and are not judged.")
    print(f"{'FAIL' if failed else 'PASS'}: supply current density against {100 * BUDGET:.0f}% of the LEF limits")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
