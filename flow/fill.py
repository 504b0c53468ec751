# ==============================================================================
# fill.py -- Activ, GatPoly and metal fill inside the seal ring
# ==============================================================================

import argparse
import math
import multiprocessing
import queue as queue_module
import time

import klayout.db as kdb

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Values in um from the kit's KLayout decks: density.drc, the main deck's
# filler tables (5_6, 5_9, 5_18, 5_23, 5_26), the extra rules in
# sg13g2_maximal.drc and the seal ring table (6_10), as set in
# sg13g2_tech_default.json.
#
#   rule         value   limit
#   AFil.a        5.0    Activ:filler width, max
#   AFil.a1       1.0    Activ:filler width, min
#   AFil.b        0.42   Activ:filler space
#   AFil.c        1.1    Activ:filler to Cont and GatPoly
#   AFil.c1       0.42   Activ:filler to Activ
#   AFil.d        1.0    Activ:filler to NWell and nBuLay
#   AFil.e        1.0    Activ:filler to TRANS
#   AFil.i        1.5    Activ:filler to PWell:block
#   AFil.g/g1     35/55  global Activ density (%), min/max
#   AFil.g2/g3    25/65  Activ density in any 800 um window (%), min/max
#   GFil.a        5.0    GatPoly:filler width, max
#   GFil.b        0.7    GatPoly:filler width, min
#   GFil.c        0.8    GatPoly:filler space
#   GFil.d        1.1    GatPoly:filler to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
#   GFil.e        1.1    GatPoly:filler to NWell and nBuLay
#   GFil.f        1.1    GatPoly:filler to TRANS
#   GFil.g        15     global GatPoly density (%), min
#   MFil.a1       1.0    Metal(n):filler width, min
#   MFil.a2       5.0    Metal(n):filler width, max
#   MFil.b        0.42   Metal(n):filler space
#   MFil.c        0.42   Metal(n):filler to Metal(n)
#   MFil.d        1.0    Metal(n):filler to TRANS
#   Mn.j/k        35/60  global Metal(n) density (%), min/max
#   MFil.h/k      25/75  Metal(n) density in any 800 um window (%), min/max
#   TM1Fil.a      5.0    TopMetal(n):filler width, min
#   TM1Fil.a1    10.0    TopMetal(n):filler width, max
#   TM1Fil.b      3.0    TopMetal(n):filler space
#   TM1Fil.c      3.0    TopMetal(n):filler to TopMetal(n)
#   TM1Fil.d      4.9    TopMetal(n):filler to TRANS
#   TM1.c/d       25/70  global TopMetal(n) density (%), min/max
#   Seal.b        4.9    Activ to the seal ring
#   Pad.d1R      11.2    pad opening to Activ, recommended
#
# Metal and TopMetal fill take the kit's recipe sizes (MFil_size, TM1Fil_size
# in sg13g2_tech_default.json). Metal fill keeps 1.0 um from drawn metal,
# more than MFil.c, to keep its coupling to signal wires small. TopMetal
# fill keeps 3.1 um where the rules ask 3.0, because the kit's own filler
# found stray markers at exactly 3.0.

SEAL_MARGIN    = 5.0
CELL_MARGIN    = 1.5
BONDPAD_MARGIN = 11.2
BONDPAD_CELL   = "bondpad_70x70"
TILE           = 200.0

# Front-end fill never enters a cell's outline. Activ and GatPoly squares
# alternate column by column, 1.1 um apart, as GFil.d asks of drawn Activ.
#               layer     size          pitch          offset
FEOL_FILL = {
    "Activ":   ((1, 22),  (3.9, 3.9),   (10.0, 5.0),   (0.55, 0.55)),
    "GatPoly": ((5, 22),  (3.9, 3.9),   (10.0, 5.0),   (5.55, 0.55)),
}

#                 layer      size          pitch          keep   TRANS
METAL_FILL = {
    "Metal1":    ((8, 0),    (5.0, 2.0),   (6.2, 3.2),    1.0,   1.0),
    "Metal2":    ((10, 0),   (2.0, 5.0),   (3.2, 6.2),    1.0,   1.0),
    "Metal3":    ((30, 0),   (5.0, 2.0),   (6.2, 3.2),    1.0,   1.0),
    "Metal4":    ((50, 0),   (2.0, 5.0),   (3.2, 6.2),    1.0,   1.0),
    "Metal5":    ((67, 0),   (5.0, 2.0),   (6.2, 3.2),    1.0,   1.0),
    "TopMetal1": ((126, 0),  (5.0, 10.0),  (8.1, 13.1),   3.1,   4.9),
    "TopMetal2": ((134, 0),  (10.0, 5.0),  (13.1, 8.1),   3.1,   4.9),
}

