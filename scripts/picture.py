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

# Show the routing layers only
# The supply mesh on M8 and M9 covers the whole die, so it is hidden.
colours = {}
for entry in layers.split():
    number, colour = entry.split(":")
    colours[int(number)] = int(colour, 16)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    layer = properties.source_layer
    properties.visible = layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
        properties.transparent = True
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
cell = view.cellview(0).layout().top_cell()
box = cell.dbbox()
size = int(width)
height = int(size * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, size, height)
print(f"picture: wrote {out} ({size} x {height})")
