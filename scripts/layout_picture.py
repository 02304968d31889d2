"""Draws placed instances coloured by unit, from scripts/placement_dump.tcl (run with $PYTHON_EXE).

usage: layout_picture.py DUMP PNG [WIDTH]
"""
import sys

import klayout.db as db
import klayout.lay as lay

dump, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# unit colours
colours = {
    "macro": 0x606060, "u_ingress": 0x1f77b4, "u_lookup": 0xd62728, "u_store": 0x2ca02c,
    "u_sched": 0xff7f0e, "u_axi": 0x9467bd, "u_regs": 0x8c564b, "u_mbist": 0xe377c2,
    "u_tap": 0x17becf, "other": 0xd8d8d8,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(colours)}
outline = layout.layer(100, 0)

with open(dump) as lines:
    _, x0, y0, x1, y1, units_per_micron = lines.readline().split()
    scale = 1000.0 / float(units_per_micron)
    top.shapes(outline).insert(db.Box(int(int(x0) * scale), int(int(y0) * scale), int(int(x1) * scale), int(int(y1) * scale)))
    for line in lines:
        unit, *box = line.split()
        left, bottom, right, upper = (int(int(value) * scale) for value in box)
        top.shapes(layers.get(unit, layers["other"])).insert(db.Box(left, bottom, right, upper))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for unit, layer in list(layers.items()) + [("outline", outline)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colours.get(unit, 0x000000)
    properties.frame_color = colours.get(unit, 0x000000)
    properties.dither_pattern = 0 if unit != "outline" else 1
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
margin = box.width() * 0.01
view.zoom_box(db.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin))
height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
