import os
import re
import sys
import pya

level = os.environ["HANDOFF_LEVEL"]
folder = os.environ["HANDOFF_DIR"]
failures = []


def fail(text):
    print("FAIL %s" % text)
    failures.append(text)


def readable(path):
    if not os.path.isfile(path):
        fail("%s is missing" % path)
        return False
    if os.path.getsize(path) == 0:
        fail("%s is empty" % path)
        return False
    return True


# Outline and pins of one MACRO in a LEF, in um
def lef_macro(path, name):
    text = open(path).read()
    found = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not found:
        fail("%s has no MACRO %s" % (path, name))
        return None
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        fail("%s: MACRO %s has no SIZE" % (path, name))
        return None
    pins = re.findall(r"^\s*PIN\s+(\S+)", body, re.M)
    return float(size.group(1)), float(size.group(2)), pins


# Shapes drawn in the cell itself and instances placed in it, not flattened
def content(layout, cell):
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return shapes, cell.child_instances()


# LEF
lef_path = "%s/%s/%s.lef" % (folder, level, level)
macro = lef_macro(lef_path, level) if readable(lef_path) else None
if macro:
    print("lef %s: %s, %.3f x %.3f um, %d pins" % (level, lef_path, macro[0], macro[1], len(macro[2])))
    if not macro[2]:
        fail("%s: MACRO %s has no pins" % (lef_path, level))

# GDS
gds_path = "%s/%s/%s.gds" % (folder, level, level)
if readable(gds_path):
    layout = pya.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        fail("%s can't be read: %s" % (gds_path, error))
        layout = None
    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail("%s: top cells %s, expected %s alone" % (gds_path, tops, level))
        top = layout.cell(level)
        if top is not None:
            box = top.dbbox()
            shapes, instances = content(layout, top)
            print("gds %s: %s, %d cells, %d shapes and %d instances in the top cell, outline %.3f x %.3f um" %
                  (level, gds_path, layout.cells(), shapes, instances, box.width(), box.height()))
            if shapes == 0 or instances == 0:
                fail("%s: %s is empty" % (gds_path, level))
            if macro and (abs(box.width() - macro[0]) > 0.001 or abs(box.height() - macro[1]) > 0.001):
                fail("%s: outline %.3f x %.3f um, the LEF's %.3f x %.3f um" %
                     (gds_path, box.width(), box.height(), macro[0], macro[1]))

        # The hub's stream fills each slice abstract with the slice's own
        # layout, which must match the slice's hand-off GDS shape for shape.
        for block in os.environ.get("HANDOFF_BLOCKS", "").split():
            block_lef = "%s/%s/%s.lef" % (folder, block, block)
            block_gds = "%s/%s/%s.gds" % (folder, block, block)
            cell = layout.cell(block)
            if cell is None:
                fail("%s has no cell %s" % (gds_path, block))
                continue
            placed = sum(1 for _ in top.each_inst() if _.cell.name == block) if top else 0
            merged = content(layout, cell)
            if not readable(block_gds):
                continue
            own = pya.Layout()
            own.read(block_gds)
            own_content = content(own, own.cell(block)) if own.cell(block) else (0, 0)
            print("gds %s: %d copies of %s with %d shapes and %d instances, %d and %d in %s" %
                  (level, placed, block, merged[0], merged[1], own_content[0], own_content[1], block_gds))
            if placed == 0:
                fail("%s places no %s" % (gds_path, block))
            if merged != own_content or merged[0] == 0:
                fail("%s: %s is not the layout of %s" % (gds_path, block, block_gds))

if failures:
    print("handoff-check layout %s: FAIL, %d faults" % (level, len(failures)))
    sys.exit(1)
print("handoff-check layout %s: pass" % level)
