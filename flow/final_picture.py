# ----------------------------------------------------------------------------
# final_picture.py : small PNG of the final layout
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/final_picture.py -rd gds=GDS -rd layers=LYP -rd out=PNG

import math
import re
from array import array

import pya

WIDTH         = 900
MACRO         = "RM_IHPSG13"
SKIPPED       = re.compile(r"^sg13g2_(fill|decap)")
ROUTING       = ["Metal2", "Metal3", "Metal4", "Metal5"]
SIGNAL_WIDE   = 0.3

#               colour    most opacity
MACRO_FILL    = (0xe4dfd3, 1.00)
MACRO_FRAME   = (0x5b4a2f, 1.00)
SPINES        = [(0x3f6fd0, 0.75), (0x2e9e4f, 0.75), (0xd98c1f, 0.75)]
CORRIDOR      = (0xb03a8c, 0.75)
ELSEWHERE     = (0x808080, 0.75)
WIRES         = {"Metal2": (0x1b2f6e, 0.30), "Metal3": (0x145c4a, 0.30),
                 "Metal4": (0x5e1f66, 0.30), "Metal5": (0x9c3510, 0.40)}

# ----------------------------------------------------------------------------
# Layout and layers
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Drawing layers found by name in the layer properties file
sources = dict(re.findall(r"<name>(\w+)\.drawing</name>\s*<source>(\d+/\d+)", open(layers).read()))
routing = {}
for name in ROUTING:
    number, datatype = sources[name].split("/")
    routing[name] = layout.find_layer(int(number), int(datatype))
    if routing[name] is None:
        raise RuntimeError(f"final_picture.py: no {name} shapes in {gds}")

die = top.dbbox()
scale = WIDTH / die.width()
height = int(math.ceil(die.height() * scale))

# ----------------------------------------------------------------------------
# Macros, cells and regions
# ----------------------------------------------------------------------------

macros = []
cells = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(MACRO):
        macros.append(instance.dbbox())
    elif name.startswith("sg13g2_") and not SKIPPED.match(name):
        cells.append(instance.dbbox())
if len(macros) < 2:
    raise RuntimeError(f"final_picture.py: {len(macros)} macros in {gds}")

# Rows standing back to back form one band, and the gaps between bands are the spines.
bands = []
for box in sorted(macros, key=lambda box: box.bottom):
    if bands and box.bottom <= bands[-1][1] + 20.0:
        bands[-1][1] = max(bands[-1][1], box.top)
    else:
        bands.append([box.bottom, box.top])
spines = [(lower[1], upper[0]) for lower, upper in zip(bands, bands[1:]) if upper[0] - lower[1] > 50.0]
spines.reverse()

# Corridors are the gaps between the macros of a band.
corridors = []
for bottom, top_edge in bands:
    spans = sorted((box.left, box.right) for box in macros if box.bottom >= bottom and box.top <= top_edge)
    for (_, right), (left, _) in zip(spans, spans[1:]):
        if left - right > 20.0:
            corridors.append((right, bottom, left, top_edge))


def region(box):
    x, y = box.center().x, box.center().y
    for index, (bottom, top_edge) in enumerate(spines):
        if bottom <= y <= top_edge:
            return SPINES[index % len(SPINES)]
    for left, bottom, right, top_edge in corridors:
        if left <= x <= right and bottom <= y <= top_edge:
            return CORRIDOR
    return ELSEWHERE


# ----------------------------------------------------------------------------
# Coverage per pixel
# ----------------------------------------------------------------------------

def grid():
    return array("d", bytes(8 * WIDTH * height))


def cover(plane, left, bottom, right, top_edge):
    """Add the part of each pixel that a box covers."""
    x0 = (left - die.left) * scale
    x1 = (right - die.left) * scale
    y0 = (die.top - top_edge) * scale
    y1 = (die.top - bottom) * scale
    for row in range(max(int(y0), 0), min(int(math.ceil(y1)), height)):
        part_y = min(y1, row + 1) - max(y0, row)
        base = row * WIDTH
        for column in range(max(int(x0), 0), min(int(math.ceil(x1)), WIDTH)):
            plane[base + column] += part_y * (min(x1, column + 1) - max(x0, column))


macro_plane = grid()
for box in macros:
    cover(macro_plane, box.left, box.bottom, box.right, box.top)

cell_planes = {}
for box in cells:
    style = region(box)
    if style not in cell_planes:
        cell_planes[style] = grid()
    cover(cell_planes[style], box.left, box.bottom, box.right, box.top)

# Supply straps are wider than any signal wire, so a width bound leaves them out.
wire_planes = {}
for name, index in routing.items():
    plane = grid()
    for shape in top.shapes(index).each():
        box = shape.dbbox()
        if min(box.width(), box.height()) <= SIGNAL_WIDE:
            cover(plane, box.left, box.bottom, box.right, box.top)
    wire_planes[name] = plane

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def channels(colour):
    return ((colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff)


def blend(pixel, colour, opacity):
    return [old + (new - old) * opacity for old, new in zip(pixel, channels(colour))]


frames = set()
for box in macros:
    x0 = int((box.left - die.left) * scale)
    x1 = min(int((box.right - die.left) * scale), WIDTH - 1)
    y0 = int((die.top - box.top) * scale)
    y1 = min(int((die.top - box.bottom) * scale), height - 1)
    frames.update((x, y) for x in range(x0, x1 + 1) for y in (y0, y1))
    frames.update((x, y) for y in range(y0, y1 + 1) for x in (x0, x1))

picture = pya.PixelBuffer(WIDTH, height)
for row in range(height):
    for column in range(WIDTH):
        place = row * WIDTH + column
        pixel = [255.0, 255.0, 255.0]
        pixel = blend(pixel, MACRO_FILL[0], min(macro_plane[place], 1.0) * MACRO_FILL[1])
        for (colour, opacity), plane in cell_planes.items():
            pixel = blend(pixel, colour, min(plane[place], 1.0) * opacity)
        for name in ROUTING:
            colour, opacity = WIRES[name]
            pixel = blend(pixel, colour, (1.0 - math.exp(-2.0 * wire_planes[name][place])) * opacity)
        if (column, row) in frames:
            pixel = blend(pixel, MACRO_FRAME[0], MACRO_FRAME[1])
        # Channels in steps of 16 halve the file, and the steps do not show at this scale.
        red, green, blue = (min(int(round(value / 16.0)) * 16, 255) for value in pixel)
        picture.set_pixel(column, row, 0xff000000 | (red << 16) | (green << 8) | blue)
picture.write_png(out)
