"""Draws a clock tree from scripts/clock_tree_dump.tcl (run with $PYTHON_EXE).

usage: clock_tree_picture.py DUMP PNG [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

dump, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# colour and wire width (um) of each kind
styles = {
    "macro": (0x909090, 0), "sink": (0xd0d0d0, 0), "tree": (0x2ca02c, 0.25), "gate": (0x9467bd, 0.35),
    "tap": (0x1f77b4, 0.45), "trunk": (0xd62728, 0.9), "delay": (0xff7f0e, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
outline = layout.layer(100, 0)

with open(dump) as lines:
    _, x0, y0, x1, y1, units_per_micron = lines.readline().split()
    scale = 1000.0 / float(units_per_micron)
    die = db.Box(int(int(x0) * scale), int(int(y0) * scale), int(int(x1) * scale), int(int(y1) * scale))
    top.shapes(outline).insert(db.Region(die.enlarged(300, 300)) - db.Region(die))
    for line in lines:
        kind, *values = line.split()
        numbers = [int(int(value) * scale) for value in values if value.lstrip("-").isdigit()]
        if kind == "macro":
            top.shapes(layers["macro"]).insert(db.Box(*numbers))
        elif kind == "sink":
            x, y = numbers
            top.shapes(layers["sink"]).insert(db.Box(x - 150, y - 150, x + 150, y + 150))
        elif kind == "cell":
            x, y = numbers
            size = 900 if values[0] in ("trunk", "tap", "gate") else 350
            top.shapes(layers[values[0]]).insert(db.Box(x - size, y - size, x + size, y + size))
        elif kind == "wire":
            # drawn as routed: east-west first, then north-south
            sx, sy, ex, ey = numbers
            half = int(styles[values[0]][1] * 500)
            if sx != ex:
                top.shapes(layers[values[0]]).insert(db.Box(min(sx, ex) - half, sy - half, max(sx, ex) + half, sy + half))
            if sy != ey:
                top.shapes(layers[values[0]]).insert(db.Box(ex - half, min(sy, ey) - half, ex + half, max(sy, ey) + half))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, layer in list(layers.items()) + [("outline", outline)]:
    colour = styles[kind][0] if kind in styles else 0x000000
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
margin = box.width() * 0.01
view.zoom_box(db.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin))
height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
