# -----------------------------------------------------------------------------
# grid_picture.py : top grid over a slice at its mid-height
# -----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD"]
platform = os.environ["PLATFORM_DIR"]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(f"{build}/6_final.gds", False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Second slice from the west, found by its cell name
layout = view.active_cellview().layout()
top = layout.top_cell()
slices = sorted((instance.dbbox() for instance in top.each_inst()
                 if instance.cell.name == "canceller_slice"), key=lambda box: box.left)
if len(slices) != 4:
    raise SystemExit(f"{len(slices)} canceller_slice instances in the top cell, not 4")
slice_box = slices[1]
middle = slice_box.center()

# Metals M5 to M9 and the vias between them (GDS layers 50 to 90, datatype
# 0). M8 and M9 are hatched, so that the stacks under them can be seen.
metals = {50: 0xe09020, 60: 0x9040c0, 70: 0x20a0c0, 80: 0x30a050, 90: 0x606060}
vias = {55: 0x000000, 65: 0x000000, 75: 0x000000, 85: 0xc02020}
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    layer = props.source_layer
    visible = props.source_datatype == 0 and (layer in metals or layer in vias)
    props.visible = visible
    if visible:
        colour = metals.get(layer, vias.get(layer))
        props.fill_color = colour
        props.frame_color = colour
        props.transparent = False
        props.dither_pattern = {80: 5, 90: 9}.get(layer, 0)
        props.width = 2 if layer in (80, 90) else 1
    view.set_layer_properties(iterator, props)
    iterator.next()

# 24 by 12 um about the middle of the slice
window = db.DBox(middle.x - 12.0, middle.y - 6.0, middle.x + 12.0, middle.y + 6.0)
view.max_hier()
view.zoom_box(window)

os.makedirs(f"{build}/reports", exist_ok=True)
view.save_image(os.environ.get("OUTPUT", f"{build}/reports/6_final_grid.png"), 1200, 600)
print(f"window {window} about the middle of the slice at {slice_box}")
