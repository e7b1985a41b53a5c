#!/usr/bin/env python3
# ============================================================================
# model_ports.py : timing model figures beside flat sign-off figures
# ============================================================================

import argparse
import bisect
import re
import sys
import textwrap

DESIGN = "ink_renderer"


def fail(message):
    print(f"readback: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

# Enough of the format for the files that write_timing_model writes:
# groups, simple attributes and complex attributes, no include files
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unparsed Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif punctuation:
            yield (punctuation, punctuation)
        else:
            yield ("word", word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group(stream, kind, names):
    group = Group(kind, names)
    for token, value in stream:
        if token == "}":
            return group
        if token != "word":
            raise ValueError(f"unexpected '{value}' in group {kind}")
        name = value
        token, value = next(stream)
        if token == ":":
            parts = []
            for token, value in stream:
                if token == ";":
                    break
                parts.append(value)
            group.attributes[name] = " ".join(parts)
        elif token == "(":
            arguments = []
            for token, value in stream:
                if token == ")":
                    break
                if token == "word":
                    arguments.append(value)
            token, value = next(stream)
            if token == "{":
                group.groups.append(parse_group(stream, name, arguments))
            elif token == ";":
                group.attributes[name] = arguments
            else:
                raise ValueError(f"unexpected '{value}' after {name}(...)")
        else:
            raise ValueError(f"unexpected '{value}' after {name}")
    raise ValueError(f"group {kind} is not closed")


def read_liberty(path):
    with open(path) as stream:
        tokenizer = tokens(stream.read())
    token, value = next(tokenizer)
    if value != "library" or next(tokenizer)[0] != "(":
        raise ValueError("no library group")
    names = []
    for token, value in tokenizer:
        if token == ")":
            break
        names.append(value)
    if next(tokenizer)[0] != "{":
        raise ValueError("no library body")
    return parse_group(tokenizer, "library", names)


def numbers(argument):
    return [float(item) for item in re.split(r"[,\s]+", " ".join(argument).strip()) if item]


def table_value(table, load):
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"])
    if len(index) != len(values):
        raise ValueError(f"table {table.kind} is not one-dimensional")
    if len(index) == 1:
        return values[0]
    # Linear between the two nearest points, extrapolated past the ends
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def model_pins(path):
    library = read_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.names == [DESIGN]]
    if not cells:
        raise ValueError(f"no cell {DESIGN}")
    pins = {}
    for pin in cells[0].children("pin"):
        pins[pin.names[0]] = pin
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            pins[pin.names[0]] = pin
    return pins


# A model states one table for each arc, so the earliest output figure is
# the faster of its rise and fall at the same load
def model_figure(pin, clock, check, load):
    kinds = {"setup": "setup_rising", "hold": "hold_rising",
             "clock_to_output_max": "rising_edge", "clock_to_output_min": "rising_edge"}
    arcs = [timing for timing in pin.children("timing")
            if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == kinds[check]]
    if not arcs:
        return None
    if check in ("setup", "hold"):
        tables = [table for arc in arcs for table in arc.groups if table.kind in ("rise_constraint", "fall_constraint")]
        return max(table_value(table, load) for table in tables)
    tables = [table for arc in arcs for table in arc.groups if table.kind in ("cell_rise", "cell_fall")]
    figures = [table_value(table, load) for table in tables]
    return max(figures) if check == "clock_to_output_max" else min(figures)


# ============================================================================
# Report
# ============================================================================

def pairs(items, what):
    result = {}
    for item in items:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"--{what} takes CORNER=PATH, not {item}")
        result[corner] = path
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--figures", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    libraries = pairs(arguments.lib, "lib")
    flat_files = pairs(arguments.figures, "figures")
    corners = [corner for corner in ("slow", "typ", "fast") if corner in flat_files]
    if not corners or set(libraries) != set(flat_files):
        fail("each corner needs a model and flat figures")

    try:
        with open(arguments.sdc) as stream:
            constraints = stream.read()
    except OSError as error:
        fail(f"SDC unreadable ({error})")
    loads = dict((port, float(load)) for load, port in
                 re.findall(r"set_load -pin_load ([0-9.]+) \[get_ports \{([^}]+)\}\]", constraints))
    uncertainty = {}
    for check, value in re.findall(r"set_clock_uncertainty -(setup|hold) ([0-9.]+)", constraints):
        uncertainty.setdefault(check, set()).add(float(value))
    if set(uncertainty) != {"setup", "hold"}:
        fail("the SDC sets no setup and hold uncertainty")
    margins = ", ".join(f"{'/'.join(f'{value:.2f}' for value in sorted(uncertainty[check]))} ns {check}"
                        for check in ("setup", "hold"))

    tables = {}
    for corner in corners:
        try:
            pins = model_pins(libraries[corner])
        except (OSError, ValueError, StopIteration) as error:
            fail(f"{libraries[corner]} unreadable ({error})")
        rows = []
        try:
            with open(flat_files[corner]) as stream:
                lines = [line.split() for line in stream if line.strip() and not line.startswith("#")]
        except OSError as error:
            fail(f"flat figures unreadable ({error})")
        for fields in lines:
            if len(fields) != 7:
                fail(f"unparsed flat figure line: {' '.join(fields)}")
            port, direction, clock, check, flat, slack, _ = fields
            if port not in pins:
                fail(f"model {libraries[corner]} has no pin {port}")
            if direction == "output" and port not in loads:
                fail(f"the SDC sets no load on {port}")
            try:
                model = model_figure(pins[port], clock, check, loads.get(port, 0.0))
            except (KeyError, ValueError, ZeroDivisionError) as error:
                fail(f"{libraries[corner]}: unreadable arc of {port} ({error})")
            rows.append((port, clock, check, model, float(flat), float(slack)))
        if not rows:
            fail(f"no flat figures for {corner}")
        tables[corner] = rows

    # A model requirement or delay below the flat one is optimistic, except
    # for the earliest output, where a later model figure is
    def judgement(check, difference):
        if abs(difference) < 0.0005:
            return "equal"
        optimistic = difference > 0 if check == "clock_to_output_min" else difference < 0
        return "optimistic" if optimistic else "pessimistic"

    output = []
    output.append(f"# Timing model of {DESIGN} against flat sign-off figures, from {arguments.build}")
    output.append("# Generated by scripts/model_ports.py from "
                  + ", ".join(f"{DESIGN}_{corner}.lib" for corner in corners))
    output.append("# and the flat figures of scripts/model_ports.tcl (OpenSTA: final netlist, corner SPEF,")
    output.append(f"# {DESIGN}_func.sdc, one corner in each session)")
    output.append("")
    drivers = sorted(set(re.findall(r"set_driving_cell -lib_cell (\S+)", constraints)))
    output.extend(textwrap.wrap(
        "Times are in ns against the rising edge of the port's clock at the block's clock pin. An input's "
        "setup and hold are the larger of the model's rise and fall constraints; the flat figure is the "
        "requirement that the worst path sets (setup: capture edge less port arrival less slack; hold: port "
        f"arrival less slack), so it holds the SDC's clock uncertainty ({margins}), the driving cell and the "
        "derates. An output's figures are the model's clock-to-output table at the SDC's load (later of rise "
        "and fall for max, earlier for min) against the arrival of the latest and earliest flat path. The flat "
        "slack is that of the same path under the func SDC. The views were written without the SDC's driving "
        "cells and with scalar input constraints, so part of each difference is the "
        f"{' and '.join(drivers) or 'driving cell'} that the flat analysis puts on every clock and data input.",
        width=100))
    for corner in corners:
        output.append("")
        output.append(f"Corner {corner}")
        output.append("")
        output.append(f"{'port':<13} {'clock':<9} {'check':<20} {'model':>8} {'flat':>8} {'model-flat':>10}  {'model is':<12} {'flat slack':>10}")
        for port, clock, check, model, flat, slack in tables[corner]:
            if model is None:
                output.append(f"{port:<13} {clock:<9} {check:<20} {'no arc':>8} {flat:8.3f} {'':>10}  {'':<12} {slack:10.3f}")
                continue
            difference = model - flat
            output.append(f"{port:<13} {clock:<9} {check:<20} {model:8.3f} {flat:8.3f} {difference:10.3f}  "
                          f"{judgement(check, difference):<12} {slack:10.3f}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(output) + "\n")
    count = sum(len(rows) for rows in tables.values())
    missing = sum(1 for rows in tables.values() for row in rows if row[3] is None)
    if missing:
        fail(f"{arguments.out}: {missing} of {count} figures have no model arc")
    print(f"readback: PASS {arguments.out}: {count} figures at {', '.join(corners)}, every one with a model arc")


if __name__ == "__main__":
    main()
