# ============================================================================
# top_fill.py : density fill for the top and span final GDS
# ============================================================================

import os
import sys
import time

import pya


def setting(name, default=None):
    value = globals().get(name)
    if isinstance(value, str):
        return value
    for arg in sys.argv[1:]:
        if arg.startswith(name + "="):
            return arg.split("=", 1)[1]
    if default is None:
        fail("missing setting '%s' (klayout: -rd %s=..., python: %s=...)" % (name, name, name))
    return default


def fail(message):
    print("top_fill: ERROR: " + message, flush=True)
    sys.exit(1)


def log(message):
    print("top_fill: %7.1f s  %s" % (time.time() - START, message), flush=True)


START = time.time()

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
INPUT    = setting("input")
OUTPUT   = setting("output")
TOP      = setting("top", "h2r_top")
THREADS  = int(setting("threads", "8"))
SCOPE    = setting("scope", "chip")
TILE     = 200.0
FILL_DT  = 22

# Fill cells land wherever the fill optimizes them and are moved onto the
# 5 nm grid afterwards. Every keep-out is one grid step larger to leave room
# for that move and for the rounding of sized 45-degree edges.
GRID     = 0.005

# Metal fill per layer in three square sizes, each with its pitch. Fill
# keeps the 0.42 um of MnFil.c from drawn metal and the 0.6 um of Mn.f from
# metal wider than 10 um, so the layout stays legal even where a deck merges
# fill into the drawn layer.
#              name         layer  large  pitch  small  pitch  least  pitch
METALS = [
    ("Metal1",     8,     3.50,  5.00,  2.00,  2.80,  1.00,  1.60),
    ("Metal2",     10,    3.50,  5.00,  2.00,  2.80,  1.00,  1.60),
    ("Metal3",     30,    3.50,  5.00,  2.00,  2.80,  1.00,  1.60),
    ("Metal4",     50,    3.50,  5.00,  2.00,  2.80,  1.00,  1.60),
    ("Metal5",     67,    3.50,  5.00,  2.00,  2.80,  1.00,  1.60),
]
METAL_KEEP       = 0.42
FILL_SPACE       = 0.60
METAL_WIDE_KEEP  = 0.60
METAL_WIDE       = 10.0
METAL_TRANS_KEEP = 1.0

# TopMetal fill: 5 x 10 um plates, 3.05 um apart as in the kit's own macro
#              name         layer  keep   width  height  space
TOP_METALS = [
    ("TopMetal1",  126,   3.00,  5.00,  10.00,  3.05),
    ("TopMetal2",  134,   3.00,  5.00,  10.00,  3.05),
]
TOP_TRANS_KEEP = 4.9

# Front-end keep-outs. Every layer takes the larger of its Activ:filler and
# GatPoly:filler distance, because both fills share one area.
#              layer  datatype  keep
FEOL_KEEP = [
    (1,    0,   1.10),
    (1,    20,  1.10),
    (1,    22,  1.10),
    (1,    23,  0.00),
    (5,    0,   1.10),
    (5,    22,  1.10),
    (5,    23,  0.00),
    (6,    0,   1.10),
    (7,    21,  1.10),
    (14,   0,   1.10),
    (26,   0,   1.10),
    (28,   0,   1.10),
    (31,   0,   1.10),
    (32,   0,   1.10),
    (46,   21,  1.50),
]

# Activ squares with a GatPoly bar above each, then Activ and GatPoly squares
# in what is left. Each stage keeps FEOL_SPACE from the shapes of the one
# before, so Activ and GatPoly fill never cross and form no gate. The bar is
# 3.4 um tall, because at 1.8 um the chip's GatPoly stayed at 14.39%
# against GFil.g's 15% (run 36), while Activ had 41.55% against 35%.
ACTIV_SIZE     = 5.00
ACTIV_SPACE    = 1.00
POLY_HEIGHT    = 3.40
POLY_SPACE     = 0.80
FEOL_SPACE     = 1.10
ACTIV_SMALL    = 3.40
POLY_SMALL_W   = 0.80
POLY_SMALL_H   = 2.40
CELL_MARGIN    = 0.20

# ----------------------------------------------------------------------------
# Read the layout
# ----------------------------------------------------------------------------
if not os.path.isfile(INPUT):
    fail("input GDS not found: " + INPUT)

