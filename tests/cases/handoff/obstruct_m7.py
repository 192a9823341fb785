# -----------------------------------------------------------------------------
# obstruct_m7.py : abstract copy with M7 obstructed over its outline
# -----------------------------------------------------------------------------

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as lef:
    lines = lef.read().split("\n")
size = next(re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if line.lstrip().startswith("SIZE "))

# The M7 rectangles of the OBS section give way to one over the outline, as
# write_abstract_lef -bloat_occupied_layers writes it
obs = lines.index("  OBS")
layer = lines.index("    LAYER M7 ;", obs)
last = layer
while lines[last + 1].startswith("     RECT "):
    last += 1
lines[layer + 1:last + 1] = [f"     RECT  0 0 {size.group(1)} {size.group(2)} ;"]

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as lef:
    lef.write("\n".join(lines))
print(f"{last - layer} M7 rectangles replaced by the outline in {target}")
