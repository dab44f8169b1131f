# ----------------------------------------------------------------------------
# picture.py : PNG of the placed outline, macros, cells and pins
# ----------------------------------------------------------------------------

import pya

#   kind      frame     fill      dither
STYLE = {
    "die":    (0x000000, 0xffffff, 1),
    "core":   (0x808080, 0xf4f4f4, 0),
    "macro":  (0x5b3a00, 0xd9b26f, 0),
    "halo":   (0xb08040, 0xf2e3c6, 0),
    "cell":   (0x1f3b73, 0x4f7fd9, 0),
    "pin":    (0x007000, 0x00a000, 0),
    "supply": (0xb00000, 0xe00000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lsa")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, start=1)}

with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# The view renders a layout read from a file, so the boxes go through a GDS file beside the picture.
layout.write(out + ".gds")
view = pya.LayoutView()
view.load_layout(out + ".gds", True)
view.add_missing_layers()
kinds = {number: kind for number, kind in enumerate(STYLE, start=1)}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    frame, fill, dither = STYLE[kinds[props.source_layer]]
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.set_layer_properties(node, props)
    node.next()
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1200, 1000)
