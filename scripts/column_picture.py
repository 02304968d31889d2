"""Close-up of one stack column in two routed DEFs side by side: M4 to M6, V5 and the M6 tracks (run with $PYTHON_EXE).

usage: column_picture.py BEFORE_DEF AFTER_DEF PNG WINDOW [WIDTH]

WINDOW is x0,y0,x1,y1 in um, the same part of both DEFs. The second is drawn
to the right of the first. Thin grey lines mark the M6 tracks.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 5:
    sys.exit(__doc__)
before, after, png = sys.argv[1:4]
window = db.DBox(*[float(n) for n in sys.argv[4].split(",")])
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1400
kit = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{kit}/asap7_tech_1x_201209.lef", f"{kit}/asap7sc7p5t_28_L_1x_220121a.lef"]
options.lefdef_config = config

# both layouts flattened into one, the second moved right by the window and a gap
shown = {"M4": 40, "M5": 50, "M6": 60, "V5": 55}
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("column")
gap = 0.4
for index, path in enumerate([before, after]):
    source = db.Layout()
    source.read(path, options)
    if source.top_cell() is None:
        sys.exit(f"{path}: no single top cell")
    shift = db.DCplxTrans(1, 0, False, index * (window.width() + gap) - window.left, -window.bottom)
    for name, number in shown.items():
        found = [i for i in source.layer_indexes() if source.get_info(i).name == name]
        if not found:
            sys.exit(f"{path}: no layer {name}")
        region = db.Region(source.top_cell().begin_shapes_rec(found[0])) & db.Region(window.to_itype(source.dbu))
        target = picture.layer(number, 0)
        if index == 1 and name == "M6" and region.is_empty():
            sys.exit(f"{path}: nothing on M6 in the window")
        for polygon in region.each():
            top.shapes(target).insert(polygon.to_dtype(source.dbu).transformed(shift))

    # M6 tracks, as in make_tracks: 0.016 + 0.064 k
    tracks = picture.layer(1, 0)
    left = index * (window.width() + gap)
    y = 0.016 + 0.064 * int((window.bottom - 0.016) / 0.064 + 1)
    while y < window.top:
        top.shapes(tracks).insert(db.DBox(left, y - window.bottom - 0.002, left + window.width(), y - window.bottom + 0.002))
        y += 0.064

view = lay.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
# M4 green, M5 orange outline, M6 purple, V5 black, tracks grey
styles = [(1, 0xa0a0a0, 0), (40, 0x2ca02c, 0), (50, 0xff7f0e, 1), (60, 0x9467bd, 0), (55, 0x000000, 0)]
for number, colour, dither in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = db.DBox(0, 0, 2 * window.width() + gap, window.height())
view.zoom_box(box)
view.save_image(png, width, max(200, int(width * box.height() / box.width())))
print(f"{png}: {window.width():.2f} x {window.height():.2f} um twice")
