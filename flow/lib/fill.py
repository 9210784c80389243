# Density fill of one level, drawn as plain shapes into its top cell
# klayout -zz -rd gds=IN -rd out=OUT [-rd blocks="NAME .."] [-rd parent=DEF] [-rd boxes=TXT] -r flow/lib/fill.py

import re
import time

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# outline
boundary = pya.Region(top.shapes(layout.layer(189, 4)))
outline = boundary.bbox() if not boundary.is_empty() else top.bbox()

# keep-outs
# The kit's SRAMs block Metal1 to Metal4. A hardened block below this level
# carries its own fill, so its outline stays free on every layer it owns.
block_names = set(globals().get("blocks", "").split())
cells = pya.Region()
macros = pya.Region()
hardened = pya.Region()
# Only cells, macros and blocks count. The DEF reader makes every routing
# via an instance too, and a keep-out around those would make the Activ
# fill follow the routing, which a metal-only change must not touch.
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name in block_names:
        hardened.insert(box)
    elif name.startswith("RM_IHPSG13_"):
        macros.insert(box)
    elif not name.startswith("sg13g2_"):
        continue
    cells.insert(box)
cells.merge()

# The parent's TopMetal2 straps cross this block, in whatever orientation it
# is placed. Keep TopMetal2 fill out of every band that they take.
orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "FN": pya.Trans.M90, "FS": pya.Trans.M0}
reserved = pya.Region()
if "parent" in globals():
    text = open(parent).read()
    scale = 1.0 / (int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1]) * dbu)
    straps = pya.Region()
    for width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
        path = pya.Path([pya.Point(int(x1), int(y1)), pya.Point(int(x2), int(y2))], int(width))
        straps.insert(path.polygon().transformed(pya.ICplxTrans(scale)))
    for x, y, orient in re.findall(r"^\s*- \S+ %s \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)" % top.name, text, re.M):
        shifted = pya.Box(outline).transformed(orientations[orient])
        place = pya.Trans(orientations[orient],
                          pya.Vector(round(int(x) * scale) - shifted.left, round(int(y) * scale) - shifted.bottom))
        reserved += (straps & pya.Region(pya.Box(outline).transformed(place))).transformed(place.inverted())
    reserved.merge()
    print("fill: %d TopMetal2 straps of the parent cross this block" % reserved.count())

# (name, layer, sides, clearance, gap, minimum width, kept out of the SRAMs, aligned)
# The lower metals take whole rectangles only, because a square clipped at a
# wire corner becomes a staircase that breaks the fill width and space rules.
# TopMetal pieces keep 3.1 um, since exactly 3.0 um gives markers at off-grid
# corners.
layers = [
    ("Metal1", 8, (5.0, 2.5, 1.5, 1.0), 1.0, 0.42, 1.0, True, False),
    ("Metal2", 10, (5.0, 2.5, 1.5, 1.0), 0.42, 0.42, 1.0, True, False),
    ("Metal3", 30, (5.0, 2.5, 1.5, 1.0), 0.42, 0.42, 1.0, True, False),
    ("Metal4", 50, (5.0, 2.5, 1.5, 1.0), 0.6, 0.6, 1.0, True, False),
    ("Metal5", 67, (3.0, 2.0, 1.0), 0.8, 1.0, 1.0, False, False),
    ("TopMetal1", 126, (10.0,), 3.1, 3.1, 5.0, False, True),
    ("TopMetal2", 134, (10.0,), 3.1, 3.1, 5.0, False, True),
]


