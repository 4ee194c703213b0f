# Layout picture of a GDS for the run records, about 800 pixels wide
# klayout -zz -rd gds=GDS -rd out=PNG -r picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal, vias and the cell outlines only, so that the picture shows the routing and the floorplan
shown = {(67, 20), (68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layers.next()
cell_view = view.cellview(0)
box = cell_view.layout().top_cell().dbbox()
width = 800
height = max(1, int(round(width * box.height() / box.width())))
view.resize(width, height)
view.zoom_box(box)
view.save_image(out, width, height)
print(f"{out}: {width} x {height}")
