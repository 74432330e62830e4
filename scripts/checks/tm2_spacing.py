#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="")
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space to them, um")
    parser.add_argument("--run", type=float, default=50.0, help="over parallel runs longer than this, um")
    return parser.parse_args()


def main():
    options = arguments()
    if not os.path.isfile(options.gds):
        print("FAIL tm2 spacing: %s missing" % options.gds)
        return 1
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print("FAIL tm2 spacing: cannot read %s: %s" % (options.gds, error))
        return 1

    if options.top:
        top = layout.cell(options.top)
        if top is None:
            print("FAIL tm2 spacing: no cell %s in %s" % (options.top, options.gds))
            return 1
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print("FAIL tm2 spacing: %d top cells in %s; name one" % (len(tops), options.gds))
            return 1
        top = tops[0]

    number, datatype = (int(part) for part in options.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print("FAIL tm2 spacing: no layer %s in %s" % (options.layer, options.gds))
        return 1
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print("FAIL tm2 spacing: layer %s of %s is empty" % (options.layer, top.name))
        return 1

    # Shrinking by half the width and growing back keeps only the parts wider than the width. Of
    # the spaces under the limit over a long enough run, those with an edge on a wide part count.
    half = int(round(options.width / 2.0 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    limit = int(round(options.space / dbu))
    run = int(round(options.run / dbu)) + 1
    spaces = metal.space_check(limit, False, db.Region.Projection, None, run, None)
    errors = db.EdgePairs()
    for pair in spaces.each():
        if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty():
            errors.insert(pair)

    print("tm2 spacing: %s, cell %s, layer %s: %d shapes, %d wider than %.1f um" % (
        options.gds, top.name, options.layer, metal.count(), wide.count(), options.width))
    for pair in list(errors.each())[:20]:
        box = pair.bbox()
        print("  %.3f um at (%.2f, %.2f) to (%.2f, %.2f)" % (pair.distance() * dbu, box.left * dbu, box.bottom * dbu,
                                                              box.right * dbu, box.top * dbu))
    if errors.count():
        print("FAIL tm2 spacing: %d places closer than %.1f um to a line wider than %.1f um over more than %.0f um" % (
            errors.count(), options.space, options.width, options.run))
        return 1
    print("PASS tm2 spacing: no line within %.1f um of a line wider than %.1f um over more than %.0f um" % (
        options.space, options.width, options.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
