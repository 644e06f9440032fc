#!/usr/bin/env python3
"""Final GDS from the routed DEF and the kit's cell layouts."""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="routed and filled DEF")
parser.add_argument("gds_file", help="GDS to write")
parser.add_argument("--top", required=True, help="top cell name")
parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in order")
parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
parser.add_argument("--block-gds", action="append", default=[], help="layouts of hardened blocks, whose cells replace those of the same name")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty (abstract macros)")
arguments = parser.parse_args()

# Read the DEF with the platform's layer map and absolute LEF paths
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"stream_gds: reading {arguments.def_file}")
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"stream_gds: FAIL, no cell {arguments.top} in {arguments.def_file}")

# Empty the cells that came from LEF, keeping the DEF's vias, so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in arguments.gds:
    print(f"stream_gds: merging {gds}")
    layout.read(gds)

# Take each block's cells whole. A block's own copies of the kit cells and vias
# overwrite the same-named cells, so that no shape is drawn twice.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in arguments.block_gds:
    print(f"stream_gds: merging block {gds}")
    layout.read(gds, block_options)

# Copy the top's tree alone, so that unused library cells stay out
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments.top)
result_top.copy_tree(top)

# Stop on a cell without layout unless it is an abstract macro
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"stream_gds: {cell.name} stays empty (abstract macro)")
    else:
        print(f"stream_gds: ERROR, {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(f"stream_gds: FAIL, {errors} cells have no layout")

# Write no date into the library and structure headers, so that an unchanged layout gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(arguments.gds_file, save_options)
print(f"stream_gds: wrote {arguments.gds_file} with {result.cells()} cells")
