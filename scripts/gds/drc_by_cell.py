#!/usr/bin/env python3
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

from kit_cells_gds import KitCellsError, read_library

OWN = "own geometry"


class ByCellError(Exception):
    pass


# DECK RULE NAMES
def deck_rule_patterns(deck_dir):
    """Rule names the deck can write, as patterns; names built in loops match any text in their place."""
    files = sorted(Path(deck_dir).rglob("*.drc"))
    if not files:
        raise ByCellError(f"no .drc files under {deck_dir}")
    output_call = re.compile(r"""output\w*\(\s*(?:\w+\s*,\s*){0,2}(['"])(.*?)\1""", re.S)
    patterns = set()
    for path in files:
        for match in output_call.finditer(path.read_text()):
            parts = re.split(r"#\{[^}]*\}", match.group(2))
            patterns.add("^" + ".+".join(re.escape(part) for part in parts) + "$")
    if not patterns:
        raise ByCellError(f"no rule names found in the decks under {deck_dir}")
    return [re.compile(pattern) for pattern in patterns]


# LAYOUT
class Layout:
    def __init__(self, gds_path, top_name, kit_libraries):
        if not Path(gds_path).is_file():
            raise ByCellError(f"missing layout {gds_path}")
        self.path = gds_path
        self.layout = db.Layout()
        try:
            self.layout.read(str(gds_path))
        except RuntimeError as error:
            raise ByCellError(f"cannot read layout {gds_path}: {error}") from error
        if not self.layout.has_cell(top_name):
            raise ByCellError(f"{gds_path}: no cell {top_name}")
        self.top = self.layout.cell(top_name)

        kit_names = set()
        for path in kit_libraries:
            try:
                library = read_library(path)
            except KitCellsError as error:
                raise ByCellError(f"kit {error}") from error
            kit_names |= {cell.name for cell in library.each_cell()}

        # Kit masters are the top cell's children that come from the kit libraries
        self.instances = []
        self.counts = collections.Counter()
        for instance in self.top.each_inst():
            name = instance.cell.name
            if name not in kit_names:
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                box = instance.cell.bbox().transformed(trans).to_dtype(self.layout.dbu)
                self.instances.append((box, name))
                self.counts[name] += 1
        if not self.instances:
            raise ByCellError(f"{gds_path}: no kit cell placed under {top_name}")
        self.masters = set(self.counts)
        self.instances.sort(key=lambda entry: entry[0].left)
        self.cache = {}

    def occurrences(self, name):
        """(trans to the top in um, the top's child it lies in) for every flat instance of the cell."""
        if name in self.cache:
            return self.cache[name]
        if name == self.top.name:
            result = [(db.DCplxTrans(), None)]
        else:
            cell = self.layout.cell(name)
            if cell is None:
                raise ByCellError(f"{self.path}: no cell {name}")
            iterator = db.RecursiveInstanceIterator(self.layout, self.top)
            iterator.targets = [cell.cell_index()]
            result = []
            while not iterator.at_end():
                path = iterator.path()
                first = path[0].inst().cell.name if path else iterator.inst_cell().name
                result.append((iterator.dtrans() * iterator.inst_dtrans(), first))
                iterator.next()
            if not result:
                raise ByCellError(f"{self.path}: cell {name} is not placed under {self.top.name}")
        self.cache[name] = result
        return result

    def place(self, box):
        """Kit master whose instance holds the box, the smallest if several do."""
        inside = []
        touching = []
        for instance_box, name in self.instances:
            if instance_box.left > box.right:
                break
            if instance_box.contains(box.p1) and instance_box.contains(box.p2):
                inside.append((instance_box.area(), name))
            elif instance_box.overlaps(box):
                touching.append(name)
        if inside:
            return min(inside)[1]
        if len(touching) == 1:
            return "across " + touching[0] + " edge"
        if touching:
            return "across several kit cells"
        return OWN


# REPORT
def load_report(path, deck_patterns):
    if not Path(path).is_file():
        raise ByCellError(f"missing report {path}")
    try:
        ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise ByCellError(f"unreadable report {path}: {error}") from error
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except RuntimeError as error:
        raise ByCellError(f"unreadable report {path}: {error}") from error

    for category in report.each_category():
        name = rule_name(category)
        if not any(pattern.match(name) for pattern in deck_patterns):
            raise ByCellError(f"{path}: rule {name} is not in the deck")
    return report


def rule_name(category):
    name = category.name()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        name = name[1:-1]
    return name


def item_box(item, path, rule):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_path():
            box += value.path().bbox()
    if box.empty():
        raise ByCellError(f"{path}: {rule} marker without geometry")
    return box


def stored_cell(report, item, path, top_name):
    """The layout cell a marker is stored in. A deep run's marker holds for every instance of its cell."""
    cell = report.cell_by_id(item.cell_id())
    if cell is None:
        raise ByCellError(f"{path}: marker in unknown cell id {item.cell_id()}")

    # A variant holds for some instances of its cell only, and the report does not say which
    if cell.variant():
        raise ByCellError(f"{path}: marker in variant {cell.qname()}, whose instances the report does not list")
    name = cell.layout_name() or cell.name()
    if name != top_name and not any(True for _ in cell.each_reference()):
        raise ByCellError(f"{path}: cell {name} has markers but no reference to {top_name}")
    return name


