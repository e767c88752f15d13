#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ROUTED DESIGN
# Take no cell geometry from the LEF files. A cell stays empty until a GDS
# file fills it, so that a missing layout is caught below and not in the decks.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lefs
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Keep the first layout of a cell that is already filled, because a block's
# GDS also contains the kit's cells and their shapes would be doubled.
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, gds_options)

# Unused library cells
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

empty = [layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell()]
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
for name in empty:
    layout.cell(name).clear()

layout.write(args.out)
print(f"gds: {top.name} with {len(used) - 1} cells, {len(empty)} left empty ({', '.join(sorted(empty))})")
