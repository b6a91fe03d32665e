# Top level GDS merge

import os
import sys

import klayout.db as db

definition = os.environ["MERGE_DEF"]
output = os.environ["MERGE_OUT"]
lef_files = os.environ["MERGE_LEFS"].split()
gds_files = os.environ["MERGE_GDS"].split()
pin_cells = os.environ["MERGE_PIN_CELLS"].split()
metals = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Read the DEF and the macros' GDS
for path in [definition] + lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")
technology = db.Technology()
technology.load(os.environ["KIT_LYT"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"gds: read {definition}, top cell {top.name}")

# Check that every cell has a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells without a layout, {sorted(empty)[:5]} first")

# Copy partition pins to the drawing layers, where the top's wires end
for name in pin_cells:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: no cell {name} to copy pins in")
    copied = 0
    for metal in metals:
        gds_layer = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}[metal]
        source = layout.find_layer(gds_layer, 16)
        if source is None:
            continue
        target = layout.layer(gds_layer, 20)
        shapes = cell.shapes(source)
        copied += shapes.size()
        cell.shapes(target).insert(shapes)
    if copied == 0:
        sys.exit(f"gds: {name} has no pin shapes on datatype 16")
    print(f"gds: {copied} pin shapes of {name} copied from datatype 16 to 20")

layout.write(output)
print(f"gds: wrote {output}, {len(list(top.called_cells()))} cells below {top.name}")
