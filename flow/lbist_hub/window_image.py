# A window of a routed database's DEF, wires of M6 (solid) and M7 (hatched)
# and cell outlines, with a red frame round a point of interest, for a run
# record: klayout -zz -rd def=DEF -rd lef=SLICE_LEF -rd box="x0 y0 x1 y1"
# -rd mark="x0 y0 x1 y1" (um) -rd image=PNG -r window_image.py
# (make hub-window-image).
import klayout.db as db
import klayout.lay as lay
import os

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

colours = {"M6": 0xd0a000, "M7": 0xd000d0}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source.split(" ")[0]
    properties.visible = name == "OUTLINE" or name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name == "M6" else 5
    view.set_layer_properties(node, properties)
    node.next()

x0, y0, x1, y1 = (float(value) for value in globals()["box"].split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
marker = lay.Marker(view)
marker.set(db.DBox(*(float(value) for value in globals()["mark"].split())))
marker.color = 0xff0000
marker.line_width = 3
view.save_image(image, 1200, 900)
print("window: %s at %s" % (image, globals()["box"]))
