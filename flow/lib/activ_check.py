# Activ fill of a level against the fill drawn from the same layout without its routing
# klayout -zz -rd unfilled=GDS -rd filled=GDS -rd stripped=GDS [-rd blocks="NAME .."] -r flow/lib/activ_check.py
#
# The first run writes the unfilled layout with every routing shape and via
# instance of its top cell removed, to be filled by fill.py. The second, with
# -rd compare=GDS naming that filled copy, compares the Activ fill of both.

import sys

import pya

ACTIV_FILL = (1, 22)
OUTLINE = (189, 4)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def activ_fill(layout):
    index = layout.find_layer(*ACTIV_FILL)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().shapes(index))


block_names = set(globals().get("blocks", "").split())

if "compare" not in globals():
    layout = read(unfilled)
    top = layout.top_cell()
    kept = 0
    removed = 0
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name.startswith(("sg13g2_", "RM_IHPSG13_")) or name in block_names:
            kept += 1
            continue
        instance.delete()
        removed += 1
    # The via cells are left without a parent.
    orphans = [cell.cell_index() for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
    layout.delete_cells(orphans)
    outline = layout.find_layer(*OUTLINE)
    shapes = 0
    for index in layout.layer_indexes():
        if index == outline:
            continue
        shapes += top.shapes(index).size()
        top.shapes(index).clear()
    if kept == 0 or removed == 0:
        print("activ_check: %d cells kept and %d via instances removed, which is no routed layout" % (kept, removed))
        sys.exit(1)
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(stripped, options)
    print("activ_check: %d cells kept, %d via instances and %d shapes of the top cell removed" % (kept, removed, shapes))
    sys.exit(0)

release = activ_fill(read(filled))
bare = activ_fill(read(compare))
if release.is_empty() or bare.is_empty():
    print("activ_check: no Activ fill in %s" % (filled if release.is_empty() else compare))
    sys.exit(1)
difference = release ^ bare
print("activ_check: %d Activ fill shapes in the release layout, %d without routing, %d differing shapes, %.3f um2"
      % (release.count(), bare.count(), difference.count(), difference.area() * 1e-6))
if not difference.is_empty():
    print("activ_check: FAIL, the Activ fill follows the routing")
    sys.exit(1)
print("activ_check: PASS")
