# Streams the final DEF to GDS with the layouts of the kit's cells and of the SRAM
# Usage: gds.py DEF TECHNOLOGY.lyt OUT.gds LEF... -- GDS...
import os
import sys

import klayout.db as db

def_file, technology_file, out_file = sys.argv[1:4]
rest = sys.argv[4:]
lef_files = rest[:rest.index("--")]
gds_files = rest[rest.index("--") + 1:]

# The reader looks for LEF files from the DEF's folder, so they are named here in full.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
abstracts = {layout.cell(index).name for index in top.each_child_cell()}

# Cell layouts replace the abstracts that the LEF gave
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
found = set()
for gds_file in gds_files:
    library = db.Layout()
    library.read(gds_file)
    found |= {cell.name for cell in library.each_cell()}
    layout.read(gds_file, cell_options)

missing = sorted(name for name in abstracts - found if not name.startswith("VIA_") and "_VIA" not in name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

# Cells of the libraries that the design does not use. prune_cell keeps subcells that the design still uses, since
# some library cells contain others.
placed = sum(1 for _ in top.each_inst())
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
kept = {layout.cell(index).name for index in top.each_child_cell()}
if kept != abstracts or sum(1 for _ in top.each_inst()) != placed:
    sys.exit("gds: cells lost while removing unused library cells: " + ", ".join(sorted(abstracts - kept)))

# Pin shapes (datatype 16) are drawn on the metal too (datatype 20), so that wires of the next level reach them.
for metal in range(68, 73):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pins))

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_file, save_options)
print(f"gds: {top.name} with {len(abstracts)} cells and vias, {len(gds_files)} libraries, written to {out_file}")
