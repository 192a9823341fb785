# -----------------------------------------------------------------------------
# draw_stack.py : top copy with a grid stack pad on a reserved track
# -----------------------------------------------------------------------------

import sys

import odb

source, target = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
layer = block.getTech().findLayer("M7")

# The M7 pad of a stack from M5 to M8 (0.032 x 0.444 um) on VDD, on the
# first track inside the westernmost band, at the die's mid-height
band = min((obstruction.getBBox() for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer() == layer), key=lambda box: (box.xMin(), box.yMin()))
x = min(track for track in block.findTrackGrid(layer).getGridX() if track > band.xMin())
y = (block.getDieArea().yMin() + block.getDieArea().yMax()) // 2
half = layer.getWidth() // 2

swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
odb.dbSBox_create(swire, layer, x - half, y - 222, x + half, y + 222, "STRIPE")

odb.write_db(database, target)
print(f"VDD pad drawn on M7 at x {x / 1000:.3f} um in {target}")
