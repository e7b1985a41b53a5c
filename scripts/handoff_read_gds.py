#!/usr/bin/env python3
# ============================================================================
# handoff_read_gds.py : GDS read back in KLayout against the die
# ============================================================================

import sys

import klayout.db as db

DESIGN = "ink_renderer"
GDS_HEADER = b"\x00\x06\x00\x02"


def finish(verdict, detail):
    print(f"readback: {verdict} {detail}")
    sys.exit(verdict != "PASS")


gds, reference = sys.argv[1:3]
die = None
with open(reference) as stream:
    for line in stream:
        fields = line.split()
        if fields[:1] == ["die"]:
            die = [float(value) for value in fields[1:5]]
if die is None:
    finish("FAIL", f"{reference} gives no die")

# KLayout reads other formats as well, so the stream must open with the
# GDSII HEADER record
try:
    with open(gds, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            finish("FAIL", f"{gds} does not begin with a GDSII header")
    layout = db.Layout()
    layout.read(gds)
except (OSError, RuntimeError) as error:
    finish("FAIL", f"{gds} unreadable: {error}")

names = sorted(cell.name for cell in layout.top_cells())
if names != [DESIGN]:
    finish("FAIL", f"top cells {names}, expected [{DESIGN!r}]")
top = layout.top_cells()[0]
box = top.dbbox()
if box.empty():
    finish("FAIL", f"top cell {DESIGN} is empty")
extent = [box.left, box.bottom, box.right, box.top]
if any(abs(value - expected) > 0.001 for value, expected in zip(extent, die)):
    finish("FAIL", f"bounding box {box} um differs from the die {die}")
finish("PASS", f"top cell {DESIGN}, bounding box {box} um as the die, {layout.layers()} layers, {layout.cells()} cells")
