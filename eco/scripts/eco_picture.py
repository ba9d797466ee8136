# Picture of the ECO's cells on the final layout: cells that the start database does not have in red,
# the others grey, the SRAMs black
import pya

with open(release) as file:
    release_cells = {line.strip() for line in file if line.strip()}

colours = {"other": 0xd0d0d0, "eco": 0xe02020, "sram": 0x202020, "outline": 0x000000}
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
layers = {name: picture.layer(number, 0) for number, name in enumerate(colours)}

added = 0
with open(boxes) as file:
    for line in file:
        name, master, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if name == "die":
            canvas.shapes(layers["outline"]).insert(box)
        elif master.startswith("fakeregfile"):
            canvas.shapes(layers["sram"]).insert(box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = "other" if name in release_cells else "eco"
            added += kind == "eco"
            canvas.shapes(layers[kind]).insert(box)
if added == 0:
    raise SystemExit("eco_picture: no ECO cells found")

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
print(f"eco_picture: {added} ECO cells drawn")
