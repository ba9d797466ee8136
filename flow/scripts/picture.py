# Picture of the placed layout from its DEF: the cells by their M1, the SRAMs by their M4, the pins
# and the M9 straps
import re
import pya

lefs = []
with open(settings) as file:
    for line in file:
        found = re.match(r"set settings\((TECH_LEF|SC_LEF|ADDITIONAL_LEFS)\) \{(.*)\}", line)
        if found:
            lefs += found.group(2).split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

shown = ("M1", "M4", "M4.PIN", "M5.PIN", "M9", "OUTLINE")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 700, 1000)
