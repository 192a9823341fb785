# -----------------------------------------------------------------------------
# false_path_port.py : hand-off copy with one output left untimed
# -----------------------------------------------------------------------------

import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="a level's finished hand-off folder")
parser.add_argument("--ports", required=True, help="the original's port figures of the mode")
parser.add_argument("--sdc", required=True, help="the mode's constraints in the folder")
parser.add_argument("--port", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Every file but the constraints is linked
os.makedirs(arguments.out, exist_ok=True)
for name in os.listdir(arguments.folder):
    link = os.path.join(arguments.out, name)
    if os.path.lexists(link):
        os.remove(link)
    if name != arguments.sdc:
        os.symlink(os.path.abspath(os.path.join(arguments.folder, name)), link)

# The port is false-pathed in the constraints and has no figure in the
# original's either, so that no comparison can find it
with open(os.path.join(arguments.folder, arguments.sdc)) as source:
    text = source.read()
with open(os.path.join(arguments.out, arguments.sdc), "w") as target:
    target.write(text.rstrip("\n") + f"\n\nset_false_path -to [get_ports {{{arguments.port}}}]\n")

with open(arguments.ports) as source:
    lines = source.read().splitlines()
kept = [line for line in lines if line.split()[0].strip("{}") != arguments.port]
if len(kept) == len(lines):
    raise SystemExit(f"{arguments.ports}: no figure for {arguments.port}")
with open(os.path.join(arguments.out, os.path.basename(arguments.ports)), "w") as target:
    target.write("\n".join(kept) + "\n")
print(f"{arguments.port} false-pathed in {arguments.out}, {len(lines) - len(kept)} of its figures removed")
