"""Wire of each routed net of a DEF inside an x span: um on M6, um on other layers, and V4, V5 and V6 cuts.

usage: m6_runs.py DEF [X0 X1]   (um, default 8 50)
"""
import re
import sys

if len(sys.argv) < 2:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
x0, x1 = (float(v) * 1000 for v in sys.argv[2:4]) if len(sys.argv) > 3 else (8000, 50000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
if units != 1000:
    sys.exit(f"{sys.argv[1]}: {units} units a micron, expected 1000")
if "\nNETS" not in text:
    sys.exit(f"{sys.argv[1]}: no NETS section")
nets = text[text.index("\nNETS"):text.index("END NETS")]


def inside(x):
    return x0 <= x <= x1


rows = []
for block in nets.split("\n    - ")[1:]:
    name = block.split()[0]
    m6 = other = 0.0
    cuts = {"V4": 0, "V5": 0, "V6": 0}
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (M\d)\s+(.*?)(?=\n\s+NEW|\s*;)", block, re.S):
        if "RECT" in rest:
            continue
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
            points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
        via = re.search(r"\)\s*(\w+)$", rest.strip())
        if len(points) == 2:
            (ax, ay), (bx, by) = points
            if ax == bx:
                other += abs(by - ay) / 1000 if inside(ax) else 0
            else:
                run = max(0, min(max(ax, bx), x1) - max(min(ax, bx), x0)) / 1000
                if layer == "M6":
                    m6 += run
                else:
                    other += run
        elif via and points and inside(points[0][0]):
            # a via is written at its lower layer
            cut = f"V{layer[1:]}"
            if cut in cuts:
                cuts[cut] += 1
    rows.append((name, m6, other, cuts["V4"], cuts["V5"], cuts["V6"]))

if not rows:
    sys.exit(f"{sys.argv[1]}: no routed nets")
print(f"{'net':8} {'M6 um':>7} {'other um':>8} {'V4':>4} {'V5':>4} {'V6':>4}")
for row in sorted(rows, key=lambda r: int(re.sub(r"\D", "", r[0]) or 0)):
    print(f"{row[0]:8} {row[1]:7.2f} {row[2]:8.2f} {row[3]:4d} {row[4]:4d} {row[5]:4d}")
left = sum(1 for r in rows if r[2] > 0)
print(f"{len(rows)} nets, {left} leave M6; {sum(r[1] for r in rows):.1f} um on M6, {sum(r[2] for r in rows):.1f} um on "
      f"other layers, {sum(r[3] for r in rows)} V4, {sum(r[4] for r in rows)} V5, {sum(r[5] for r in rows)} V6")
