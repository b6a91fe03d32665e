# Layout picture

import klayout.db as db
import klayout.lay as lay

# Variables from the command line (-rd): gds, lyp, out, width
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
cellview = view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Show the metal layers and cell outlines only, so that wells and implants do not hide the routing
shown = {67, 68, 69, 70, 71, 235}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype in (0, 20)
    view.set_layer_properties(layer, properties)
    layer.next()

# Draw the whole top cell at the given width
box = view.cellview(cellview).cell.dbbox()
pixels = int(width)
height = max(1, round(pixels * box.height() / box.width()))
view.save_image_with_options(out, pixels, height, 0, 0, 0, box, False)
print(f"picture: wrote {out}, {pixels} x {height} pixels")
