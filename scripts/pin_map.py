"""Draws the outline, the register files and the pins by interface, from scripts/pin_dump.tcl (run with $PYTHON_EXE).

usage: pin_map.py DUMP PNG [WIDTH]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit(__doc__)
dump, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

# interfaces in legend order: name, colour, pattern on the port name
interfaces = [
    ("PCIe data and byte enables", 0x1f77b4, r"pcie_wr_(data|be)\["),
    ("PCIe address and control", 0x17becf, r"pcie_"),
    ("clk and rst_n", 0xd62728, r"(clk|rst_n)$"),
    ("AXI data and strobes", 0x2ca02c, r"axi_(wdata|wstrb)\["),
    ("AXI address and control", 0xbcbd22, r"axi_"),
    ("AHB-Lite", 0xff7f0e, r"(hclk|ahb_)"),
    ("TAP", 0x9467bd, r"(tck|trst_n|tap_)"),
    ("scan and test", 0xe377c2, r"(scan_|test_mode)"),
]

# register files by their place in the units
macro_labels = [(r"u_data(\d)", "D{}"), (r"u_way(\d)", "W{}"), (r"u_mask", "mask"), (r"u_addr", "addr")]


def interface_of(port):
    for index, (_, _, pattern) in enumerate(interfaces):
        if re.match(pattern, port):
            return index
    raise SystemExit(f"pin_map: port {port} belongs to no interface")


def label_of(macro):
    for pattern, label in macro_labels:
        found = re.search(pattern, macro)
        if found:
            return label.format(*found.groups())
    raise SystemExit(f"pin_map: macro {macro} has no label")


def lettering(text, at, centred=False):
    """Text as polygons 3 um high, so that the picture needs no font."""
    shapes = db.TextGenerator.default_generator().text(text, 0.001, 3.0)
    box = shapes.bbox()
    left = at.x - box.width() // 2 if centred else at.x
    return shapes.moved(left - box.left, at.y - box.center().y)


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pin_map")
outline = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
pin_layers = [layout.layer(10 + index, 0) for index in range(len(interfaces))]

die = None
pins = 0
macros = 0
with open(dump) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[0] == "die" and len(fields) == 6:
            scale = 1000.0 / float(fields[5])
            die = db.Box(*(int(int(value) * scale) for value in fields[1:5]))
            top.shapes(outline).insert(db.Region(die.enlarged(200, 200)) - db.Region(die))
        elif fields[0] == "macro" and len(fields) == 6 and die is not None:
            box = db.Box(*(int(int(value) * scale) for value in fields[2:6]))
            top.shapes(macro_layer).insert(box)
            top.shapes(text_layer).insert(lettering(label_of(fields[1]), box.center(), centred=True))
            macros += 1
        elif fields[0] == "pin" and len(fields) == 7 and die is not None:
            left, bottom, right, upper = (int(int(value) * scale) for value in fields[3:7])
            # a pin is a few tens of nm across, so it is drawn as a tick 3 um deep and at least 150 nm wide
            depth, least = 3000, 150
            if upper >= die.top:
                box = db.Box(left, die.top - depth, max(right, left + least), die.top)
            elif bottom <= die.bottom:
                box = db.Box(left, die.bottom, max(right, left + least), die.bottom + depth)
            elif left <= die.left:
                box = db.Box(die.left, bottom, die.left + depth, max(upper, bottom + least))
            else:
                box = db.Box(die.right - depth, bottom, die.right, max(upper, bottom + least))
            top.shapes(pin_layers[interface_of(fields[1])]).insert(box)
            pins += 1
        else:
            raise SystemExit(f"pin_map: {dump} line {number} not understood: {line.strip()}")
if die is None or not pins or not macros:
    raise SystemExit(f"pin_map: {dump} has no die, pins or macros")

# legend under the die
row_height = 6000
for index, (name, _, _) in enumerate(interfaces):
    column, row = index % 4, index // 4
    x = die.left + column * die.width() // 4
    y = die.bottom - 8000 - row * row_height
    top.shapes(pin_layers[index]).insert(db.Box(x, y - 1500, x + 3000, y + 1500))
    top.shapes(text_layer).insert(lettering(name, db.Point(x + 5000, y)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
styles = [(outline, 0x000000, 0), (macro_layer, 0xa0a0a0, 0), (text_layer, 0x000000, 0)]
styles += [(layer, colour, 0) for layer, (_, colour, _) in zip(pin_layers, interfaces)]
for layer, colour, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
margin = box.width() * 0.01
view.zoom_box(db.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin))
height = int(width * (box.height() + 2 * margin) / (box.width() + 2 * margin))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height}), {macros} macros, {pins} pin shapes")
