# ----------------------------------------------------------------------------
# route_congestion.py : global routing congestion map and corridor load
# ----------------------------------------------------------------------------

# Run as: openroad -python -exit flow/route_congestion.py ODB PNG REPORT

import struct
import sys
import zlib

import odb

SCALE = 3

odb_file, png_file, report_file = sys.argv[-3:]
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
tech = database.getTech()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("route_congestion.py: the database holds no global routing grid")

xs = list(grid.getGridX())
ys = list(grid.getGridY())
die = block.getDieArea()
xs_end = xs[1:] + [die.xMax()]
ys_end = ys[1:] + [die.yMax()]
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Capacity and usage by direction
# ----------------------------------------------------------------------------

layers = {"VERTICAL": [], "HORIZONTAL": []}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and layer.getName() not in ("Metal1", "TopMetal2"):
        layers[layer.getDirection()].append(layer)

def load(direction):
    capacity = [[0.0] * len(ys) for _ in xs]
    usage = [[0.0] * len(ys) for _ in xs]
    for layer in layers[direction]:
        for i in range(len(xs)):
            for j in range(len(ys)):
                used = grid.getUsage(layer, i, j)
                if used >= CEILING:
                    continue
                capacity[i][j] += grid.getCapacity(layer, i, j)
                usage[i][j] += used
    return capacity, usage

# The grid keeps usage in a byte. On attempt e of the fourth pass, 30 Metal4 cells of the database written
# after antenna repair read 255 against a capacity of 15, which no route can use in a 7.2 um cell; read as a
# count that went below zero when the repair ripped wires up. Such a cell is unreadable: it is counted apart,
# left out of the map and the corridor load, and no overflow figure is given while any is left.
CEILING = 255
unreadable = {}
overflow = {}
for layer in layers["VERTICAL"] + layers["HORIZONTAL"]:
    total = 0
    bad = 0
    for i in range(len(xs)):
        for j in range(len(ys)):
            used = grid.getUsage(layer, i, j)
            if used >= CEILING:
                bad += 1
                continue
            total += max(0, used - grid.getCapacity(layer, i, j))
    overflow[layer.getName()] = total
    unreadable[layer.getName()] = bad

vertical = load("VERTICAL")
horizontal = load("HORIZONTAL")

# ----------------------------------------------------------------------------
# Corridors
# ----------------------------------------------------------------------------

# A corridor cell is free of macros and has a macro both west and east of it in its own row of cells.
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

def covered(i, j):
    for box in macros:
        if xs[i] >= box.xMin() and xs_end[i] <= box.xMax() and ys[j] >= box.yMin() and ys_end[j] <= box.yMax():
            return True
    return False

blocked = [[covered(i, j) for j in range(len(ys))] for i in range(len(xs))]
corridor = [[False] * len(ys) for _ in xs]
for j in range(len(ys)):
    row = [blocked[i][j] for i in range(len(xs))]
    if True not in row:
        continue
    first = row.index(True)
    last = len(row) - 1 - row[::-1].index(True)
    for i in range(first, last + 1):
        corridor[i][j] = not row[i]

# Corridors are the connected regions of corridor cells; each is judged at its worst row of cells.
regions = []
seen = set()
for i0 in range(len(xs)):
    for j0 in range(len(ys)):
        if not corridor[i0][j0] or (i0, j0) in seen:
            continue
        stack = [(i0, j0)]
        seen.add((i0, j0))
        cells = []
        while stack:
            i, j = stack.pop()
            cells.append((i, j))
            for ni, nj in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if 0 <= ni < len(xs) and 0 <= nj < len(ys) and corridor[ni][nj] and (ni, nj) not in seen:
                    seen.add((ni, nj))
                    stack.append((ni, nj))
        regions.append(cells)

capacity, usage = vertical
lines = []
for cells in sorted(regions, key=lambda cells: min(cells)):
    if len(cells) < 20:
        continue
    rows = {}
    for i, j in cells:
        rows.setdefault(j, []).append(i)
    crossings = [(sum(usage[i][j] for i in row), sum(capacity[i][j] for i in row), j, row) for j, row in rows.items()]
    demand, supply, row, columns = max(crossings, key=lambda item: item[0] / max(item[1], 1))
    x0 = xs[min(i for i, _ in cells)] / dbu
    x1 = xs_end[max(i for i, _ in cells)] / dbu
    y0 = ys[min(j for _, j in cells)] / dbu
    y1 = ys_end[max(j for _, j in cells)] / dbu
    lines.append(f"corridor x {x0:7.1f} to {x1:7.1f} um, y {y0:7.1f} to {y1:7.1f} um: worst row y {ys[row] / dbu:7.1f} um, "
                 f"vertical usage {demand:5.0f} of {supply:5.0f} tracks ({100 * demand / max(supply, 1):5.1f}%)")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Vertical usage on the left, horizontal on the right: green below 70% of capacity, yellow to 90%, orange to
# 100%, red above. Over the macros, where only the layers above Metal4 remain, the usage is drawn in grey,
# darker when fuller.
def colour(used, available, is_macro):
    ratio = used / available if available > 0 else (2.0 if used > 0 else 0.0)
    if is_macro:
        level = int(200 - 120 * min(ratio, 1.0))
        return (level, level, level)
    if ratio > 1.0:
        return (200, 0, 0)
    if ratio > 0.9:
        return (255, 140, 0)
    if ratio > 0.7:
        return (240, 220, 0)
    shade = int(255 - 120 * ratio / 0.7)
    return (shade // 3, shade, shade // 3)

width = len(xs) * SCALE
height = len(ys) * SCALE
gap = 4 * SCALE
image = [[(255, 255, 255)] * (2 * width + gap) for _ in range(height)]
for panel, (capacity_map, usage_map) in enumerate((vertical, horizontal)):
    offset = panel * (width + gap)
    for i in range(len(xs)):
        for j in range(len(ys)):
            pixel = colour(usage_map[i][j], capacity_map[i][j], blocked[i][j])
            for dx in range(SCALE):
                for dy in range(SCALE):
                    image[height - 1 - (j * SCALE + dy)][offset + i * SCALE + dx] = pixel

def write_png(path, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    header = struct.pack(">IIBBBBB", len(rows[0]), len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                     chunk(b"IEND", b""))

write_png(png_file, image)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(report_file, "w") as handle:
    handle.write(f"grid {len(xs)} x {len(ys)} cells of {(xs[1] - xs[0]) / dbu:.1f} um\n")
    for name, total in overflow.items():
        handle.write(f"overflow {name:10s} {total:8.0f}   unreadable cells {unreadable[name]}\n")
    handle.write(f"lsa figure grt_unreadable_cells {sum(unreadable.values())}\n")
    if sum(unreadable.values()) > 0:
        handle.write("lsa figure grt_overflow unreadable\n")
    else:
        handle.write(f"lsa figure grt_overflow {sum(overflow.values()):.0f}\n")
    for line in lines:
        handle.write(line + "\n")
print(open(report_file).read())
