#!/usr/bin/env python3
"""Groups sign-off's power instance table and judges the clock network.

    power_groups.py INSTANCES.tsv [--bar MW] [--total-bar MW] [--report FILE]
                    [--pending FILE]

INSTANCES.tsv is sign-off's power/instances.tsv (columns instance, cell,
internal_w, switching_w, leakage_w, total_w). Each instance joins one group
by its name and cell:

- clock tree: buffers, inverters and delay cells that the flow or the tree
  builder put on a clock net, known by the names the flow gives them;
- clock gates: sg13g2_slgcp_1 and sg13g2_lgcp_1, copies included;
- flops and latches, SRAMs, hold cells (delay cells off the clock),
  other buffers (repair and port buffers), and logic (everything else).

It prints the power of each group in mW and fails (exit 1) when the clock
tree and the clock gates together draw more than the bar, when the total
is over its bar, or when the table cannot be read in full. A bar that is
missed while the pending list holds its own row (clock_power or
total_power) is printed as OPEN and does not fail.
"""

import argparse
import re
import sys

# Names that the flow (flow/*.tcl) and the tree builder give clock cells.
# clock_gate_enable_* buffers drive clock gate enables, which are data.
CLOCK_NAME = re.compile(
    r"^(clkbuf_|clkload|clock_(?!gate_enable)|sram_clk_|port_skew_delay|"
    r"eco_fix_port_skew_delay|eco_clock_pin|eco_fix_clock_pin)"
    r"|_leaf\d+_cell$"
)
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
FLOP_CELL = re.compile(r"^sg13g2_(s?df|s?edf|dll|dlh)")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
HOLD_CELL = re.compile(r"^sg13g2_dlygate")
BUFFER_CELL = re.compile(r"^sg13g2_buf_")

GROUPS = ["clock tree", "clock gates", "flops", "SRAMs", "logic",
          "other buffers", "hold cells"]


def group_of(instance, cell):
    if GATE_CELL.match(cell):
        return "clock gates"
    if CLOCK_CELL.match(cell) and CLOCK_NAME.search(instance):
        return "clock tree"
    if FLOP_CELL.match(cell):
        return "flops"
    if SRAM_CELL.match(cell):
        return "SRAMs"
    if HOLD_CELL.match(cell):
        return "hold cells"
    if BUFFER_CELL.match(cell):
        return "other buffers"
    return "logic"


def read_table(path):
    power = {name: 0.0 for name in GROUPS}
    count = {name: 0 for name in GROUPS}
    cells = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "total_w"]
        if any(column not in header for column in wanted):
            raise ValueError(f"{path}: header lacks {wanted}: {header}")
        index = [header.index(column) for column in wanted]
        rows = 0
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            instance, cell, total = (fields[i] for i in index)
            try:
                watts = float(total)
            except ValueError:
                raise ValueError(f"{path}:{number}: total_w {total!r} is not a number")
            if watts != watts or abs(watts) == float("inf"):
                raise ValueError(f"{path}:{number}: total_w {total!r} is not a power")
            group = group_of(instance, cell)
            power[group] += watts * 1e3
            count[group] += 1
            if group in ("clock tree", "clock gates"):
                cells[cell] = cells.get(cell, 0) + 1
            rows += 1
    if rows == 0:
        raise ValueError(f"{path}: no instances")
    return power, count, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--bar", type=float, default=14.0,
                        help="clock tree and clock gates, mW (default 14)")
    parser.add_argument("--total-bar", type=float, default=55.0,
                        help="every instance, mW (default 55)")
    parser.add_argument("--report")
    parser.add_argument("--pending", help="the project's pending list")
    args = parser.parse_args()
    pending = set()
    if args.pending:
        try:
            with open(args.pending) as stream:
                pending = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
        except OSError as error:
            print(f"power-groups: FAIL, {error}")
            return 1
    try:
        power, count, cells = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"power-groups: FAIL, {error}")
        return 1
    total = sum(power.values())
    lines = [f"power groups of {args.table}"]
    for name in GROUPS:
        lines.append(f"  {name:14s} {count[name]:7d} cells {power[name]:8.2f} mW")
    lines.append(f"  {'total':14s} {sum(count.values()):7d} cells {total:8.2f} mW")
    lines.append("  clock cells: " + ", ".join(f"{cell} {n}" for cell, n in sorted(cells.items())))
    clock = power["clock tree"] + power["clock gates"]
    failed = False
    for key, label, figure, bar in (("clock_power", "clock tree and gates", clock, args.bar),
                                    ("total_power", "total", total, args.total_bar)):
        if figure <= bar:
            verdict = "pass"
        elif key in pending:
            verdict = f"OPEN (pending row {key})"
        else:
            verdict = "FAIL"
            failed = True
        lines.append(f"power-groups: {verdict}, {label} {figure:.2f} mW against {bar:.2f}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
