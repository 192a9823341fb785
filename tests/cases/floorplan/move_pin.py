# -----------------------------------------------------------------------------
# move_pin.py : copy of a placed partition with one pin misplaced
# -----------------------------------------------------------------------------

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
name = sys.argv[3] if len(sys.argv) > 3 else "scan_out[0]"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()

# The pin keeps its layer and x, and moves from the north edge to the south
term = block.findBTerm(name)
pin = term.getBPins()[0]
shape = pin.getBoxes()[0]
layer = shape.getTechLayer()
x0, x1, depth = shape.xMin(), shape.xMax(), shape.yMax() - shape.yMin()
odb.dbBox_destroy(shape)
odb.dbBox_create(pin, layer, x0, die.yMin(), x1, die.yMin() + depth)

design.writeDb(target)
print(f"{name} moved to the south edge in {target}")