layout = pya.Layout()
layout.read(INPUT)
dbu = layout.dbu

if not layout.has_cell(TOP):
    fail("top cell '%s' not in %s" % (TOP, INPUT))
top = layout.cell(TOP)
log("read %s, top cell %s" % (INPUT, TOP))


def um(value):
    return int(round(value / dbu))


def layer_index(layer, datatype):
    return layout.find_layer(layer, datatype)


def flat(layer, datatype, near=None):
    index = layer_index(layer, datatype)
    if index is None:
        return pya.Region()
    if near is None:
        return pya.Region(top.begin_shapes_rec(index))
    iterator = pya.RecursiveShapeIterator(layout, top, index, near, True)
    return pya.Region(iterator) & near


fill_cells = []


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    fill_cells.append(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, FILL_DT)).insert(pya.Box(*[um(v) for v in box]))
    return cell


if SCOPE not in ("chip", "block"):
    fail("scope must be chip or block, not '%s'" % SCOPE)

# ----------------------------------------------------------------------------
# Die, seal ring and cell outlines
# ----------------------------------------------------------------------------
# A block (scope=block) takes front-end fill alone, inside its own outline,
# where no cell of its own is placed. Its metal is filled by the top, over it.
if SCOPE == "block":
    fill_boundary = pya.Region(top.bbox()).sized(-um(FEOL_SPACE + GRID))
    chip = pya.Region(top.bbox())
    METALS = []
    TOP_METALS = []
else:
    seal = flat(39, 0).merged()
    if seal.is_empty():
        fail("no EdgeSeal (39/0) under %s: the fill boundary is the seal ring's inner edge" % TOP)
    fill_boundary = seal.holes().merged()
    if fill_boundary.is_empty():
        fail("the seal ring has no inner edge")

    chip = flat(189, 0)
    if chip.is_empty():
        chip = flat(39, 4)
    if chip.is_empty():
        chip = pya.Region(top.bbox())
chip_area = chip.area() * dbu * dbu

# The seal ring is placed as a cell as large as the die. Its outline is not
# taken as a cell outline, or no front-end fill would be possible at all.
seal_index = layer_index(39, 0)
seal_cells = set()
if seal_index is not None:
    seal_cells = {index for index in top.each_child_cell()
                  if not layout.cell(index).begin_shapes_rec(seal_index).at_end()}

outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in seal_cells:
        continue
    outlines.insert(instance.bbox())
outlines.merge()
log("%d cell outlines merged, seal ring cells skipped: %d" % (outlines.count(), len(seal_cells)))

scratch = layout.create_cell("h2r_fill_scratch")


# Polygons that take no fill cell at all come back in the second region, not
# in the remaining parts, and must be handed on to the next stage as well.
def fill(region, cell, box, row_step, column_step, margin=None):
    if margin is None:
        scratch.fill_region(region, cell.cell_index(), box, row_step, column_step, None)
        return None
    parts = pya.Region()
    untouched = pya.Region()
    scratch.fill_region(region, cell.cell_index(), box, row_step, column_step, None,
                        parts, margin, untouched)
    return parts + untouched


class TileRegions(pya.TileOutputReceiver):

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.tiles[(ix, iy)] = obj.dup()


# ----------------------------------------------------------------------------
# Activ and GatPoly fill outside every cell outline
# ----------------------------------------------------------------------------

# Fill area
feol_area = fill_boundary - outlines.sized(um(CELL_MARGIN))
near = feol_area.sized(um(2.0))
feol_keep = pya.Region()
for layer, datatype, keep in FEOL_KEEP:
    shapes = flat(layer, datatype, near)
    feol_keep += shapes.sized(um(keep + GRID))
feol_area -= feol_keep
log("front-end fill area %.4f mm2" % (feol_area.area() * dbu * dbu * 1e-6))

# Fill cells
activ_pitch = ACTIV_SIZE + ACTIV_SPACE
pair_height = ACTIV_SIZE + FEOL_SPACE + POLY_HEIGHT
pair = fill_cell("h2r_fill_activ_poly", [
    (1, (0, 0, ACTIV_SIZE, ACTIV_SIZE)),
    (5, (0, ACTIV_SIZE + FEOL_SPACE, ACTIV_SIZE, pair_height)),
])
activ_small = fill_cell("h2r_fill_activ", [(1, (0, 0, ACTIV_SMALL, ACTIV_SMALL))])
poly_small = fill_cell("h2r_fill_poly", [(5, (0, 0, POLY_SMALL_W, POLY_SMALL_H))])

