"""Heat map of global-route demand by gcell, from the guide files that the global-route stage writes.

usage: guide_map.py PNG LAYERS GUIDES [GUIDES ...]

Each panel is one layer of one guide file, top to bottom in the order given
(layers outer, files inner). Each gcell shows the nets that cross its east edge
(M2, M4, M6) or its north edge (M3, M5, M7), against the layer's tracks in a
gcell. With two files or more, each layer then gets one panel for every later
file, that file minus the first, in tracks: red where the later file uses more.
"""
import struct
import sys
import zlib

import numpy as np

png, layers, files = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]

# ASAP7 tracks, and the stage's gcell of 0.57 um (dbu of 1 nm)
pitch = {"M2": 39, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
gcell = 570
scale = 2


def demand(path, layer):
    """Nets across each gcell's east edge (M2, M4, M6) or north edge (M3, M5, M7)."""
    across = int(layer[1:]) % 2 == 0
    boxes = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 5 and fields[4] == layer:
                boxes.append([int(value) // gcell for value in fields[:4]])
    boxes = np.array(boxes)
    if not across:
        boxes = boxes[:, [1, 0, 3, 2]]
    # a guide from gcell c0 to c1 - 1 crosses the east edges of c0 to c1 - 2
    boxes = boxes[boxes[:, 2] - boxes[:, 0] >= 2]
    width, height = boxes[:, 2].max() + 1, boxes[:, 3].max() + 1
    steps = np.zeros((height + 1, width + 1))
    np.add.at(steps, (boxes[:, 1], boxes[:, 0]), 1)
    np.add.at(steps, (boxes[:, 1], boxes[:, 2] - 1), -1)
    np.add.at(steps, (boxes[:, 3], boxes[:, 0]), -1)
    np.add.at(steps, (boxes[:, 3], boxes[:, 2] - 1), 1)
    values = steps.cumsum(0).cumsum(1)[:height, :width]
    return values if across else values.T


# usage bins: under 20, 40, 60, 80, 90, 100 and 120% of the tracks, then over
usage_edges = [0.2, 0.4, 0.6, 0.8, 0.9, 1.0, 1.2]
usage_colours = [(255, 255, 255), (255, 247, 188), (254, 227, 145), (254, 196, 79), (254, 153, 41),
                 (236, 112, 20), (204, 76, 2), (140, 20, 120)]
# difference bins in tracks a gcell
change_edges = [-4, -2, -0.5, 0.5, 2, 4]
change_colours = [(33, 102, 172), (103, 169, 207), (209, 229, 240), (255, 255, 255), (253, 219, 199),
                  (239, 138, 98), (178, 24, 43)]


def paint(values, edges, colours):
    index = np.digitize(values, edges)
    image = np.array(colours, dtype=np.uint8)[index]
    return np.repeat(np.repeat(image[::-1], scale, 0), scale, 1)


panels = []
for layer in layers:
    tracks = gcell / pitch[layer]
    maps = [demand(path, layer) for path in files]
    height = max(m.shape[0] for m in maps)
    width = max(m.shape[1] for m in maps)
    maps = [np.pad(m, ((0, height - m.shape[0]), (0, width - m.shape[1]))) for m in maps]
    for path, values in zip(files, maps):
        panels.append(paint(values / tracks, usage_edges, usage_colours))
        print(f"{path} {layer}: {values.sum() * gcell / 1000:.0f} um, peak {values.max():.0f} nets "
              f"across an edge of {tracks:.1f} tracks, {(values > tracks).sum()} edges over")
    for values in maps[1:]:
        panels.append(paint(values - maps[0], change_edges, change_colours))

# panels one above the other, a grey rule between them
width = max(panel.shape[1] for panel in panels)
rule = np.full((4, width, 3), 128, dtype=np.uint8)
rows = []
for panel in panels:
    rows += [np.pad(panel, ((0, 0), (0, width - panel.shape[1]), (0, 0)), constant_values=255), rule]
image = np.concatenate(rows[:-1])


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + row.tobytes() for row in image)
with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
