# ----------------------------------------------------------------------------
# picture.py : floorplan and placement picture of the top
# ----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD"]

# Drawing order and colour of each kind of outline
colours = {
    "die":       0x202020,
    "partition": 0xc8c8c8,
    "keepout":   0xa0a0a0,
    "channel":   0xf0d890,
    "fence":     0xf8e0c8,
    "reserved":  0xe8b0e8,
    "tap":       0x909090,
    "logic":     0x90a8d8,
    "buffer":    0x30a040,
    "flop":      0x3050c0,
    "gate":      0xd02020,
    "pin":       0xd02020,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("duskwing")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}

with open(f"{build}/3_place.outlines") as outlines:
    for line in outlines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*(int(value) for value in corners)))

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
    props.dither_pattern = 1 if kind in ("die", "reserved") else 0
    view.set_layer_properties(iterator, props)
    iterator.next()

view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
width = 2400
view.save_image(f"{build}/reports/3_place.png", width, int(width * box.height() / box.width()) + 40)
