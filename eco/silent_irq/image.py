import os
import pya

# The changed part of the spine: the cell and macro outlines of the final
# stream, with each new cell and the guides of each new net marked on top.
view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp")
view.max_hier()
shown = {(235, 0): 0x707070}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in shown
    if props.visible:
        props.fill_color = shown[key]
        props.frame_color = shown[key]
    view.set_layer_properties(layer, props)
    layer.next()

# MARKS
# One line a cell or a net segment: kind, name and its box in um.
cell_view = view.active_cellview()
layout = cell_view.layout()
top = cell_view.cell
marks = {"cell": layout.layer(1000, 0), "wire": layout.layer(1001, 0)}
with open(os.environ["MARKS"]) as marks_file:
    for line in marks_file:
        kind, name, *box = line.split()
        top.shapes(marks[kind]).insert(pya.DBox(*[float(value) for value in box]))
for kind, color in (("wire", 0x00e0ff), ("cell", 0xff3030)):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (1000 if kind == "cell" else 1001)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if kind == "cell" else 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_box(pya.DBox(*[float(value) for value in os.environ["WINDOW"].split()]))
width, _, height = os.environ["IMAGE_SIZE"].partition("x")
view.save_image(os.environ["PNG"], int(width), int(height))
