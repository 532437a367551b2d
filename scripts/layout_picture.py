import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, png, width = sys.argv[1:5]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# signal metals only (met1 to met4 drawing); the cells' lower layers and the grid hide the routing at this scale
shown = {(68, 20), (69, 20), (70, 20), (71, 20)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, int(width), height)
print(f"layout picture: {png}, {width} x {height} pixels")
