# ============================================================================
# stream_gds.py
# DEF to GDS with cell and macro layouts merged
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and macros")
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------
# LEF paths are given whole, since a technology file's LEF list counts from
# the DEF's folder and a DEF read from elsewhere loses its vias silently.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# Cells from the LEFs hold only pins and obstructions: empty them, keeping
# the vias, and read the real layouts over them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Copy the design's tree alone and check it
# ----------------------------------------------------------------------------
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(layout.cell(args.top))

# The kit's SRAMs hold a few empty placeholder cells in their own layouts
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed in {args.top}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors, no GDS written")

result.write(args.out)
print(f"stream_gds: {args.out}, {result.cells()} cells")
