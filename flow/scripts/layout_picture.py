# Picture of the routed layout from the GDS: signal metal M2 to M4 in the kit's colours. M5 to M9
# carry the supply straps, whose density at the SRAMs hides the signal wiring, and are left out
# with the cells' own layers.
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
colours = {20: 0x1f4e9c, 30: 0x2e8b57, 40: 0xc0392b}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.visible = properties.source_layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
    properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(png, 700, 1000)
