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

# Fold renamed copies of the cells
# A hardened block's stream brings its own copies of the kit's cells, which the
# reader renames (NAME$1) beside the ones that it already holds. Each copy must
# match its original in every layer, and its instances then point at the original.
originals = {}
parents = set()
for index in top.called_cells():
    copy = layout.cell(index)
    base, mark, number = copy.name.rpartition("$")
    original = layout.cell(base) if mark and number.isdigit() else None
    if original is None:
        continue
    for layer in layout.layer_indexes():
        if copy.shapes(layer).size() != original.shapes(layer).size() or \
                copy.bbox_per_layer(layer) != original.bbox_per_layer(layer):
            print(f"gds: {copy.name} differs from {base} on layer {layout.get_info(layer)}")
            sys.exit(1)
    originals[index] = original.cell_index()
    parents.update(copy.each_parent_cell())
for parent_index in parents:
    for instance in layout.cell(parent_index).each_inst():
        if instance.cell_index in originals:
            instance.cell_index = originals[instance.cell_index]
for index in originals:
    layout.delete_cell(index)
print(f"gds: folded {len(originals)} renamed copies of cells")

layout.write(out_file)
print(f"gds: wrote {out_file}")
