# -----------------------------------------------------------------------------
# floorplan.py : partition outline, rows, macros, pins and taps
# -----------------------------------------------------------------------------

import fnmatch
import os
import re

import odb
from openroad import Design, Tech

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
macros = os.environ["MACROS"].split()

# =============================================================================
# Views and netlist
# =============================================================================

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in macros:
    tech.readLef(f"{platform}/lef/{macro}.lef")

design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link(os.environ["DESIGN"])
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")

block = design.getBlock()
db_tech = block.getTech()


def dbu(microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(value):
    return value / block.getDbUnitsPerMicron()


# =============================================================================
# Outline and core
# =============================================================================

# The top places partitions on a 0.432 x 2.16 um origin grid, so the outline
# must be a whole number of grid steps for every copy to share tracks and rows.
origin_grid_x = dbu(0.432)
origin_grid_y = dbu(2.16)
core_margin = dbu(1.08)

die_width, die_height = (dbu(float(value)) for value in os.environ["DIE"].split())
assert die_width % origin_grid_x == 0, "die width is off the 0.432 um grid"
assert die_height % origin_grid_y == 0, "die height is off the 2.16 um grid"

block.setDieArea(odb.Rect(0, 0, die_width, die_height))

site = None
for library in design.getDb().getLibs():
    site = site or library.findSite("asap7sc7p5t")
assert site is not None, "site asap7sc7p5t not found"

site_width = site.getWidth()
row_height = site.getHeight()
core = odb.Rect(core_margin, core_margin, die_width - core_margin, die_height - core_margin)
assert core.dx() % site_width == 0 and core.dy() % row_height == 0
block.setCoreArea(core)

# =============================================================================
# Rows and tracks
# =============================================================================

sites_per_row = core.dx() // site_width
for index in range(core.dy() // row_height):
    orient = "R0" if index % 2 == 0 else "MX"
    odb.dbRow_create(block, f"ROW_{index}", site, core.xMin(), core.yMin() + index * row_height,
                     orient, "HORIZONTAL", sites_per_row, site_width)

design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# =============================================================================
# Macros
# =============================================================================


def pin_side(inst):
    """Edge of the instance that holds its signal pins, from the placed geometry."""
    box = inst.getBBox()
    centre_x = (box.xMin() + box.xMax()) / 2
    pins_x = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        pins_x.append((shape.xMin() + shape.xMax()) / 2)
    mean_x = sum(pins_x) / len(pins_x)
    return "east" if mean_x > centre_x else "west"


def find_macro(leaf):
    pattern = re.compile(rf"(^|[./]){re.escape(leaf)}([./]|$)")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() in macros and pattern.search(inst.getName())]
    assert len(found) == 1, f"{leaf}: expected one macro, found {[i.getName() for i in found]}"
    return found[0]


halo = dbu(float(os.environ["MACRO_HALO"]))
channel = dbu(float(os.environ["PIN_CHANNEL"]))
placed = []

for entry in os.environ["MACRO_PLACE"].split():
    leaf, side, centre = entry.split(":")
    inst = find_macro(leaf)
    master = inst.getMaster()

    # Pins face the core: a west column is mirrored so that its pins look east
    inst.setOrient("MY" if side == "west" else "R0")
    if side == "west":
        x = core.xMin()
    else:
        x = core.xMin() + (core.xMax() - master.getWidth() - core.xMin()) // site_width * site_width
    y_centre = core.yMin() + float(centre) * core.dy()
    y = int(round((y_centre - master.getHeight() / 2) / origin_grid_y)) * origin_grid_y
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")

    box = inst.getBBox()
    assert (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
            and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()), f"{inst.getName()} lies outside the core"
    assert box.yMin() % origin_grid_y == 0, f"{inst.getName()} is off the M4 track and row grid"
    assert pin_side(inst) == ("east" if side == "west" else "west"), f"{inst.getName()} pins face the edge"
    for other in placed:
        near = other.getBBox()
        apart = (box.xMax() + 2 * halo <= near.xMin() or near.xMax() + 2 * halo <= box.xMin()
                 or box.yMax() + 2 * halo <= near.yMin() or near.yMax() + 2 * halo <= box.yMin())
        assert apart, f"{inst.getName()} and {other.getName()} overlap with their halos"

    odb.dbBox_create(inst, halo, halo, halo, halo)

    # Soft channel on the pin side keeps the placer back so that hold buffers
    # for the macro inputs still find room after the clock tree.
    if side == "west":
        blockage = odb.dbBlockage_create(block, box.xMax(), box.yMin(), box.xMax() + channel, box.yMax())
    else:
        blockage = odb.dbBlockage_create(block, box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
    blockage.setSoft()
    placed.append(inst)

unplaced = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst not in placed]
assert not unplaced, f"macros without a place: {unplaced}"

# =============================================================================
# Pins
# =============================================================================

edge_layer = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
pin_length = dbu(0.24)


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def track_positions(layer, vertical):
    grid = block.findTrackGrid(layer)
    return grid.getGridX() if vertical else grid.getGridY()


signal_terms = {term.getName(): term for term in block.getBTerms()
                if term.getSigType() not in ("POWER", "GROUND")}
assigned = {}

for group in os.environ["PINS"].split():
    side, start, end, patterns = group.split(":")
    names = []
    for pattern in patterns.split(","):
        matched = sorted((name for name in signal_terms if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))),
                         key=bus_order)
        assert matched, f"pin pattern {pattern} matches no port"
        names += [name for name in matched if name not in names]

    layer = db_tech.findLayer(edge_layer[side])
    vertical = side in ("north", "south")
    extent = die_width if vertical else die_height
    low, high = float(start) * extent, float(end) * extent
    tracks = [t for t in track_positions(layer, vertical) if low <= t <= high]
    assert len(tracks) >= len(names), f"{side} {start}-{end}: {len(names)} pins, {len(tracks)} tracks"

    step = len(tracks) / len(names)
    half_width = layer.getWidth() // 2
    for index, name in enumerate(names):
        assert name not in assigned, f"{name} is in two pin groups"
        position = tracks[int(index * step + step / 2)]
        term = signal_terms[name]
        pin = odb.dbBPin_create(term)
        if side == "south":
            odb.dbBox_create(pin, layer, position - half_width, 0, position + half_width, pin_length)
        elif side == "north":
            odb.dbBox_create(pin, layer, position - half_width, die_height - pin_length,
                             position + half_width, die_height)
        elif side == "west":
            odb.dbBox_create(pin, layer, 0, position - half_width, pin_length, position + half_width)
        else:
            odb.dbBox_create(pin, layer, die_width - pin_length, position - half_width,
                             die_width, position + half_width)
        pin.setPlacementStatus("FIRM")
        assigned[name] = (side, position)

missing = sorted(set(signal_terms) - set(assigned))
assert not missing, f"ports without a pin group: {missing}"

# Pins must stay clear of the macros' M4 blockage on the east and west edges
for name, (side, position) in assigned.items():
    if side in ("east", "west"):
        for inst in placed:
            box = inst.getBBox()
            assert not (box.yMin() - halo <= position <= box.yMax() + halo), f"{name} is behind {inst.getName()}"

# =============================================================================
# Taps and end caps
# =============================================================================

tap_cell = "TAPCELL_ASAP7_75t_L"
design.evalTclString(
    f"tapcell -distance 25 -tapcell_master {tap_cell} -endcap_master {tap_cell} "
    f"-halo_width_x {microns(halo)} -halo_width_y {microns(halo)}")

design.writeDb(f"{build}/2_1_floorplan.odb")

print(f"die {microns(die_width):.3f} x {microns(die_height):.3f} um, "
      f"core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um")
for inst in placed:
    box = inst.getBBox()
    print(f"macro {inst.getName():40s} {inst.getOrient():3s} at ({microns(box.xMin()):.3f}, {microns(box.yMin()):.3f})")