def drawn(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    for name in block_names:
        if layout.has_cell(name):
            shapes.unselect_cells([layout.cell(name).cell_index()])
    return shapes


def room_of(number, clearance, keepout):
    # Room for fill, and the drawn metal, in tiles on four threads
    room = pya.Region()
    metal = pya.Region()
    metal.merged_semantics = False
    # The processor keeps references only, so its inputs must stay alive.
    drawing = drawn(number, 0)
    pins = drawn(number, 2)
    inside = frame.sized(-um(clearance)) - keepout.sized(um(clearance))
    tiles = pya.TilingProcessor()
    tiles.input("drawing", drawing)
    tiles.input("pins", pins)
    tiles.input("inside", inside)
    tiles.var("clearance", um(clearance))
    tiles.output("room", room)
    tiles.output("metal", metal)
    tiles.dbu = dbu
    tiles.frame = pya.DBox(outline.to_dtype(dbu))
    tiles.tile_size(100, 100)
    tiles.tile_border(clearance + 1, clearance + 1)
    tiles.threads = 4
    tiles.queue("var drawn = drawing + pins; "
                "_output(room, (_tile & inside) - drawn.sized(clearance)); "
                "_output(metal, (_tile & drawn).merged)")
    tiles.execute("fill room")
    return room.merged(), metal


def spans(low, high, piece, gap):
    # Equal pieces of at most piece, gap apart, that fill low to high.
    count = (high - low + gap) // (piece + gap) + (1 if (high - low + gap) % (piece + gap) else 0)
    size = (high - low - (count - 1) * gap) // count // 5 * 5
    return [(low + at * (size + gap), low + at * (size + gap) + size) for at in range(count)]


def aligned_pieces(room, piece, gap, width):
    # Pieces of at most piece fitted to each room polygon, then the parts
    # narrower than the minimum width dropped. This suits the wide and
    # regular TopMetal rooms.
    piece, gap, half = um(piece), um(gap), um(width / 2)
    cut = pya.Region()
    for polygon in room.each():
        box = polygon.bbox()
        squares = pya.Region()
        for left, right in spans(box.left, box.right, piece, gap):
            for bottom, top_edge in spans(box.bottom, box.top, piece, gap):
                squares.insert(pya.Box(left, bottom, right, top_edge))
        cut += pya.Region(polygon) & squares
    pieces = cut.sized(-half).sized(half) & cut
    # Two room polygons that meet at a corner are cut apart independently, so
    # their pieces can come closer than the gap there. Both pieces go.
    close = pieces.space_check(gap)
    if not close.is_empty():
        crowded = pieces.interacting(close.polygons())
        print("fill: %d pieces closer than the gap dropped" % crowded.count())
        pieces -= crowded
    return pieces


grid = 5


def whole_pieces(room, sizes, gap):
    # Whole rectangles of every pair of sides, largest first, each pass filling
    # what the earlier ones left. A rectangle's footprint carries half the gap
    # on every side, so rectangles of one pass and of later passes keep the
    # gap. The passes run on the 5 nm manufacturing grid, with the room shrunk
    # by one grid step before it is rounded onto that grid.
    scratch = pya.Layout()
    scratch.dbu = dbu * grid
    holder = scratch.create_cell("holder")
    target = scratch.layer(1, 0)
    half = (um(gap) + grid) // (2 * grid)
    remaining = room.sized(-grid).transformed(pya.ICplxTrans(1.0 / grid)).sized(half)
    shapes = sorted(((width, height) for width in sizes for height in sizes), key=lambda shape: -shape[0] * shape[1])
    for width, height in shapes:
        width, height = um(width) // grid, um(height) // grid
        piece = scratch.create_cell("piece")
        piece.shapes(target).insert(pya.Box(0, 0, width, height))
        footprint = pya.Box(-half, -half, width + half, height + half)
        # Polygons that a pass leaves untouched come back apart from the
        # remains of those it filled, and both go on to the next pass.
        parts = pya.Region()
        untouched = pya.Region()
        holder.fill_region(remaining, piece.cell_index(), footprint, None, parts, pya.Vector(), untouched)
        remaining = parts + untouched
    return pya.Region(holder.begin_shapes_rec(target)).transformed(pya.ICplxTrans(float(grid)))


frame = pya.Region(outline)
metal_fill = {}
area = (frame - hardened).area()
for name, number, sizes, clearance, gap, width, under_macros, aligned in layers:
    start = time.time()
    keepout = hardened.dup()
    if under_macros:
        keepout += macros
    if name == "TopMetal2":
        if layout.find_layer(number, 0) is None and reserved.is_empty():
            print("fill: no TopMetal2 at this level, and no parent's straps to keep clear of")
            continue
        keepout += reserved
    room, metal = room_of(number, clearance, keepout)
    if aligned:
        filled = aligned_pieces(room, sizes[0], gap, width)
    else:
        filled = whole_pieces(room, sizes, gap)
    top.shapes(layout.layer(number, 22)).insert(filled)
    metal_fill[name] = filled
    print("fill: %-9s drawn %5.1f%%, fill %5.1f%%, %d shapes, %.0f s" % (
        name, 100 * (metal - hardened).area() / area, 100 * filled.area() / area, filled.count(), time.time() - start), flush=True)

# Activ fill stays outside every cell outline, with the spacing of the
# kit's Activ filler to Activ, poly, contacts and wells.
start = time.time()
room = frame.sized(-um(1.1)) - cells.sized(um(1.1)) - hardened.sized(um(1.1))
filled = whole_pieces(room, (3.4, 2.0, 1.2), 1.6)
top.shapes(layout.layer(1, 22)).insert(filled)
print("fill: Activ     fill %5.2f%%, %d shapes, %.0f s" % (100 * filled.area() / area, filled.count(), time.time() - start))

# The metal fill as boxes in database units, for extraction with fill
if "boxes" in globals():
    with open(boxes, "w") as listing:
        for name, filled in metal_fill.items():
            for box in filled.decompose_trapezoids_to_region(1).each():
                box = box.bbox()
                listing.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("fill: wrote %s" % out)
