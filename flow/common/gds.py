# Stream a routed DEF to GDS

import sys

import pya

# Settings from the command line (-rd name=value)
def_file = globals()["def"]
out_file = globals()["out"]
technology_file = globals()["lyt"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()
empty_allowed = globals().get("empty", "")

# Read the layout with the cells' own drawings
# The technology gives the layer map. LEF and cell layouts are named with full paths,
# because relative ones would count from the DEF's folder.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_layout_files = cell_files
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file} with {len(cell_files)} cell layouts")

# Check that every cell has a drawing
# A macro whose layout was not found stays an empty cell, which would pass unnoticed.
top = layout.top_cell()
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(tuple(empty_allowed.split())):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells have no drawing: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: wrote {out_file}")