class Tally:
    def __init__(self):
        self.flat = collections.Counter()
        self.items = collections.Counter()
        self.examples = collections.defaultdict(list)

    def add_report(self, report, path, layout, top_name):
        if report.top_cell_name != top_name:
            raise ByCellError(f"{path}: top cell {report.top_cell_name}, expected {top_name}")
        for category in report.each_category():
            rule = rule_name(category)
            for item in report.each_item_per_category(category.rdb_id()):
                box = item_box(item, path, rule)
                stored = stored_cell(report, item, path, top_name)
                where = "top" if stored == top_name else ("kit cell " if stored in layout.masters else "cell ") + stored
                self.items[(rule, where)] += 1
                for trans, first in layout.occurrences(stored):
                    flat_box = box.transformed(trans)
                    place = first if first in layout.masters else layout.place(flat_box)
                    self.flat[(rule, place)] += 1
                    if len(self.examples[(rule, place)]) < 2:
                        self.examples[(rule, place)].append(flat_box)


def tally(report_paths, layout, top_name, deck_patterns):
    result = Tally()
    for path in report_paths:
        result.add_report(load_report(path, deck_patterns), path, layout, top_name)
    return result


# TABLES
def print_tables(title, result, layout):
    print(title)
    print()
    print("MARKERS BY RULE")
    print("Items are the report's markers as stored, once a cell; flat counts each instance of the cell.")
    items = collections.Counter()
    flat = collections.Counter()
    for (rule, _), count in result.items.items():
        items[rule] += count
    for (rule, _), count in result.flat.items():
        flat[rule] += count
    print(f"{'rule':32s} {'items':>9s} {'flat':>9s}")
    for rule in sorted(flat):
        print(f"{rule:32s} {items[rule]:9d} {flat[rule]:9d}")
    print(f"{'total':32s} {sum(items.values()):9d} {sum(flat.values()):9d}")
    print()

    print("MARKERS BY RULE AND CELL")
    print(f"{'rule':32s} {'cell':44s} {'flat':>9s}  examples in um")
    for key in sorted(result.flat):
        rule, place = key
        boxes = " ".join(box.to_s() for box in result.examples[key])
        print(f"{rule:32s} {place:44s} {result.flat[key]:9d}  {boxes}")
    print()

    print("ITEMS BY RULE AND THE CELL THEY ARE STORED IN")
    for (rule, where), count in sorted(result.items.items()):
        print(f"{rule:32s} {where:60s} {count:9d}")
    print()

    print("KIT CELL INSTANCES")
    for name in sorted(layout.counts):
        print(f"{name:44s} {layout.counts[name]:6d}")
    print()


def print_comparison(result, lone, lone_layout, layout):
    """Flat markers found against lone-cell markers times instances, per rule and cell."""
    lone_masters = {(rule, place): count for (rule, place), count in lone.flat.items() if place in lone_layout.masters}
    keys = sorted(set(result.flat) | set(lone_masters))
    print("COMPARISON WITH THE LONE KIT CELLS")
    print(f"{'rule':32s} {'cell':44s} {'lone':>6s} {'inst':>5s} {'expected':>9s} {'found':>9s}  verdict")
    for rule, place in keys:
        found = result.flat.get((rule, place), 0)
        if place in lone_layout.masters or place in layout.masters:
            lone_count = lone_masters.get((rule, place), 0)
            instances = layout.counts.get(place, 0)
            expected = lone_count * instances
            if expected == found:
                verdict = "kit cell alone"
            elif lone_count == 0:
                verdict = "not in the lone cell: own geometry or abutment"
            else:
                verdict = "differs from the lone cell"
            print(f"{rule:32s} {place:44s} {lone_count:6d} {instances:5d} {expected:9d} {found:9d}  {verdict}")
        else:
            print(f"{rule:32s} {place:44s} {'-':>6s} {'-':>5s} {'-':>9s} {found:9d}  own geometry")
    print()


def main():
    parser = argparse.ArgumentParser(description="Count KLayout DRC markers by rule and by the kit cell they lie in.")
    parser.add_argument("reports", nargs="+", help=".lyrdb reports of one layout")
    parser.add_argument("--gds", required=True, help="layout the reports were made on")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-library", action="append", default=[], required=True,
                        help="kit GDS whose cells count as kit cells; repeat for each")
    parser.add_argument("--deck-dir", required=True, help="folder of the DRC deck, for its rule names")
    parser.add_argument("--lone-report", action="append", default=[],
                        help="report on a layout with each kit cell once, to compare with")
    parser.add_argument("--lone-gds", help="layout of the lone-cell report")
    parser.add_argument("--lone-top", default="kit_cells")
    args = parser.parse_args()

    try:
        if bool(args.lone_report) != bool(args.lone_gds):
            raise ByCellError("--lone-report and --lone-gds go together")
        deck_patterns = deck_rule_patterns(args.deck_dir)
        layout = Layout(args.gds, args.top, args.kit_library)
        result = tally(args.reports, layout, args.top, deck_patterns)
        if args.lone_report:
            lone_layout = Layout(args.lone_gds, args.lone_top, args.kit_library)
            lone = tally(args.lone_report, lone_layout, args.lone_top, deck_patterns)
    except ByCellError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    print_tables(f"LAYOUT {args.gds} TOP {args.top}", result, layout)
    if args.lone_report:
        print_tables(f"LONE KIT CELLS {args.lone_gds} TOP {args.lone_top}", lone, lone_layout)
        print_comparison(result, lone, lone_layout, layout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
