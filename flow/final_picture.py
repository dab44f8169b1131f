# ----------------------------------------------------------------------------
# final_picture.py : small PNG of the final layout
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/final_picture.py -rd gds=GDS -rd layers=LYP -rd out=PNG

import pya

# Metal layers only, lowest first, so that the macros, the spines and the grid read at this scale
SHOWN = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}

view = pya.LayoutView()
view.load_layout(gds, layers, True)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = (props.source_layer, props.source_datatype) in SHOWN
    view.set_layer_properties(node, props)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 900, 750)
