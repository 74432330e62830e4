import argparse
import fnmatch
import sys
import time

import klayout.db as db

from northeast_square import square_from_def

parser = argparse.ArgumentParser(description="Activ, GatPoly and metal fill inside the seal ring")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

start = time.time()


def report(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
if top is None or [cell.name for cell in layout.top_cells()] != [args.top]:
    sys.exit(f"fill: {args.input} must hold {args.top} as its only top cell")
if any(cell.name.startswith("FILL_") for cell in layout.each_cell()):
    sys.exit(f"fill: {args.input} is filled already")


def um(value):
    return int(round(value / layout.dbu))


# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PASSIV = (9, 0)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
EDGE_SEAL = (39, 0)
DFPAD = (41, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL, NOFILL, SLIT, PIN = 22, 23, 24, 2

# Macros are kept out of fill on every layer they draw on rather than flattened, which would take
# millions of shapes into each boolean.
MACRO_CELLS = "RM_IHPSG13_*"

# SPACINGS IN UM
# The kit's rules with some margin: Seal.b 4.9 to the seal ring, AFil.c, GFil.d and GFil.e 1.1, Pad.d1R 11.2
# from a pad opening to Activ, MFil.c 0.42 (the platform's fill keeps 1.0), TM1Fil.c and TM2Fil.c 3.0, and
# M1Fil.d 1.0 and TM1Fil.d 4.9 from TRANS.
SEAL_SPACE = 6.0
FEOL_SPACE = 1.2
PAD_FEOL_SPACE = 11.2
PAD_METAL_SPACE = 3.0
METAL_SPACE = 1.0
METAL_TRANS_SPACE = 1.0
TOP_METAL_SPACE = 3.5
TOP_METAL_TRANS_SPACE = 4.9


# NORTHEAST SQUARE
# The floor plan keeps the die's northeast corner clear for the analog monitor block and puts an obstruction
# over it on every routing layer, and the fill takes the square from those obstructions in the DEF. Fill
# stays as far from the square's edge as from drawn shapes, so that the block may be drawn up to that edge.
try:
    square_box, _ = square_from_def(args.def_file)
except ValueError as error:
    sys.exit(f"fill: {error}")
square = db.Region(db.DBox(*square_box).to_itype(layout.dbu))
report(f"northeast square {square.bbox().to_dtype(layout.dbu)} from {args.def_file}, left out of the fill")


def shapes(spec, depth=None, skip=()):
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    for pattern in skip:
        iterator.unselect_cells(pattern)
    if depth is not None:
        iterator.max_depth = depth
    return db.Region(iterator)


# SEAL RING
seal_cells = [layout.cell(index) for index in top.each_child_cell()
              if layout.find_layer(*EDGE_SEAL) is not None
              and not layout.cell(index).bbox(layout.find_layer(*EDGE_SEAL)).empty()]
if len(seal_cells) != 1:
    sys.exit(f"fill: expected one seal ring cell under {args.top}, found {len(seal_cells)}")
seal_cell = seal_cells[0]

inside = shapes(EDGE_SEAL).merged().holes().sized(-um(SEAL_SPACE))
if inside.is_empty():
    sys.exit("fill: the seal ring encloses no area")
chip_area = top.bbox().area()
report(f"seal ring {seal_cell.name}, fill area inside it {inside.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# CELL OUTLINES
outlines = db.Region()
macro_instances = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or cell.cell_index() == seal_cell.cell_index():
        continue
    outlines.insert(instance.bbox())
    if fnmatch.fnmatch(cell.name, MACRO_CELLS):
        macro_instances.append(instance)
outlines.merge()

pads = (shapes(PASSIV, skip=[seal_cell.name]) + shapes(DFPAD, skip=[seal_cell.name])).merged()
transistor_marks = shapes(TRANS, skip=[MACRO_CELLS])
report(f"{top.child_instances()} instances, {len(macro_instances)} macros, {pads.count()} pad openings")


def macro_outlines(spec):
    index = layout.find_layer(*spec)
    region = db.Region()
    if index is None:
        return region
    for instance in macro_instances:
        if not instance.cell.bbox(index).empty():
            region.insert(instance.bbox())
    return region


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for spec, box in boxes:
        cell.shapes(layout.layer(*spec)).insert(db.DBox(*box).to_itype(layout.dbu))
    return cell


# A pattern is a cell of footprint size x size whose shapes keep half the fill-to-fill spacing or more from
# the footprint's edge. Footprints that touch then keep the spacing whichever polygon of the fill area they
# landed in, so fill_region may pick an origin of its own for each polygon. The keep-out around what is
# drawn shrinks by the same inset.
# Those origins fall on the 1 nm database grid, and the kit's deck wants 5 nm: the fill goes into the area
# less one grid step and every placement is then rounded to the grid.
GRID = 0.005


def fill_with(region, patterns):
    grid = um(GRID)
    remaining = region.sized(-grid)
    for cell, size in patterns:
        step = um(size)
        top.fill_region(remaining, cell.cell_index(), db.Box(0, 0, step, step), db.Vector(step, 0),
                        db.Vector(0, step), None, remaining, db.Vector(0, 0), None)
    cells = {cell.cell_index() for cell, size in patterns}
    for instance in [instance for instance in top.each_inst() if instance.cell_index in cells]:
        array = instance.cell_inst
        offset = array.trans.disp
        array.trans = db.Trans(db.Vector(grid * round(offset.x / grid), grid * round(offset.y / grid)))
        instance.cell_inst = array


def fill_share(cells, spec):
    index = layout.layer(*spec)
    area = 0
    for cell in cells:
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        area += db.Region(cell.shapes(index)).area() * placed
    return 100.0 * area / chip_area


# ACTIV AND GATPOLY
# Two GatPoly bars cross each Activ square with 0.25 um end caps, as in the kit's own pattern: the cells
# leave little room, and in it both layers must add about five points of the chip's density. GatPoly bars
# keep 0.9 um from each other, Activ squares 1.4 um.
FEOL_INSET = 0.45
feol_large = fill_cell("FILL_FEOL_LARGE", [((ACTIV[0], FILL), (0.7, 0.7, 4.3, 4.3)),
                                           ((GATPOLY[0], FILL), (0.45, 0.45, 4.55, 2.05)),
                                           ((GATPOLY[0], FILL), (0.45, 2.95, 4.55, 4.55))])
feol_small = fill_cell("FILL_FEOL_SMALL", [((ACTIV[0], FILL), (0.7, 0.7, 1.9, 1.9)),
                                           ((GATPOLY[0], FILL), (0.45, 0.45, 2.15, 2.15))])

# Keep-out
feol_block = outlines.sized(um(FEOL_SPACE - FEOL_INSET))
for spec in (ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK, NWELL, NBULAY, TRANS, PWELL_BLOCK):
    feol_block += shapes(spec, depth=0).sized(um(FEOL_SPACE - FEOL_INSET))
feol_block += transistor_marks.sized(um(FEOL_SPACE - FEOL_INSET))
feol_block += pads.sized(um(PAD_FEOL_SPACE - FEOL_INSET))
feol_block += shapes((ACTIV[0], NOFILL)) + shapes((GATPOLY[0], NOFILL))
feol_block += square.sized(um(FEOL_SPACE - FEOL_INSET))
feol_region = inside - feol_block
report(f"Activ and GatPoly fill area {feol_region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# Fill
fill_with(feol_region, [(feol_large, 5.0), (feol_small, 2.6)])
report(f"Activ fill {fill_share([feol_large, feol_small], (ACTIV[0], FILL)):.2f} % of the chip, "
       f"GatPoly fill {fill_share([feol_large, feol_small], (GATPOLY[0], FILL)):.2f} %")

# METALS
# Metal1 fill stays out of every cell, the layer the cells wire themselves in; the other metals run over
# the cells at their spacing from what is drawn.
# Metal1 to Metal5 are also held to 25% in every 800 x 800 um window (MFil.h), and the empty square takes
# 47% of the window in the die's northeast corner, where M2Fil.h found Metal2 at 23.4% on r45 with the usual
# patterns. In that window these layers take patterns 0.6 um apart, which the kit's 0.42 um between fill
# shapes allows, in place of 1.4 um.
DENSITY_WINDOW = 800.0
corner = square.bbox().p2
corner_window = db.Region(db.Box(corner.x - um(DENSITY_WINDOW), corner.y - um(DENSITY_WINDOW), corner.x, corner.y))

for name, number in METALS.items():
    # Patterns
    if name.startswith("TopMetal"):
        space, trans_space = TOP_METAL_SPACE, TOP_METAL_TRANS_SPACE
        large = fill_cell(f"FILL_{name.upper()}_LARGE", [((number, FILL), (1.6, 1.6, 9.6, 9.6))])
        small = fill_cell(f"FILL_{name.upper()}_SMALL", [((number, FILL), (1.6, 1.6, 6.6, 6.6))])
        areas = [(inside, 1.6, [(large, 11.2), (small, 8.2)])]
    else:
        space, trans_space = METAL_SPACE, METAL_TRANS_SPACE
        large = fill_cell(f"FILL_{name.upper()}_LARGE", [((number, FILL), (0.7, 0.7, 4.1, 4.1))])
        small = fill_cell(f"FILL_{name.upper()}_SMALL", [((number, FILL), (0.7, 0.7, 1.9, 1.9))])
        dense_large = fill_cell(f"FILL_{name.upper()}_DENSE_LARGE", [((number, FILL), (0.3, 0.3, 4.5, 4.5))])
        dense_small = fill_cell(f"FILL_{name.upper()}_DENSE_SMALL", [((number, FILL), (0.3, 0.3, 1.5, 1.5))])
        areas = [(inside - corner_window, 0.7, [(large, 4.8), (small, 2.6)]),
                 (inside & corner_window, 0.3, [(dense_large, 4.8), (dense_small, 1.8)])]

    # Keep-out
    skip = [MACRO_CELLS, seal_cell.name] + (["sg13g2_*"] if number == 8 else [])
    drawn = shapes((number, 0), skip=skip) + shapes((number, PIN), skip=skip) + macro_outlines((number, 0))
    near = [(drawn, space), (transistor_marks, trans_space), (pads, PAD_METAL_SPACE), (square, space)]
    if number == 8:
        near.append((outlines, space))
    marked = shapes((number, NOFILL)) + shapes((number, SLIT)) + shapes(NO_METAL_FILL)

    # Fill
    cells = []
    for area, inset, patterns in areas:
        block = marked.dup()
        for region, distance in near:
            block += region.sized(um(distance - inset))
        fill_with(area - block, patterns)
        cells += [cell for cell, size in patterns]
    report(f"{name} fill {fill_share(cells, (number, FILL)):.2f} % of the chip")

# OUTPUT
layout.write(args.output)
report(f"wrote {args.output}")
