"""Draws a routed GDS, one solid colour a metal layer (run with $PYTHON_EXE).

usage: gds_picture.py GDS PNG [WIDTH] [LAYERS] [WINDOW]

LAYERS is a comma-separated list of GDS layer numbers to show, drawn in that
order (default 20,30,40,50,60,70: the ASAP7 signal layers M2 to M7). The
power mesh on M8 and M9 (80, 90) is left out by default, since it would
cover the signal wires. WINDOW (x0,y0,x1,y1 in um) draws only that part.
The register files have no layout in the kit, so their places stay empty.
"""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit(__doc__)
gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400
shown = [int(n) for n in (sys.argv[4] if len(sys.argv) > 4 and sys.argv[4] else "20,30,40,50,60,70").split(",")]
window = [float(n) for n in sys.argv[5].split(",")] if len(sys.argv) > 5 else None

# M1 grey, M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal, M8 and M9 brown
colours = {19: 0x909090, 20: 0x1f77b4, 30: 0xd62728, 40: 0x2ca02c, 50: 0xff7f0e,
           60: 0x9467bd, 70: 0x17becf, 80: 0x8c564b, 90: 0x8c564b}

view = lay.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None:
    sys.exit(f"{gds}: no single top cell")
view.max_hier()
view.clear_layers()

found = []
for number in shown:
    if layout.find_layer(number, 0) is None:
        sys.exit(f"{gds}: no layer {number}/0")
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colours.get(number, 0x808080)
    props.frame_color = colours.get(number, 0x808080)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    found.append(number)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if window:
    box = db.DBox(*window)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = top.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {top.name}, {box.width():.2f} x {box.height():.2f} um, layers {sorted(found)}")
