import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1:]

# one layer for each kind of object in the box list that the timing report writes
kinds = {"die": 0x000000, "blockage": 0xe8e0c0, "cell": 0x5070c0, "flop": 0x30a040, "macro": 0xb04040, "pin": 0x000000}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("malekula_dce")
layers = {kind: layout.layer(db.LayerInfo(number, 0, kind)) for number, kind in enumerate(kinds)}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        if kind == "die":
            edge = box.width() // 400
            frame = db.Region(box) - db.Region(box.enlarged(-edge, -edge))
            top.shapes(layers[kind]).insert(frame)
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    layout.write(f"{folder}/boxes.oas")
    view.load_layout(f"{folder}/boxes.oas", True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    kind = list(kinds)[properties.source_layer]
    properties.fill_color = kinds[kind]
    properties.frame_color = 0x000000 if kind in ("die", "macro") else kinds[kind]
    properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(image, 1500, 1000)
