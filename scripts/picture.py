# Layout picture of a stream
# Run as: klayout -zz -r scripts/picture.py -rd gds=FILE -rd out=PNG -rd width=PIXELS -rd lyp=FILE -rd layers="LAYER:RRGGBB ..."
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

colours = {}
for entry in layers.split():
    number, colour = entry.split(":")
    colours[int(number)] = int(colour, 16)


def paint(properties, colour):
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True


def paler(colour, share=0.6):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = [round(value + (255 - value) * share) for value in channels]
    return (red << 16) | (green << 8) | blue


# Find the drawn layers that placed blocks carry
# On the top, the top's own M7 crosses the upper row of slices so densely that at
# this scale it covers every pixel there, and the transparent layers mix to near
# black. Where blocks (cells with cells of their own) carry drawn layers, the top
# cell's own wires are moved to datatype 200 in memory and drawn in a paler tint of
# the same colours, so that the blocks' wiring shows through them.
layout = view.cellview(0).layout()
top = layout.top_cell()
in_blocks = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.is_leaf():
        continue
    for number in colours:
        index = layout.find_layer(number, 0)
        if index is not None and not cell.bbox_per_layer(index).empty():
            in_blocks.add(number)

# Show the listed routing layers only
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    layer = properties.source_layer
    properties.visible = layer in colours and properties.source_datatype == 0
    if properties.visible:
        paint(properties, colours[layer])
    view.set_layer_properties(node, properties)
    node.next()

# Draw the top cell's own wires in the paler tint
if in_blocks:
    for number, colour in colours.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        top.move(index, layout.layer(number, 200))
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/200@1"
        paint(properties, paler(colour))
        view.insert_layer(view.end_layers(), properties)
    print(f"picture: layers {sorted(in_blocks)} in placed blocks, the top cell's own wires drawn paler")

view.max_hier()
box = top.dbbox()
size = int(width)
height = int(size * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, size, height)
print(f"picture: wrote {out} ({size} x {height})")
