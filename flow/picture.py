# -----------------------------------------------------------------------------
# picture.py : placement picture from the placed outlines
# -----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD"]

# Drawing order and colour of each kind of outline
colours = {
    "die":     0x202020,
    "channel": 0xf0c040,
    "macro":   0x707070,
    "logic":   0x90a8d8,
    "buffer":  0x30a040,
    "tap":     0xb0b0b0,
    "flop":    0x3050c0,
    "gate":    0xd02020,
    "pin":     0xd02020,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ["DESIGN"])
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}

with open(f"{build}/3_place.outlines") as outlines:
    for line in outlines:
        kind, *corners = line.split()
        box = db.Box(*(int(value) for value in corners))
        top.shapes(layers[kind]).insert(box)
        if kind == "die":
            die = box

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()

iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    kind = layout.get_info(props.layer_index()).name
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(iterator, props)
    iterator.next()

view.max_hier()
view.zoom_fit()
height = 960
view.save_image(f"{build}/reports/3_place.png", int(height * die.width() / die.height()) + 40, height)
