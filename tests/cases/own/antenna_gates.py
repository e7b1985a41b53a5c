# ============================================================================
# antenna_gates.py : a GDS of three gates for the GDS antenna check
# ============================================================================

# Writes a layout of three transistor gates, each of 0.1 um2, under the
# top cell antenna_gates, on the kit's layer numbers (Activ 1/0, GatPoly
# 5/0, Cont 6/0, Metal1 8/0, Via1 19/0, Metal2 10/0):
#   open      40 um2 of Metal1 on the gate and no diode: a ratio of 400 on
#             Metal1 against 200, which every form of the deck reports
#   diode     the same with an n-diffusion diode of 1 um2 on the Metal1:
#             no fault
#   high      the same, with the diode on a Metal1 island of its own that
#             only Metal2 joins to the gate's Metal1: the diode does not
#             guard the gate while Metal1 is etched, so the stricter deck
#             reports Metal1 and the kit's own deck does not
# Run with: klayout -zz -r antenna_gates.py -rd gds=OUT.gds

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gates")
layers = {name: layout.layer(number, 0) for name, number in
          {"activ": 1, "gatpoly": 5, "cont": 6, "metal1": 8, "via1": 19, "metal2": 10}.items()}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(kdb.DBox(x0, y0, x1, y1))


def gate(x):
    """A 0.2 x 0.5 um gate with its poly contact under Metal1 at y 1.5 to 3.5"""
    box("activ", x, 0.0, x + 2.0, 0.5)
    box("gatpoly", x + 0.9, -0.3, x + 1.1, 1.6)
    box("gatpoly", x + 0.7, 1.6, x + 1.3, 2.2)
    box("cont", x + 0.9, 1.8, x + 1.1, 2.0)
    box("metal1", x + 0.5, 1.5, x + 20.5, 3.5)


def diode(x, y):
    """An n-diffusion of 1 x 1 um with one contact under a Metal1 pad"""
    box("activ", x, y, x + 1.0, y + 1.0)
    box("cont", x + 0.4, y + 0.4, x + 0.6, y + 0.6)
    box("metal1", x + 0.2, y + 0.2, x + 0.8, y + 0.8)


gate(0.0)

gate(50.0)
diode(55.0, 3.2)

gate(100.0)
diode(105.0, 6.0)
box("via1", 105.4, 6.4, 105.6, 6.6)
box("via1", 105.4, 2.4, 105.6, 2.6)
box("metal2", 105.2, 2.2, 105.8, 6.8)

layout.write(gds)  # noqa: F821 (set by klayout's -rd)
