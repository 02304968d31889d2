"""Fanout of the signal nets in a database, by the kind of cell that drives
them, with the buffers and their area, for runs/fanout-bound.rst.

Usage: DB=build/pd/place.odb [BOUND=32] openroad -exit -no_init -python scripts/fanout_report.py

A net's fanout is its load pins and output ports. Clock nets (a clock pin
among the loads, or the CLOCK type) are counted apart. Buffer trees are
traced back to their root, the first driver that is not a buffer or an
inverter. If the database holds global-route guides, the guide length by
layer is given for each band of fanout.
"""
import collections
import os
import re
import statistics
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
if block is None:
    sys.exit("fanout_report: no block in " + os.environ["DB"])
units = block.getDbUnitsPerMicron()
bound = int(os.environ.get("BOUND", "32"))
bands = [(1, 8), (9, 16), (17, 32), (33, 64), (65, 10**6)]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_buffer(master):
    return re.match(r"(BUF|INV|HB\d)", master.getName()) is not None


# Buffers that the resizer makes are named after the step, with a number
def kind_of(driver):
    if driver is None:
        return "none"
    if isinstance(driver, odb.dbBTerm):
        return "port"
    inst = driver.getInst()
    master = inst.getMaster()
    name = inst.getName()
    made = re.match(r"([a-z]+(?:_[a-z]+)*?)_?\d+$", name)
    if made:
        return made.group(1)
    if master.isBlock():
        return "register file"
    cell = master.getName()
    if re.match(r"(SDF|DFF|DLL|ICG)", cell):
        return "register"
    if cell.startswith("TIE"):
        return "tie"
    if is_buffer(master):
        return "netlist buffer"
    return "logic"


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK":
            return True
    return False


# root of a net: up through buffers and inverters to the first other driver
def root_of(net):
    for _ in range(512):
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return net, driver
        inst = driver.getInst()
        if not is_buffer(inst.getMaster()):
            return net, driver
        feed = None
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                feed = iterm.getNet()
        if feed is None:
            return net, driver
        net = feed
    return net, None


def driver_name(driver):
    if driver is None:
        return "-"
    if isinstance(driver, odb.dbBTerm):
        return driver.getName()
    return driver.getInst().getName() + "/" + driver.getMTerm().getName()


def load_box(net):
    xs, ys = [], []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            box = iterm.getInst().getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
    if not xs:
        return 0.0
    return (max(xs) - min(xs) + max(ys) - min(ys)) / units


fanouts = {}
clock_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    if is_clock(net):
        clock_nets += 1
        continue
    loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
    loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    if loads:
        fanouts[net] = loads

print(f"database {os.environ['DB']}")
print(f"signal nets {len(fanouts)}, clock nets apart {clock_nets}, bound {bound}")
values = sorted(fanouts.values())
print(f"fanout max {values[-1]}, mean {statistics.mean(values):.2f}, over {bound}: "
      f"{sum(1 for v in values if v > bound)}")

print("\nfanout band   nets")
for low, high in bands:
    print(f"{low:>4} to {min(high, 9999):<5} {sum(1 for v in values if low <= v <= high):7d}")

# a tree built by location gives each buffer a small box of loads
print("\nfanout band   buffer nets  median load box um")
for low, high in bands:
    boxes = [load_box(net) for net, loads in fanouts.items()
             if low <= loads <= high and kind_of(driver_of(net)) not in ("logic", "register", "register file", "port", "tie")]
    if boxes:
        print(f"{low:>4} to {min(high, 9999):<5} {len(boxes):11d} {statistics.median(boxes):19.1f}")

by_kind = collections.defaultdict(list)
for net, loads in fanouts.items():
    by_kind[kind_of(driver_of(net))].append(loads)
print(f"\n{'driver':16} {'nets':>7} {'max':>5} {'over ' + str(bound):>8} {'17-' + str(bound):>7}")
for kind, loads in sorted(by_kind.items(), key=lambda item: -max(item[1])):
    print(f"{kind:16} {len(loads):7d} {max(loads):5d} {sum(1 for v in loads if v > bound):8d} "
          f"{sum(1 for v in loads if 16 < v <= bound):7d}")

