# DEF to GDS merge

import klayout.db as db

# Variables from the command line (-rd): def_file, lyt, lef, gds, out
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef.split()
options.lefdef_config.read_lef_with_def = False

# Read the routed design with the cells' abstracts
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"def2gds: read {def_file}, top cell {top.name}")

# Replace the abstracts by the cells' own layouts
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(gds, cells)

# Drop the library's cells that the design does not use
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# Every cell the design uses must now have a layout of its own
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    raise SystemExit(f"def2gds: {len(empty)} cells without layout, {empty[0]} first")

# Copy the top cell's pin shapes from datatype 16 to 20, so that wires of the next level join them
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 16:
        continue
    source = layout.layer(info.layer, 16)
    target = layout.layer(info.layer, 20)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1
print(f"def2gds: {copied} pin shapes copied to datatype 20")

saving = db.SaveLayoutOptions()
saving.format = "GDS2"
layout.write(out, saving)
print(f"def2gds: wrote {out}")
