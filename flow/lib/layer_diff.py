# Layers of a top level's own drawing that differ between two GDS files
# klayout -zz -rd first=GDS -rd second=GDS [-rd blocks="NAME .."] -r flow/lib/layer_diff.py
#
# Standard cells, SRAMs and hardened blocks are left out, so what remains is
# the top cell's routing, vias and fill: the masks that a change of the top
# alone cuts again. Each layer is compared flat.

import sys

import pya

block_names = set(globals().get("blocks", "").split())


def drawing(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    library = 0
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if name.startswith(("sg13g2_", "RM_IHPSG13_")) or name in block_names:
            instance.delete()
            library += 1
    if library == 0:
        print("layer_diff: no placed cells in %s" % path)
        sys.exit(1)
    top.flatten(True)
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = pya.Region(top.shapes(index))
        region.merge()
        if not region.is_empty():
            layers[(info.layer, info.datatype)] = region
    return layers


first_layers = drawing(first)
second_layers = drawing(second)
if not first_layers or not second_layers:
    print("layer_diff: a layout has no drawing of its own")
    sys.exit(1)
changed = 0
for key in sorted(set(first_layers) | set(second_layers)):
    one = first_layers.get(key, pya.Region())
    other = second_layers.get(key, pya.Region())
    difference = one ^ other
    state = "same" if difference.is_empty() else "differs"
    changed += not difference.is_empty()
    print("layer_diff: %d/%d %s, %.3f um2 of %.3f um2" % (key[0], key[1], state, difference.area() * 1e-6,
                                                          one.area() * 1e-6))
print("layer_diff: %d of %d layers differ" % (changed, len(set(first_layers) | set(second_layers))))
