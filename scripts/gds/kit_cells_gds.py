#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db


class KitCellsError(Exception):
    pass


# DEF MASTERS
def read_def_masters(def_path):
    """Instance count per master from the COMPONENTS section."""
    masters = collections.Counter()
    in_components = False
    found_end = False
    statement = ""
    with open(def_path) as def_file:
        for line in def_file:
            if not in_components:
                if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
                    in_components = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                found_end = True
                break
            statement += line
            if ";" not in line:
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                raise KitCellsError(f"{def_path}: unparsed COMPONENTS statement: {' '.join(fields)[:200]}")
            masters[fields[2]] += 1
    if not in_components or not found_end:
        raise KitCellsError(f"{def_path}: no complete COMPONENTS section")
    if not masters:
        raise KitCellsError(f"{def_path}: COMPONENTS section is empty")
    return masters


# LIBRARIES
def read_library(path):
    if not Path(path).is_file():
        raise KitCellsError(f"missing library {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise KitCellsError(f"cannot read library {path}: {error}") from error
    return layout


def cell_names(layout):
    return {layout.cell(index).name for index in layout.each_cell_bottom_up()}


# KIT CELLS LAYOUT
def build(masters, libraries, known_libraries, top_name, spacing):
    """One instance of every DEF master found in the libraries, in a row."""
    sources = [(path, read_library(path)) for path in libraries]
    known = set()
    for path in known_libraries:
        known |= cell_names(read_library(path))
    for _, source in sources:
        known |= cell_names(source)
    missing = sorted(name for name in masters if name not in known)
    if missing:
        raise KitCellsError("DEF masters found in no library: " + " ".join(missing))

    target = db.Layout()
    target.dbu = 0.001
    top = target.create_cell(top_name)
    placed = []
    cursor = 0
    for path, source in sources:
        if abs(source.dbu - target.dbu) > 1e-12:
            raise KitCellsError(f"{path}: database unit {source.dbu} um, expected {target.dbu} um")
        used = sorted(name for name in masters if name in cell_names(source))
        if not used:
            raise KitCellsError(f"{path}: none of its cells is used in the DEF")
        for name in used:
            if target.has_cell(name):
                raise KitCellsError(f"{name} is in more than one library")
            cell = target.create_cell(name)
            cell.copy_tree(source.cell(name))
            box = cell.bbox()
            if box.empty():
                raise KitCellsError(f"{path}: cell {name} has no shapes")

            # Origins on a whole micron, so that no placement moves a kit shape off the 5 nm grid
            x = -((box.left - cursor) // 1000) * 1000
            y = -(box.bottom // 1000) * 1000
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y)))
            placed.append((name, masters[name], x, box.width(), box.height()))
            cursor = x + box.right + spacing
    return target, placed


def main():
    parser = argparse.ArgumentParser(description="Place each kit cell the DEF uses once, as the kit ships it.")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose COMPONENTS name the masters")
    parser.add_argument("--library", action="append", default=[], required=True,
                        help="kit GDS whose used cells are placed; repeat for each")
    parser.add_argument("--known", action="append", default=[],
                        help="kit GDS whose cells are used but not placed, such as the standard cells")
    parser.add_argument("--top", default="kit_cells")
    parser.add_argument("--spacing", type=float, default=200.0, help="gap between cells in um")
    args = parser.parse_args()

    try:
        if not Path(args.def_path).is_file():
            raise KitCellsError(f"missing DEF {args.def_path}")
        masters = read_def_masters(args.def_path)
        layout, placed = build(masters, args.library, args.known, args.top, round(args.spacing * 1000))
    except KitCellsError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    layout.write(args.output)

    # SUMMARY
    print(f"{'cell':40s} {'in DEF':>7s} {'x um':>9s} {'width um':>9s} {'height um':>9s}")
    for name, count, x, width, height in placed:
        print(f"{name:40s} {count:7d} {x / 1000:9.3f} {width / 1000:9.3f} {height / 1000:9.3f}")
    print(f"wrote {args.output}: {len(placed)} cells under {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
