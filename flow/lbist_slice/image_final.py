import os
import pya

# Routing on M3 to M5 over the cell and macro outlines. M1, M2, vias and cell
# internals are hidden, since they hide the routing at this scale.
shown = {(30, 0), (40, 0), (50, 0), (235, 0)}

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1400, 1400)