# Fill stages
feol_margin = pya.Vector(um(FEOL_SPACE + GRID), um(FEOL_SPACE + GRID))
left = fill(feol_area, pair, pya.Box(0, 0, um(ACTIV_SIZE), um(pair_height)),
            pya.Vector(um(activ_pitch), 0), pya.Vector(0, um(pair_height + FEOL_SPACE)),
            feol_margin)
left = fill(left, activ_small, pya.Box(0, 0, um(ACTIV_SMALL), um(ACTIV_SMALL)),
            pya.Vector(um(ACTIV_SMALL + ACTIV_SPACE), 0),
            pya.Vector(0, um(ACTIV_SMALL + ACTIV_SPACE)), feol_margin)
fill(left, poly_small, pya.Box(0, 0, um(POLY_SMALL_W), um(POLY_SMALL_H)),
     pya.Vector(um(POLY_SMALL_W + POLY_SPACE), 0), pya.Vector(0, um(POLY_SMALL_H + POLY_SPACE)))
log("front-end fill placed")

# ----------------------------------------------------------------------------
# Metal fill, tile by tile
# ----------------------------------------------------------------------------
def metal_free(layer, keep, wide_keep, trans_keep, shrink):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0, 0)
    processor.frame = top.dbbox()
    processor.tile_border(wide_keep + trans_keep, wide_keep + trans_keep)
    processor.input("area", fill_boundary)
    sources = []
    for datatype in (0, 2, 22, 24, 29):
        index = layer_index(layer, datatype)
        if index is not None:
            processor.input("m%d" % datatype, top.begin_shapes_rec(index))
            sources.append("m%d" % datatype)
    if "m0" not in sources:
        fail("no drawn shapes on layer %d/0" % layer)

    keepout = ["(%s).sized(%d)" % (" + ".join(sources), um(keep + GRID))]
    if wide_keep > keep:
        half = um(METAL_WIDE / 2)
        keepout.append("m0.sized(%d).sized(%d).sized(%d)" % (-half, half, um(wide_keep + GRID)))
    for name, (block_layer, block_datatype) in (("nofill", (layer, 23)), ("nometal", (160, 0)),
                                                 ("passiv", (9, 0))):
        index = layer_index(block_layer, block_datatype)
        if index is not None:
            processor.input(name, top.begin_shapes_rec(index))
            keepout.append("%s.sized(%d)" % (name, um(GRID)))
    index = layer_index(26, 0)
    if index is not None:
        processor.input("trans", top.begin_shapes_rec(index))
        keepout.append("trans.sized(%d)" % um(trans_keep + GRID))
    keepout = " + ".join(keepout)

    drawn = pya.Value(0.0)
    receiver = TileRegions()
    processor.output("drawn", drawn)
    processor.output("free", receiver)
    # Neighbouring tiles are filled independently, so each tile's area is
    # shrunk at its edges to keep fill across a tile edge far enough apart.
    processor.var("shrink", um(shrink))
    processor.queue("""
        _output(drawn, (m0 & _tile).area);
        _output(free, (area & _tile.sized(-shrink)) - (%s), false);
    """ % keepout)
    processor.execute("free area of %d" % layer)
    return receiver.tiles, drawn.value * dbu * dbu


report = []

for name, layer, *stages in METALS:
    tiles, drawn_area = metal_free(layer, METAL_KEEP, METAL_WIDE_KEEP, METAL_TRANS_KEEP, METAL_KEEP)
    squares = []
    for size, pitch in zip(stages[0::2], stages[1::2]):
        cell = fill_cell("h2r_fill_%s_%d" % (name.lower(), um(size)), [(layer, (0, 0, size, size))])
        squares.append((cell, pya.Box(0, 0, um(size), um(size)), um(pitch)))
    least_gap = min(pitch - size for size, pitch in zip(stages[0::2], stages[1::2]))
    margin = pya.Vector(um(least_gap), um(least_gap))
    for key in sorted(tiles):
        left = tiles[key]
        for number, (cell, box, pitch) in enumerate(squares):
            last = number == len(squares) - 1
            left = fill(left, cell, box, pya.Vector(pitch, 0), pya.Vector(0, pitch),
                        None if last else margin)
    report.append((name, layer, drawn_area))
    log("%s fill placed" % name)

