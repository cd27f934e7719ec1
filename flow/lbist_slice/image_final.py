import os
import pya

# Routing on M3 to M5 over the cell and macro outlines by default. M1, M2,
# vias and cell internals are hidden, since they hide the routing at this
# scale. SHOW_LAYERS takes other GDS layer numbers, datatype 0.
numbers = os.environ.get("SHOW_LAYERS", "30 40 50 235").split()
shown = {(int(number), 0) for number in numbers}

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
