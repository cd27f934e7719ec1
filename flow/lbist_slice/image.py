import os
import pya

lef = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef", "fakeram7_64x28.lef")]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Cell outlines, macros, pins and the M5 straps only. Rails and cell
# internals hide the placement at this scale.
shown = ("OUTLINE", "M4.PIN", "M5.PIN", "M5")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else props.source
    props.visible = any(name.startswith(key) for key in shown) or "BLOCK" in name
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1200, 1200)
