"""Stream the routed block to GDS with the kit's cell and SRAM layouts."""

import argparse
import sys

import klayout.db as db

TOP_METAL_2 = 134

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Reader settings
# Every path is given in full, because the reader otherwise looks for LEF and map files beside the DEF and, failing
# that, drops the vias with a warning only.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 0
config.produce_cell_outlines = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Every placed cell must come from a layout, not from its LEF abstract
layouts = db.Layout()
for path in args.gds:
    layouts.read(path)
known = {cell.name for cell in layouts.each_cell()}
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
missing = sorted(placed - known)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, e.g. {missing[:5]}")

# Nothing of the block on TopMetal2
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOP_METAL_2 and not top.begin_shapes_rec(index).at_end():
        sys.exit(f"gds: shapes on TopMetal2 ({info})")

layout.write(args.out)
print(f"gds: {args.out}, {len(placed)} cell types under {args.top}")
