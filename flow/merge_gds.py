import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts; a hardened block's first")
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without a layout")
parser.add_argument("--out", required=True)
parser.add_argument("--stamp-time", action="store_true", help="write the time of writing into the file, as the writer does by default")
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = arguments.map
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

# Cells are placed as empty references, so that each takes its layout from the GDS files alone.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

# A block's own layout already holds the kit's cells that it uses, so a later file
# may not add to a cell that has its layout.
for index, gds in enumerate(arguments.gds):
    gds_options = db.LoadLayoutOptions()
    if index > 0:
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(gds, gds_options)

errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_ghost_cell() or child.is_empty():
        if child.name in arguments.allow_empty:
            continue
        print(f"merge_gds: cell {child.name} has no layout")
        errors += 1

# only the design's own tree goes into the output
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(arguments.top).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"

# The writer stamps every library and structure with the time of writing, so two streams of
# one DEF would differ. Zero stamps make the file depend on the layout alone.
save_options.gds2_write_timestamps = arguments.stamp_time
output.write(arguments.out, save_options)
print(f"merge_gds: {arguments.out} with {output.cells()} cells, {errors} without layout")
sys.exit(1 if errors else 0)
