import klayout.db as db
import klayout.lay as lay
import os

# LAYOUT
lefs = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lefs, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.abspath(lef)]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# LAYERS
# Cell outlines and pins only, with the M9 straps faint, so that the placement is not hidden under
# the grid.
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source.split(" ")[0]
    properties.visible = name in ("OUTLINE", "M9") or name.endswith(".PIN")
    if name == "M9":
        properties.dither_pattern = 12
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(image, 1600, 820)
