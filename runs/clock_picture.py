# ============================================================================
# clock_picture.py : picture of the core_clk nets (klayout -zz)
# ============================================================================

# klayout -zz -r runs/clock_picture.py -rd edges=FILE -rd png=FILE
# Lines from runs/clock_edges.tcl: trunk and branches black, the
# free-running tree blue, the gated nets orange, macros grey.

import os
import pya

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock")
kinds = {
    "die": (0x000000, 0xffffff, 0.0),
    "macro": (0x808080, 0xe0e0e0, 0.0),
    "gated": (0xe08020, 0xe08020, 1.2),
    "free": (0x2050d0, 0x2050d0, 1.6),
    "trunk": (0x000000, 0x000000, 5.0),
}
layers = {}
for number, kind in enumerate(kinds):
    layers[kind] = layout.layer(pya.LayerInfo(number + 1, 0, kind))

with open(edges) as stream:
    for line in stream:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if kind in ("die", "macro"):
            top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))
        else:
            width = kinds[kind][2]
            points = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1)]
            top.shapes(layers[kind]).insert(pya.DPath(points, width))

layout.write(png + ".gds")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(png + ".gds", False)
view.max_hier_levels = 1
order = list(kinds)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    kind = order[properties.source_layer - 1]
    frame, fill, width = kinds[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0 if width else 1
    properties.visible = True
    view.set_layer_properties(layer, properties)
    layer.next()
view.update_content()
view.zoom_fit()
view.save_image(png, 1500, 1000)
os.remove(png + ".gds")
