"""Draws a routed GDS with the kit's layer colours (run with $PYTHON_EXE).

usage: gds_picture.py GDS LYP PNG [WIDTH] [LAYERS]

LAYERS is a comma-separated list of GDS layer numbers to show (default: the
ASAP7 signal layers M1 to M7, 19, 20, 30, 40, 50, 60 and 70, with the cell
boundary 100). The power mesh on M8 and M9 is left out by default, since it
would cover the signal wires.
"""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit(__doc__)
gds, lyp, png = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2400
shown = {int(n) for n in (sys.argv[5] if len(sys.argv) > 5 else "19,20,30,40,50,60,70,100").split(",")}

view = lay.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
top = view.cellview(index).layout().top_cell()
if top is None:
    sys.exit(f"{gds}: no single top cell")
view.max_hier()

found = set()
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    keep = props.source_layer in shown
    props.visible = keep
    if keep:
        found.add(props.source_layer)
    view.set_layer_properties(it, props)
    it.next()
missing = shown - found
if missing:
    sys.exit(f"layers {sorted(missing)} are not in {lyp}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {top.name}, {box.width():.2f} x {box.height():.2f} um, layers {sorted(found)}")