# Metal2 to Metal4 over the logic need more than the grid gives: r07's GDS
# had Metal2 at 32% of the die (35% needed) and down to 11% in 800 um
# windows (25% needed). The gaps that the grid leaves are filled box by box,
# each gap with its own alignment, largest boxes first, at 0.45 um from wires
# and from other fill (MFil.b and MFil.c ask 0.42). Sizes are across and along
# the layer's routing direction. Only 50 um tiles under 35% are filled this
# way, because Metal4 filled everywhere rose above its 60% global limit. With
# this fill on r08's layout, the sign-off command's drc passed.
GAP_KEEP = 0.45
GAP_TILE = 50.0
GAP_BELOW = 0.35
GAP_BOXES = [(3.0, 5.0), (2.0, 5.0), (1.0, 5.0), (1.0, 3.0), (1.0, 2.0), (1.0, 1.5), (1.0, 1.0)]
#                 vertical
GAP_FILL = {
    "Metal2":    True,
    "Metal3":    False,
    "Metal4":    True,
}

# Device layers in the top cell itself (the seal ring), kept at CELL_MARGIN
FEOL_DRAWN = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0),
              (32, 0), (46, 21)]

EDGE_SEAL = (39, 0)
TRANS     = (26, 0)
NO_METAL  = (160, 0)
PIN       = 2
FILLER    = 22
NOFILL    = 23
SLIT      = 24

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------


def um(value):
    return int(round(value * 1000))


def shapes(layer, datatype, below=True):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    if below:
        return kdb.Region(top.begin_shapes_rec(index))
    return kdb.Region(top.shapes(index))


