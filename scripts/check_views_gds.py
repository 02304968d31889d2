# GDS view: top cell, layers and outline against the die
import re
import sys
import klayout.db as db

gds, technology, top_name, *die = sys.argv[1:]
die = [float(value) for value in die]
layout = db.Layout()
layout.read(gds)
failed = False


def report(name, ok, text):
    global failed
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


tops = [cell.name for cell in layout.top_cells()]
report("gds_top", tops == [top_name], f"top cells {', '.join(tops)}")
top = layout.cell(top_name) if top_name in tops else layout.top_cells()[0]

# layer names from the kit's KLayout technology, where it has one
with open(technology) as file:
    names = {(int(layer), int(datatype)): name
             for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", file.read())}

present = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.bbox_per_layer(index).empty():
        number = (info.layer, info.datatype)
        present[names.get(number, f"{info.layer}/{info.datatype}")] = index
print("LAYERS " + " ".join(sorted(present)))

missing = [f"M{level}" for level in range(1, 10) if f"M{level}" not in present]
report("gds_layers", not missing, f"{len(present)} layers, M1 to M9 among them" if not missing
       else f"{len(present)} layers, missing {', '.join(missing)}")


def outline(box):
    return [box.left, box.bottom, box.right, box.top]


def text(values):
    return " ".join(f"{value:g}" for value in values)


# the top cell's extent and the die-area shape that the stream step draws
drawn = {"cell": outline(top.dbbox())}
if "DIEAREA" in present:
    drawn["DIEAREA"] = outline(top.dbbox_per_layer(present["DIEAREA"]))
wrong = [f"{name} {text(box)}" for name, box in drawn.items() if any(abs(a - b) > 0.0005 for a, b in zip(box, die))]
report("gds_outline", "DIEAREA" in drawn and not wrong,
       f"cell and DIEAREA at the die, {text(die)} um" if "DIEAREA" in drawn and not wrong
       else f"against die {text(die)} um: {', '.join(wrong) or 'no DIEAREA shape'}")

# filler, decap and tap instances of the top cell
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    for kind in ("FILLER", "DECAP", "TAPCELL"):
        if name.startswith(kind):
            counts[kind] = counts.get(kind, 0) + 1
print("CELLS " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
sys.exit(1 if failed else 0)
