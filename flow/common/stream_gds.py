import os
import re
import sys
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
lefs = [platform + "lef/" + name for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef", "fakeram7_64x28.lef")]
lefs += os.environ.get("EXTRA_LEFS", "").split()
cells = [platform + "gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("L", "R", "SL")]

# The kit ships no layout for the register files and the log RAM, so they
# stay empty cells and are black boxes at sign-off.
allow_empty = re.compile(r"fake(ram|regfile).*")

# LAYER MAP
# The platform's technology file, with the LEFs given by absolute path. Its
# own LEF path counts from the DEF's folder, and a DEF read from elsewhere
# would lose its vias with only a warning.
tech = pya.Technology()
tech.load(platform + "KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top_name = os.environ["TOP"]
top_index = layout.cell(top_name).cell_index()

# CELL LAYOUTS
# The LEF abstracts are cleared and the kit's cell layouts read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cells:
    layout.read(name)

# HARD BLOCKS
# A block's own GDS fills its cleared abstract. Its standard cells are the
# kit's, already read, and are taken over unchanged.
for name in os.environ.get("EXTRA_GDS", "").split():
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(name, block_options)

# TOP ONLY
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print("stream: %s has no layout, kept as a black box" % cell.name)
        else:
            print("stream: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("stream: ERROR orphan cell %s" % cell.name)
        errors += 1

vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
print("stream: %d cells, %d via cells" % (stream.cells(), vias))
if vias == 0:
    print("stream: ERROR no via cells, the LEF vias were lost")
    errors += 1

stream.write(os.environ["GDS"])
sys.exit(1 if errors else 0)