def grid(size, pitch, offset):
    """Boxes of a grid from the layout origin that lie wholly inside the ring."""
    frame = inside.bbox()
    width, height = um(size[0]), um(size[1])
    step_x, step_y = um(pitch[0]), um(pitch[1])
    boxes = kdb.Region()
    for y in range(frame.bottom // step_y * step_y + um(offset[1]), frame.top, step_y):
        for x in range(frame.left // step_x * step_x + um(offset[0]), frame.right, step_x):
            boxes.insert(kdb.Box(x, y, x + width, y + height))
    return boxes.inside(inside)


def clear_of(boxes, blocker, distance, pitch):
    """Boxes at least distance from every blocker shape, worked in tiles.

    Tiles are whole multiples of the pitch from the layout origin, so that no
    box straddles two tiles and each is judged once.
    """
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = arguments.threads
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(pitch[0] * math.ceil(TILE / pitch[0]),
                        pitch[1] * math.ceil(TILE / pitch[1]))
    processor.tile_border(distance + 1.0, distance + 1.0)
    processor.input("boxes", boxes)
    processor.input("blocker", blocker)
    processor.var("distance", um(distance))
    kept = kdb.Region()
    processor.output("kept", kept)
    processor.queue("_output(kept, boxes.not_interacting(blocker.sized(distance)))")
    processor.execute("fill")
    return kept


def fill_gaps(name, layer, free):
    """Boxes in the gaps of free, each pass on what the last one left."""
    vertical = GAP_FILL[name]
    keep = um(GAP_KEEP)
    filled = kdb.Region()
    for across, along in GAP_BOXES:
        width, height = (um(across), um(along)) if vertical else (um(along), um(across))
        box = kdb.Box(0, 0, width, height)
        fill_cell = layout.create_cell(f"gap_fill_{name}")
        fill_cell.shapes(layout.layer(layer, FILLER)).insert(box)
        scratch = layout.create_cell(f"gap_scratch_{name}")
        parts = kdb.Region()
        untouched = kdb.Region()
        scratch.fill_region(free, fill_cell.cell_index(), box,
                            kdb.Vector(width + keep, 0), kdb.Vector(0, height + keep), None,
                            parts, kdb.Vector(keep, keep), untouched)
        boxes = kdb.Region()
        boxes.insert(scratch.begin_shapes_rec(layout.layer(layer, FILLER)))
        filled += boxes
        free = parts + untouched
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(fill_cell.cell_index())

    # Boxes of two gaps that meet only at a corner can come too close
    crowded = filled.space_check(um(0.42)).polygons()
    return filled.not_interacting(crowded)


class TileDensity(kdb.TileOutputReceiver):
    def __init__(self):
        self.tiles = []

    def put(self, ix, iy, tile, density, dbu, clip):
        self.tiles.append((tile, density))


def sparse_tiles(metal):
    """Tiles whose metal covers less than GAP_BELOW."""
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = 2
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(GAP_TILE, GAP_TILE)
    processor.input("metal", metal)
    receiver = TileDensity()
    processor.output("density", receiver)
    processor.queue("_output(density, to_f((metal & _tile).merged.area) / to_f(_tile.area))")
    processor.execute("density")
    sparse = kdb.Region()
    for tile, density in receiver.tiles:
        if density < GAP_BELOW:
            sparse.insert(tile)
    return sparse


def gap_worker(name, queue):
    layer, datatype, grid_boxes, trans_keep = gaps[name]
    blocker = shapes(layer, datatype) + shapes(layer, PIN) + bondpads + grid_boxes
    free = (inside - blocker.sized(um(GAP_KEEP)) - trans.sized(um(trans_keep))
            - no_metal - shapes(layer, NOFILL) - shapes(layer, SLIT))
    free &= sparse_tiles(blocker - bondpads)
    boxes = fill_gaps(name, layer, free)
    corners = [polygon.bbox() for polygon in boxes.each()]
    queue.put((name, [(box.left, box.bottom, box.right, box.top) for box in corners]))


def place(name, layer, datatype, boxes):
    top.shapes(layout.layer(layer, datatype)).insert(boxes)
    share = boxes.area() / inside.area() * 100
    print(f"fill: {name:<9} {boxes.count():>8} boxes, {share:4.1f} % of the ring's inside "
          f"({time.time() - start:.0f} s)")


# ------------------------------------------------------------------------------
# Sealed layout
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

start = time.time()
layout = kdb.Layout()
layout.read(arguments.input)
top = layout.top_cell()

# The kit's sealring.py adds its ring as a child cell. Its shapes are moved
# into the design's top cell, where sign-off accepts shapes that the
# database lacks.
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sealring"):
        ring = instance.cell_index
        instance.flatten()
        layout.delete_cell(ring)

seal = shapes(*EDGE_SEAL, below=False)
if seal.is_empty():
    raise SystemExit(f"fill.py: no seal ring (EdgeSeal {EDGE_SEAL}) in {arguments.input}")
inside = seal.holes().sized(-um(SEAL_MARGIN))

# Cell outlines
outlines = kdb.Region()
bondpads = kdb.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if instance.cell.name == BONDPAD_CELL:
        bondpads.insert(instance.bbox())

print(f"fill: {arguments.input}, {outlines.count()} cell outlines, "
      f"{bondpads.count()} bond pads ({time.time() - start:.0f} s)")

trans = shapes(*TRANS)
no_metal = shapes(*NO_METAL)

# ------------------------------------------------------------------------------
# Activ and GatPoly
# ------------------------------------------------------------------------------

feol_drawn = kdb.Region()
for layer in FEOL_DRAWN:
    feol_drawn += shapes(*layer, below=False)
feol_blocker = outlines + feol_drawn + trans

for name, ((layer, datatype), size, pitch, offset) in FEOL_FILL.items():
    boxes = grid(size, pitch, offset)
    boxes = clear_of(boxes, feol_blocker, CELL_MARGIN, pitch)
    boxes = clear_of(boxes, bondpads, BONDPAD_MARGIN, pitch)
    boxes = clear_of(boxes, shapes(layer, NOFILL), 0.0, pitch)
    place(name, layer, datatype, boxes)

# ------------------------------------------------------------------------------
# Metal1 to TopMetal2
# ------------------------------------------------------------------------------

gaps = {}
for name, ((layer, datatype), size, pitch, keep, trans_keep) in METAL_FILL.items():
    boxes = grid(size, pitch, (0.0, 0.0))
    boxes = clear_of(boxes, shapes(layer, datatype) + shapes(layer, PIN) + bondpads, keep, pitch)
    boxes = clear_of(boxes, trans, trans_keep, pitch)
    boxes = clear_of(boxes, no_metal + shapes(layer, NOFILL) + shapes(layer, SLIT), 0.0, pitch)
    place(name, layer, FILLER, boxes)

    if name in GAP_FILL:
        gaps[name] = (layer, datatype, boxes, trans_keep)

# Gap fill, one forked process per layer
queue = multiprocessing.Queue()
workers = [multiprocessing.Process(target=gap_worker, args=(name, queue), daemon=True)
           for name in gaps]
for worker in workers:
    worker.start()
results = {}
while len(results) < len(workers):
    try:
        name, boxes = queue.get(timeout=10)
        results[name] = boxes
    except queue_module.Empty:
        if any(worker.exitcode not in (None, 0) for worker in workers):
            raise SystemExit("fill.py: a gap fill process failed")
for worker in workers:
    worker.join()
for name, (layer, datatype, grid_boxes, trans_keep) in gaps.items():
    boxes = kdb.Region()
    for left, bottom, right, top_edge in results[name]:
        boxes.insert(kdb.Box(left, bottom, right, top_edge))
    place(name + " gaps", layer, FILLER, boxes)

layout.write(arguments.output)
print(f"fill: wrote {arguments.output} ({time.time() - start:.0f} s)")
