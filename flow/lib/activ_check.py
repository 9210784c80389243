# Layers below Metal1 of a level against those of the same layout refilled without its routing
# klayout -zz -rd unfilled=GDS -rd stripped=GDS [-rd blocks="NAME .."] -r flow/lib/activ_check.py
# klayout -zz -rd filled=GDS -rd compare=GDS -r flow/lib/activ_check.py
#
# The first run writes the unfilled layout with every routing shape and via
# instance of its top cell removed, to be filled by fill.py. The second
# compares two filled layouts below Metal1: the cells and macros with their
# places, and the top cell's own shapes, the Activ fill among them.

import sys

import pya

ACTIV_FILL = (1, 22)
OUTLINE = (189, 4)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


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

# Metal1 and up, and the outline
UPPER = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134, 189}


def base_of(layout):
    top = layout.top_cell()
    placed = sorted((instance.cell.name, str(instance.trans)) for instance in top.each_inst()
                    if instance.cell.name.startswith(("sg13g2_", "RM_IHPSG13_")) or instance.cell.name in block_names)
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in UPPER:
            continue
        region = pya.Region(top.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return placed, shapes


release_cells, release_shapes = base_of(read(filled))
bare_cells, bare_shapes = base_of(read(compare))
if not release_cells or ACTIV_FILL not in release_shapes:
    print("activ_check: no cells or no Activ fill in %s" % filled)
    sys.exit(1)
faults = 0
if release_cells != bare_cells:
    moved = len(set(release_cells) ^ set(bare_cells))
    print("activ_check: %d cell placements differ" % moved)
    faults += 1
for key in sorted(set(release_shapes) | set(bare_shapes)):
    first = release_shapes.get(key, pya.Region())
    second = bare_shapes.get(key, pya.Region())
    difference = first ^ second
    print("activ_check: layer %d/%d, %d shapes in %s, %d in %s, %d differing, %.3f um2"
          % (key[0], key[1], first.count(), filled, second.count(), compare, difference.count(),
             difference.area() * 1e-6))
    faults += not difference.is_empty()
print("activ_check: %d placed cells and macros compared" % len(release_cells))
if faults:
    print("activ_check: FAIL, the layers below Metal1 differ")
    sys.exit(1)
print("activ_check: PASS")
