#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed block to GDS with the kit's cell and macro layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ROUTED BLOCK
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# CELL AND MACRO LAYOUTS
# The abstracts that the DEF reader made from LEF are replaced by the kit's layouts of the same names.
abstracts = {layout.cell(index).name for index in top.each_child_cell()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, merge)
missing = sorted(name for name in abstracts if layout.cell(name) is None or layout.cell(name).is_empty())
if missing:
    sys.exit(f"no layout for {len(missing)} cells, first {missing[:5]}")

# PIN SHAPES
# The DEF reader puts pins on datatype 16 only; the top's wires join a pin on its drawing layer (datatype
# 20), so every pin shape of the top cell is copied there.
copied = 0
for layer_number in (68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(layer_number, 16)
    if pin_layer is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing).insert(shape)
        copied += 1
if copied == 0:
    sys.exit("no pin shapes found on datatype 16")

# The kit's library brings every one of its cells as a top cell; only the block's tree is written.
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"{args.out}: {len(abstracts)} cell kinds, {copied} pin shapes copied to datatype 20")
