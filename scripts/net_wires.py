"""Routed wire length by layer, vias by layer pair and global-route guide
length by layer of some nets, for the trace of the slack lost between
global route and the routed extraction (runs/routing-gap.rst).

Usage: DB=build/pd/route.odb NETS="net1 net2" openroad -exit -no_init -python scripts/net_wires.py

With SEGMENTS=LAYER, every wire on that layer and every via to or from it
is listed too, from west to east, in um. With GRID_BOX="X0 Y0 X1 Y1" (um),
the supply wires and vias that touch that box are listed as well.

A net that the database lacks, or one without routed wire, stops the script
with an error.
"""
import collections
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
print(f"{'net':12} {'loads':>5}  routed um by layer; vias by lower layer; guides um by layer")
for name in os.environ["NETS"].split():
    # a bus bit's name is kept with escaped brackets
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        sys.exit(f"net_wires: no net {name}")
    wire = net.getWire()
    if wire is None:
        sys.exit(f"net_wires: {name} has no routed wire")
    length, vias, guides = collections.Counter(), collections.Counter(), collections.Counter()
    listed = []
    layer = os.environ.get("SEGMENTS", "")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            corners = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
            if box.isVia():
                via = box.getTechVia()
                kind = via.getName().split("_")[0] if via else "block via"
                vias[kind] += 1
                if layer and layer[1:] in kind[3:]:
                    listed.append(("via " + kind,) + corners)
            else:
                width = min(box.getDX(), box.getDY())
                metal = box.getTechLayer().getName()
                length[metal] += (max(box.getDX(), box.getDY()) - width) / units
                if metal == layer:
                    listed.append(("wire " + metal,) + corners)
    for guide in net.getGuides():
        box = guide.getBox()
        guides[guide.getLayer().getName()] += max(box.dx(), box.dy()) / units
    loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    print(f"{name[:12]:12} {loads:5d}  "
          + " ".join(f"{k} {v:.1f}" for k, v in sorted(length.items())) + "; "
          + " ".join(f"{k} {v}" for k, v in sorted(vias.items())) + "; "
          + " ".join(f"{k} {v:.1f}" for k, v in sorted(guides.items())))
    for kind, x0, y0, x1, y1 in sorted(listed, key=lambda item: item[1]):
        print(f"    {kind:10} x {x0:8.3f} to {x1:8.3f}, y {y0:7.3f} to {y1:7.3f}")

if os.environ.get("GRID_BOX"):
    x0, y0, x1, y1 = (float(v) * units for v in os.environ["GRID_BOX"].split())
    print("supply shapes in the box")
    for supply in ("VDD", "VSS"):
        for swire in block.findNet(supply).getSWires():
            for box in swire.getWires():
                if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    kind = "via " + via.getName()
                else:
                    kind = box.getTechLayer().getName()
                print(f"    {supply} {kind:34} x {box.xMin() / units:8.3f} to {box.xMax() / units:8.3f}, "
                      f"y {box.yMin() / units:7.3f} to {box.yMax() / units:7.3f}")
