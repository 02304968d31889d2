# Nets whose routed wire differs between two databases (length, extent or
# data), for the record of an ECO's route. Usage:
#   openroad -python -exit eco/wire_diff.py START.odb ECO.odb
import sys
import odb

start_db = odb.dbDatabase.create()
odb.read_db(start_db, sys.argv[1])
eco_db = odb.dbDatabase.create()
odb.read_db(eco_db, sys.argv[2])
start = start_db.getChip().getBlock()
eco = eco_db.getChip().getBlock()


def signature(net):
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return tuple(sorted(shapes))


changed = []
for net in eco.getNets():
    if net.isSpecial():
        continue
    before = start.findNet(net.getName())
    if before is None:
        continue
    if signature(before) != signature(net):
        changed.append(net.getName())
new = [net.getName() for net in eco.getNets() if not net.isSpecial() and start.findNet(net.getName()) is None]
print(f"wire_diff: {len(changed)} existing nets with other wires, {len(new)} new nets")
print("changed:", " ".join(changed[:200]))
