# GDS of a routed level

import argparse
import os
import sys

import klayout.db as db


def fail(text):
    print(f"gds: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF purposes")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
parser.add_argument("--cells", action="append", default=[], help="GDS of the cells and macros")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.tech, args.map, *args.lef, *args.cells]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Read the DEF with placeholders for every cell, by the kit's layer map
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"the DEF has no cell {args.top}")
print(f"gds: {args.def_file} read")

# Load the cells' own layouts into the placeholders, and note those that the kit leaves empty.
# A hardened level's GDS holds the kit's cells again, so the first layout of a cell is kept.
empty_in_kit = set()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.cells:
    library = db.Layout()
    library.read(path)
    empty_in_kit |= {cell.name for cell in library.each_cell() if cell.is_empty()}
    layout.read(path, merge)
    print(f"gds: {path} merged")

# Drop library cells that the level does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The top's pins must be drawn on their metal too, so that wires of the level above join them
pin_shapes = 0
for info in layout.layer_infos():
    if info.datatype != 2:
        continue
    pins = db.Region(top.shapes(layout.layer(info)))
    pin_shapes += pins.count()
    bare = pins - db.Region(top.shapes(layout.layer(db.LayerInfo(info.layer, 0))))
    if not bare.is_empty():
        fail(f"{bare.count()} pin shapes on {info.layer}/2 have no metal on {info.layer}/0")
print(f"gds: {pin_shapes} pin shapes, all on their metal")

# Every cell below the top must have a layout, but for those the kit ships empty
missing = [layout.cell(index).name for index in top.called_cells()
           if layout.cell(index).is_empty() and layout.cell(index).name not in empty_in_kit]
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
if len(layout.top_cells()) != 1:
    fail(f"{len(layout.top_cells())} top cells: {' '.join(cell.name for cell in layout.top_cells())}")

# Every component of the DEF must be placed, vias aside
with open(args.def_file) as channel:
    components = next((int(line.split()[1]) for line in channel if line.startswith("COMPONENTS ")), None)
cells = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))
if components is None or cells != components:
    fail(f"{cells} cell instances in the GDS, {components} components in the DEF")
print(f"gds: {cells} cell instances, as in the DEF, none of them empty")

# Write without timestamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds: wrote {args.out}, {layout.cells()} cells, top {args.top}")
