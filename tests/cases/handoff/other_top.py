#!/usr/bin/env python3
# ============================================================================
# other_top.py : small GDS whose top cell is not ink_renderer
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ink_renderer_old")
top.shapes(layout.layer(126, 0)).insert(db.DBox(0, 0, 2952, 1968))
layout.write(sys.argv[1])
