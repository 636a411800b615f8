#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

from drc_windows import rule_name

USAGE = """Run the flow's KLayout DRC deck on the kit's own cells.

Every cell of the given cell GDS files is placed once, 2 um from its
neighbours, and the deck runs on the result as the flow's `make drc` runs it.
The rules that fire are those the stock cells break by themselves. Cells
stand alone here, so rules that abutment satisfies in a row (select and well
widths of the small fillers) fire too.
"""

GAP = 2.0
ROW_LENGTH = 200.0


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell GDS files")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # PLACEMENT
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("kit_cells")
    x, y = 0.0, 0.0
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.top_cells():
            copy = layout.create_cell(cell.name)
            copy.copy_tree(cell)
            top.insert(db.DCellInstArray(copy.cell_index(), db.DTrans(db.DVector(x, y))))
            x += cell.dbbox().width() + GAP
            if x > ROW_LENGTH:
                x, y = 0.0, y + 2 * GAP
        x, y = 0.0, y + 2 * GAP
    gds = os.path.join(work, "kit_cells.gds")
    layout.write(gds)
    placed = top.child_instances()

    # DECK
    report = os.path.join(work, "kit_cells.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(work, "kit_cells.log"), "w") as log:
        status = subprocess.run([args.klayout, "-zz", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
                                 "-r", args.deck], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(report):
        print(f"drc_kit_cells: deck run failed ({status}), see {work}/kit_cells.log", file=sys.stderr)
        sys.exit(1)

    # RULES BY CELL
    database = rdb.ReportDatabase("")
    database.load(report)
    markers = collections.Counter()
    cells = collections.defaultdict(set)
    for item in database.each_item():
        name = rule_name(database.category_by_id(item.category_id()))
        markers[name] += 1
        cells[name].add(database.cell_by_id(item.cell_id()).name())
    print(f"{placed} kit cells, {sum(markers.values())} markers")
    print(f"{'rule':22s} {'markers':>8s} {'cells':>6s}  for example")
    for name in sorted(markers):
        print(f"{name:22s} {markers[name]:8d} {len(cells[name]):6d}  {', '.join(sorted(cells[name])[:2])}")


if __name__ == "__main__":
    main()