for name, layer, keep, width, height, space in TOP_METALS:
    tiles, drawn_area = metal_free(layer, keep, keep, TOP_TRANS_KEEP, space / 2)
    plate = fill_cell("h2r_fill_%s" % name.lower(), [(layer, (0, 0, width, height))])
    for key in sorted(tiles):
        fill(tiles[key], plate, pya.Box(0, 0, um(width), um(height)),
             pya.Vector(um(width + space), 0), pya.Vector(0, um(height + space)))
    report.append((name, layer, drawn_area))
    log("%s fill placed" % name)

# ----------------------------------------------------------------------------
# Flatten into the top cell
# ----------------------------------------------------------------------------
# The optimized fill shifts rows of cells against each other, and the grid
# move adds up to 2 nm, so fill of one layer can come closer than its pitch.
# Of every pair closer than the spacing below, the second shape is dropped.
fill_layers = sorted({layer for _, layer, _ in report} | {1, 5})
spacing = {layer: FILL_SPACE for _, layer, *_ in METALS}
spacing.update({1: ACTIV_SPACE, 5: POLY_SPACE})
spacing.update({layer: space - GRID for _, layer, _, _, _, space in TOP_METALS})

fills = {}
for layer in fill_layers:
    shapes = pya.Region(scratch.begin_shapes_rec(layout.layer(layer, FILL_DT)))
    shapes.merged_semantics = False
    shapes = shapes.snapped(um(GRID), um(GRID))
    close = shapes.space_check(um(spacing[layer])).second_edges()
    fills[layer] = shapes.not_interacting(close)
    log("%d/%d: %d fill shapes, %d dropped for spacing" % (
        layer, FILL_DT, fills[layer].count(), shapes.count() - fills[layer].count()))

close = fills[1].separation_check(fills[5], um(FEOL_SPACE)).second_edges()
kept = fills[5].not_interacting(close)
log("5/%d: %d dropped for spacing to Activ fill" % (FILL_DT, fills[5].count() - kept.count()))
fills[5] = kept

added = {}
for layer in fill_layers:
    top.shapes(layout.layer(layer, FILL_DT)).insert(fills[layer])
    added[layer] = fills[layer].area() * dbu * dbu

layout.delete_cell_rec(scratch.cell_index())
for name in fill_cells:
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())

# ----------------------------------------------------------------------------
# Densities
# ----------------------------------------------------------------------------
def feol_drawn(layers):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.tile_origin(0, 0)
    processor.frame = top.dbbox()
    names = []
    for layer, datatype in layers:
        index = layer_index(layer, datatype)
        if index is not None:
            processor.input("l%d_%d" % (layer, datatype), top.begin_shapes_rec(index))
            names.append("l%d_%d" % (layer, datatype))
    if not names:
        return 0.0
    total = pya.Value(0.0)
    processor.output("total", total)
    processor.queue("_output(total, ((%s) & _tile).area);" % " + ".join(names))
    processor.execute("front-end area")
    return total.value * dbu * dbu


# Front-end fill that a block brought along counts as already present
report = [("Activ", 1, feol_drawn([(1, 0), (1, 20), (1, FILL_DT)]) - added[1]),
          ("GatPoly", 5, feol_drawn([(5, 0), (5, FILL_DT)]) - added[5])] + report

print("top_fill: layer       before %    fill %   total %")
for name, layer, drawn_area in report:
    print("top_fill: %-10s  %7.2f  %8.2f  %8.2f" % (
        name, 100 * drawn_area / chip_area, 100 * added[layer] / chip_area,
        100 * (drawn_area + added[layer]) / chip_area))

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
partial = os.path.join(os.path.dirname(os.path.abspath(OUTPUT)), ".partial." + os.path.basename(OUTPUT))
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
try:
    layout.write(partial, options)
    os.replace(partial, OUTPUT)
except (RuntimeError, OSError) as error:
    if os.path.exists(partial):
        os.remove(partial)
    fail("cannot write %s: %s" % (OUTPUT, error))
log("wrote " + OUTPUT)
