import os
import pya

# Routing on M3 to M5 over the cell and macro outlines by default. M1, M2,
# vias and cell internals are hidden, since they hide the routing at this
# scale. SHOW_LAYERS takes other GDS layer numbers, datatype 0.
numbers = os.environ.get("SHOW_LAYERS", "30 40 50 235").split()
shown = {(int(number), 0) for number in numbers}
colors = {30: 0x40c040, 40: 0xe04040, 50: 0x4080ff, 60: 0xe0c020, 70: 0xc040e0, 80: 0x40e0e0, 90: 0xf08030}

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    if props.visible and props.source_layer in colors:
        props.fill_color = colors[props.source_layer]
        props.frame_color = colors[props.source_layer]
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#000000")
view.zoom_fit()
# WINDOW, in um as "x0 y0 x1 y1", shows a part of the layout instead.
if os.environ.get("WINDOW"):
    view.zoom_box(pya.DBox(*[float(value) for value in os.environ["WINDOW"].split()]))
width, _, height = os.environ.get("IMAGE_SIZE", "1400").partition("x")
view.save_image(os.environ["PNG"], int(width), int(height or width))