print(f"\nnets over {bound} loads, the 25 largest, with the root of their buffer tree")
print(f"{'net':24} {'loads':>5} {'box um':>7}  {'driver':40} root")
for net, loads in sorted(fanouts.items(), key=lambda item: -item[1])[:25]:
    if loads <= bound:
        break
    root_net, root = root_of(net)
    print(f"{net.getName()[:24]:24} {loads:5d} {load_box(net):7.1f}  {driver_name(driver_of(net))[:40]:40} "
          f"{driver_name(root)}")

# buffers and inverters outside the clock tree
count = collections.Counter()
area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if not is_buffer(master):
        continue
    output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if output and output[0].getNet() is not None and is_clock(output[0].getNet()):
        continue
    cell = "inverter" if master.getName().startswith("INV") else "buffer"
    size = master.getWidth() * master.getHeight() / units / units
    count[cell] += 1
    area[cell] += size
    made = re.match(r"([a-z]+(?:_[a-z]+)*?)_?\d+$", inst.getName())
    key = (made.group(1) if made else "netlist") + " " + cell
    count[key] += 1
    area[key] += size
print(f"\n{'data buffers':24} {'cells':>6} {'um2':>8}")
for key in sorted(count, key=lambda k: (k not in ("buffer", "inverter"), k)):
    print(f"{key:24} {count[key]:6d} {area[key]:8.1f}")

# buffer levels below each root, and the trees of the test and reset ports
trees = collections.defaultdict(lambda: [0, 0, 0, 0])
for net, loads in fanouts.items():
    root_net, root = root_of(net)
    depth = 0
    walk = net
    while walk.getId() != root_net.getId() and depth < 512:
        inst = driver_of(walk).getInst()
        walk = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()][0].getNet()
        depth += 1
    tree = trees[driver_name(root)]
    tree[0] = max(tree[0], depth)
    tree[1] += 1
    tree[2] = max(tree[2], loads)
    tree[3] += loads
buffered = {name: tree for name, tree in trees.items() if tree[1] > 1}
print(f"\nbuffer trees {len(buffered)}, deepest {max(tree[0] for tree in buffered.values())} levels")
print("levels  trees")
for levels, number in sorted(collections.Counter(tree[0] for tree in buffered.values()).items()):
    print(f"{levels:6d} {number:6d}")
print(f"\n{'tree of':36} {'nets':>5} {'levels':>6} {'max':>5} {'pins':>6}")
for name, tree in sorted(trees.items()):
    if name not in ("scan_en", "test_mode", "rst_n", "ahb_hresetn", "trst_n") and not name.startswith("u_rst_sync"):
        continue
    print(f"{name[:36]:36} {tree[1]:5d} {tree[0]:6d} {tree[2]:5d} {tree[3]:6d}")

guides = collections.defaultdict(collections.Counter)
for net, loads in fanouts.items():
    band = next(b for b in bands if b[0] <= loads <= b[1])
    for guide in net.getGuides():
        box = guide.getBox()
        guides[band][guide.getLayer().getName()] += max(box.dx(), box.dy()) / units
if guides:
    print("\nglobal-route guide um by layer and fanout band, M2 and M3 as a share of M2 to M7")
    layers = sorted({layer for counter in guides.values() for layer in counter})
    print(f"{'band':12} " + " ".join(f"{layer:>9}" for layer in layers) + "   M2+M3")
    for band in bands:
        total = sum(guides[band].values()) - guides[band]["M1"]
        if not total:
            continue
        share = (guides[band]["M2"] + guides[band]["M3"]) / total
        print(f"{band[0]:>4} to {min(band[1], 9999):<5} " + " ".join(f"{guides[band][layer]:9.0f}" for layer in layers)
              + f"   {100 * share:4.1f}%")
