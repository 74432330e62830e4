import argparse
import fnmatch
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gds"))
from northeast_square import ROUTING_LAYERS, square_from_def

parser = argparse.ArgumentParser(description="Nothing of ours in the northeast square but the seal ring and pad ring")
parser.add_argument("gds")
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

failures = 0


def result(passed, item, message):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} square {item}: {message}")
    failures += 0 if passed else 1


for path in (args.def_file, args.gds):
    if not os.path.isfile(path):
        result(False, "files", f"{path} missing")
        sys.exit(1)

# SQUARE FROM THE DEF
try:
    square_box, die_box = square_from_def(args.def_file)
except ValueError as error:
    result(False, "bounds", str(error))
    sys.exit(1)
square_microns = db.DBox(*square_box)
die_microns = db.DBox(*die_box)
result(True, "bounds", f"{square_microns} um on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} in {args.def_file}")

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    result(False, "files", f"cannot read {args.gds}: {error}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    result(False, "files", f"{len(tops)} top cells in {args.gds}")
    sys.exit(1)
top = tops[0]
square = square_microns.to_itype(layout.dbu)
die = die_microns.to_itype(layout.dbu)


def microns(box):
    return box.to_dtype(layout.dbu)


# INSTANCES
# An array counts once, with the box of its placements in the square.
placed = []
for instance in top.each_overlapping_inst(square):
    cell_box = instance.cell.bbox()
    boxes = [cell_box.transformed(trans) for trans in instance.cell_inst.each_cplx_trans()]
    overlapping = [box for box in boxes if box.overlaps(square)]
    if overlapping:
        union = db.Box()
        for box in overlapping:
            union += box
        placed.append((instance, union, len(overlapping), len(boxes)))

# Seal ring and pad ring
# The corner cell sits in the square with the fillers of the north and east rows on either side of it, and
# one filler of each row crosses the square's edge. A filler counts as the pad ring's if it lies in one of
# the corner cell's two rows.
edge_seal = layout.find_layer(39, 0)
seal_cells = {index for index in top.each_child_cell()
              if edge_seal is not None and not layout.cell(index).bbox(edge_seal).empty()}
corners = [box for instance, box, count, total in placed if instance.cell.name == "sg13g2_Corner"]
result(len(corners) == 1, "pad ring corner",
       f"{len(corners)} sg13g2_Corner in the square" + "".join(f", at {microns(box)}" for box in corners))

row = corners[0] if len(corners) == 1 else None
kept = {}
misses = 0
for instance, box, count, total in placed:
    name = instance.cell.name
    in_row = row is not None and ((box.bottom >= row.bottom and box.top <= row.top)
                                  or (box.left >= row.left and box.right <= row.right))
    pad_ring = row is not None and (name == "sg13g2_Corner" or (fnmatch.fnmatch(name, "sg13g2_Filler*") and in_row))
    if instance.cell_index in seal_cells or pad_ring:
        kept[name] = kept.get(name, 0) + 1
        continue
    placements = f", {count} of its {total} placements" if total > 1 else ""
    result(False, "instance", f"{name} at {microns(box)}{placements}")
    misses += 1
result(misses == 0, "instances",
       f"{misses} of ours in the square, kept "
       + (", ".join(f"{name} {count}" for name, count in sorted(kept.items())) or "none"))

# TOP-LEVEL SHAPES
# The die outline that the DEF reader draws on 189/4 covers the whole die and is no shape of ours.
square_region = db.Region(square)
misses = 0
outlines = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.each_touching_shape(index, square):
        if shape.is_text():
            point = shape.text_pos
            overlaps = square.left < point.x < square.right and square.bottom < point.y < square.top
        elif (info.layer, info.datatype) == (189, 4) and shape.bbox() == die and shape.polygon.is_box():
            outlines += 1
            continue
        else:
            overlaps = not (db.Region(shape.polygon) & square_region).is_empty()
        if overlaps:
            result(False, "shape", f"{info.layer}/{info.datatype} at {microns(shape.bbox())}")
            misses += 1
result(misses == 0, "shapes", f"{misses} top-level shapes in the square"
       + (", the die outline on 189/4 aside" if outlines else ""))

sys.exit(1 if failures else 0)
