"""GDS of the supply shapes that grid_shapes.tcl wrote, for the kit's KLayout deck."""
import sys
import klayout.db as db

layers = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
          "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85,
          "M9": 90, "V9": 95, "Pad": 96}
shapes, gds, top = sys.argv[1:4]
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(top)
count = 0
for line in open(shapes):
    name, *box = line.split()
    x0, y0, x1, y1 = (int(v) for v in box)
    cell.shapes(layout.layer(layers[name], 0)).insert(db.Box(x0, y0, x1, y1))
    count += 1
if count == 0:
    sys.exit("no shapes in " + shapes)
layout.write(gds)
print(count, "shapes")
