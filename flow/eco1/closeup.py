# -----------------------------------------------------------------------------
# closeup.py : picture of the ECO's cells beside the register file
# -----------------------------------------------------------------------------

import json
import os

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD"]
platform = os.environ["PLATFORM_DIR"]

with open(f"{build}/reports/eco1_cells.txt") as handle:
    boxes = [[float(value) for value in line.split()[2:6]] for line in handle if line.strip()]
assert boxes, "no ECO cells listed"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(f"{build}/6_final.gds", False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# The ECO's cells as outlines on a layer of their own, over M1 to M3
layout = view.active_cellview().layout()
top = layout.top_cell()
marks = layout.layer(999, 0)
for x0, y0, x1, y1 in boxes:
    top.shapes(marks).insert(db.DBox(x0, y0, x1, y1))
view.add_missing_layers()

colours = {10: 0xb0b0b0, 20: 0x8090d0, 30: 0xd09090, 999: 0x000000}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    visible = props.source_layer in colours and props.source_datatype == 0
    props.visible = visible
    if visible:
        props.fill_color = colours[props.source_layer]
        props.frame_color = colours[props.source_layer]
        props.dither_pattern = 1 if props.source_layer == 999 else 0
        props.transparent = props.source_layer != 999
        props.width = 2 if props.source_layer == 999 else 1
    view.set_layer_properties(iterator, props)
    iterator.next()

# The view is the window beside the register file with a margin. The
# repeaters along the long nets lie outside it, in the channels.
view.max_hier()
with open(f"{build}/reports/eco_change.json") as handle:
    window = json.load(handle)["window_um"]
x0, y0 = window[0] - 12, window[1] - 12
x1, y1 = window[2] + 12, window[3] + 12
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = 900
width = max(400, min(1600, int(height * (x1 - x0) / (y1 - y0))))
view.save_image(f"{build}/reports/eco1_closeup.png", width, height)
inside = sum(1 for box in boxes if box[0] >= x0 and box[2] <= x1 and box[1] >= y0 and box[3] <= y1)
print(f"eco1 close-up: {inside} of {len(boxes)} cells in ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")
