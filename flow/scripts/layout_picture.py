# Picture of the routed layout from the GDS: signal and clock metal M2 to M7 in the kit's colours,
# the cells' own layers and the supply mesh above M7 hidden
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
shown = {20, 30, 40, 50, 60, 70}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.visible = properties.source_layer in shown
    properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(png, 700, 1000)
