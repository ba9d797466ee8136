# Picture of a placed layout: registers coloured by unit (flat synthesis keeps only their names),
# other cells grey, the SRAMs in black
import re
import pya

units = [
    ("input", r"^g_beam\\?\[\d\\?\]\.u_input"),
    ("queue", r"^g_beam\\?\[\d\\?\]\.u_queue"),
    ("insert", r"^g_beam\\?\[\d\\?\]\.u_(insert|lane)"),
    ("scheduler", r"^u_scheduler"),
    ("registers", r"^u_registers"),
]
colours = {"other": 0xc8c8c8, "input": 0x3070d0, "queue": 0x30a050, "insert": 0xe08020,
           "scheduler": 0xd02020, "registers": 0x9040c0, "sram": 0x202020, "outline": 0x000000}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
layers = {name: picture.layer(number, 0) for number, name in enumerate(colours)}

with open(boxes) as file:
    for line in file:
        name, master, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if name == "die":
            canvas.shapes(layers["outline"]).insert(box)
        elif master.startswith("fakeregfile"):
            canvas.shapes(layers["sram"]).insert(box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            unit = next((unit for unit, pattern in units if re.search(pattern, name)), "other")
            canvas.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 560, 800)
