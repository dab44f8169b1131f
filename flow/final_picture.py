# ----------------------------------------------------------------------------
# final_picture.py : small PNG of the final layout
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/final_picture.py -rd gds=GDS -rd layers=LYP -rd out=PNG

import pya

# Signal layers Metal2 to Metal4 only: the supply straps on Metal5 and TopMetal1 would hide the rest at
# this scale
SHOWN = {(10, 0), (30, 0), (50, 0)}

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
