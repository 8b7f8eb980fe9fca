"""Count the distinct die windows that several drc runs of signoff checked.

Each run's drc folder holds one windowN.gds per checked window, with the
shapes that touch the window. A window is named by the die column and row
that hold the centre of its M3 shapes (layer 25/0), on a grid of COLUMNS by
ROWS windows over the die (the die outline is layer 235/0).
"""
import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("folders", nargs="+", help="drc folders of signoff runs")
args = parser.parse_args()

union = set()
for folder in args.folders:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    keys = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        die = db.Region(top.begin_shapes_rec(layout.find_layer(235, 0))).bbox().to_dtype(layout.dbu)
        metal = db.Region(top.begin_shapes_rec(layout.find_layer(25, 0))).bbox().to_dtype(layout.dbu)
        if die.empty() or metal.empty():
            sys.exit(f"drc_windows: {name} has no die outline or no M3 shape")
        column = int(metal.center().x / (die.width() / args.columns))
        row = int(metal.center().y / (die.height() / args.rows))
        keys.add((column, row))
    if len(keys) != len(files):
        sys.exit(f"drc_windows: {folder} has {len(files)} windows but {len(keys)} distinct places")
    print(f"{folder}: {len(files)} windows")
    union |= keys
print(f"distinct windows: {len(union)} of {args.columns * args.rows}")
