# ----------------------------------------------------------------------------
# floorplan.py : top outline, partitions, pins and keep-outs
# ----------------------------------------------------------------------------

import bisect
import os
import re

import odb
import openroad
from openroad import Design, Tech

# ============================================================================
# Views and netlist
# ============================================================================

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD"]
openroad.set_thread_count(int(os.environ["THREADS"]))

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for lef in os.environ["PARTITION_LEFS"].split():
    tech.readLef(lef)

design = Design(tech)
design.readVerilog(f"{build}/1_synth.v")
design.link("duskwing")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def tcl(command):
    design.evalTclString(command)


# ============================================================================
# Outline
# ============================================================================

# Partition origins sit on this grid so that every copy of the slice shares
# the top's M4 and M5 tracks and its rows.
ORIGIN_GRID_X = 0.432
ORIGIN_GRID_Y = 2.160

WEST_MARGIN = 6.048
FIRST_CHANNEL = 10.368
CHANNEL = 9.936
EAST_REGION = 28.512
SOUTH_CORRIDOR = 6.480
NORTH_CORRIDOR = 7.560

partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
slices = [f"u_slice{k}" for k in range(4)]
assert sorted(partitions) == sorted(["u_reference"] + slices), sorted(partitions)

reference_width = partitions["u_reference"].getMaster().getWidth() / dbu
slice_width = partitions["u_slice0"].getMaster().getWidth() / dbu
partition_height = max(inst.getMaster().getHeight() for inst in partitions.values()) / dbu

origins = {"u_reference": (WEST_MARGIN, SOUTH_CORRIDOR)}
slice_pitch = slice_width + CHANNEL
for k, name in enumerate(slices):
    origins[name] = (WEST_MARGIN + reference_width + FIRST_CHANNEL + k * slice_pitch, SOUTH_CORRIDOR)

east_region_x = origins["u_slice3"][0] + slice_width
north_corridor_y = SOUTH_CORRIDOR + partition_height
die_width = east_region_x + EAST_REGION
die_height = north_corridor_y + NORTH_CORRIDOR

# ============================================================================
# Die, rows and tracks
# ============================================================================

# Corridors and margins hold the top's own cells, so the core is the die
# less one row at the south and north edges. A rail on the die's edge got no
# via to the grid, and the bottom row's VSS was cut off (run P19).
row_height = 0.27
tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{0 {row_height:.3f} {die_width:.3f} {die_height - row_height:.3f}}} -site asap7sc7p5t")
tcl(f"source {platform}/openRoad/make_tracks.tcl")

# ============================================================================
# Partitions
# ============================================================================

for name, (x, y) in origins.items():
    assert to_dbu(x) % to_dbu(ORIGIN_GRID_X) == 0, f"{name} x {x:.3f} off the {ORIGIN_GRID_X} um grid"
    assert to_dbu(y) % to_dbu(ORIGIN_GRID_Y) == 0, f"{name} y {y:.3f} off the {ORIGIN_GRID_Y} um grid"
    inst = partitions[name]
    inst.setOrient("R0")
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    print(f"{name:12s} at ({x:8.3f}, {y:7.3f}) um, {inst.getMaster().getWidth() / dbu:7.3f} x "
          f"{inst.getMaster().getHeight() / dbu:7.3f} um")
print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.2f}")

boxes = {name: inst.getBBox() for name, inst in partitions.items()}
ordered = sorted(boxes.values(), key=lambda box: box.xMin())
for left, right in zip(ordered, ordered[1:]):
    channel = (right.xMin() - left.xMax()) / dbu
    assert 8.0 <= channel <= 12.0, f"channel of {channel} um"

# ============================================================================
# Keep-outs
# ============================================================================

# Hard blockages over the partitions with half a row of margin
margin = to_dbu(0.27)
for box in ordered:
    odb.dbBlockage_create(block, box.xMin() - margin, box.yMin() - margin,
                          box.xMax() + margin, box.yMax() + margin)

# Soft blockages over the channels keep the placer out and leave room for
# repeaters and clock buffers that later repair puts there.
for left, right in zip(ordered, ordered[1:]):
    channel = odb.dbBlockage_create(block, left.xMax() + margin, left.yMin(),
                                    right.xMin() - margin, left.yMax())
    channel.setSoft()

# ============================================================================
# Top pins
# ============================================================================

# Each top pin group faces the partition pins that its bus serves.
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240

layer_horizontal = block.getTech().findLayer("M4")
layer_vertical = block.getTech().findLayer("M5")
track_pitch = to_dbu(0.048)
track_offset = to_dbu(0.012)


def snap(position):
    return (position - track_offset) // track_pitch * track_pitch + track_offset


def bit_order(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)


def place_row(bterms, side, start, end):
    bterms = sorted(bterms, key=bit_order)
    step = (end - start) / len(bterms)
    assert step >= track_pitch, f"{len(bterms)} pins do not fit on side {side}"
    half = to_dbu(PIN_WIDTH) // 2
    depth = to_dbu(PIN_DEPTH)
    for i, bterm in enumerate(bterms):
        centre = snap(int(start + (i + 0.5) * step))
        pin = odb.dbBPin_create(bterm)
        if side == "S":
            odb.dbBox_create(pin, layer_vertical, centre - half, 0, centre + half, depth)
        elif side == "N":
            top = to_dbu(die_height)
            odb.dbBox_create(pin, layer_vertical, centre - half, top - depth, centre + half, top)
        elif side == "W":
            odb.dbBox_create(pin, layer_horizontal, 0, centre - half, depth, centre + half)
        else:
            right = to_dbu(die_width)
            odb.dbBox_create(pin, layer_horizontal, right - depth, centre - half, right, centre + half)
        pin.setPlacementStatus("FIRM")


bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}


def take(pattern):
    chosen = [bterms.pop(name) for name in sorted(bterms) if re.fullmatch(pattern, name)]
    assert chosen, f"no port matches {pattern}"
    return chosen


def pin_span(name, pattern, axis):
    """Extent of a partition's pins whose names match, along x or y."""
    boxes = [iterm.getBBox() for iterm in partitions[name].getITerms()
             if re.fullmatch(pattern, iterm.getMTerm().getName())]
    assert boxes, f"{name} has no pin matching {pattern}"
    if axis == "x":
        return min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)
    return min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)


# Transmit on the west edge, level with the reference partition's inputs
place_row(take(r"tx_.*"), "W", *pin_span("u_reference", r"tx_.*", "y"))

# Receive under and cancelled above their own slice
for k in range(4):
    place_row(take(rf"rx{k}_.*"), "S", *pin_span(f"u_slice{k}", r"rx_.*", "x"))
    place_row(take(rf"cancel{k}_.*"), "N", *pin_span(f"u_slice{k}", r"cancel_.*", "x"))

# Clock at the centre of the south edge
centre = to_dbu(die_width / 2)
place_row(take(r"clk"), "S", centre - track_pitch, centre + track_pitch)

# Scan and test pins at the south end of the east edge, where the chains
# leave for the south corridor and come back out of the east region
place_row(take(r"scan_.*|test_mode"), "E", to_dbu(2.0), to_dbu(8.0))
place_row(take(r"axi_.*|clk_axi_en|rst_.*"), "E", to_dbu(10.0), to_dbu(die_height - 2.0))
assert not bterms, f"ports left without a side: {sorted(bterms)}"

# ============================================================================
# Well taps
# ============================================================================

tcl("tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L "
    "-halo_width_x 0.5 -halo_width_y 0.54")

# ============================================================================
# Power grid
# ============================================================================

tcl(f"source {os.path.dirname(os.path.abspath(__file__))}/pdn.tcl")

# ============================================================================
# M7 reservation
# ============================================================================

# A third of the M7 tracks is kept for buses that cross the block. Each band
# lies in a gap of the grid, on tracks that no M7 shape comes near from the
# south edge to the north edge, so that a bus can use any of its tracks. The
# stacks stand on every M5 strap of the top and the partitions, and the
# bands therefore follow the straps rather than a fixed period.
BAND_TRACKS = 36
NARROWEST_BAND = 12

m7 = block.getTech().findLayer("M7")
half_width = m7.getWidth() // 2
m7_pitch = to_dbu(0.064)
tracks = list(block.findTrackGrid(m7).getGridX())
target = -(-len(tracks) // 3)


def via_pads(via, origin):
    return [(origin[0] + box.xMin(), origin[1] + box.yMin(), origin[0] + box.xMax(), origin[1] + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() == m7]


# Grid shapes, vias by their M7 pads, and any M7 geometry of the partitions
shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                shapes += via_pads(box.getTechVia() or box.getBlockVia(), box.getViaXY())
            elif box.getTechLayer() == m7:
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for inst in partitions.values():
    master = inst.getMaster()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    for box in boxes:
        if box.getTechLayer() == m7:
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                inst.getTransform().apply(corner)
            xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
            shapes.append((xs[0], ys[0], xs[1], ys[1]))

# A wire on a track is closed by a shape nearer than the spacing for the
# shape's width.
closed = set()
for x0, y0, x1, y1 in shapes:
    reach = m7.getSpacing(min(x1 - x0, y1 - y0)) + half_width
    closed.update(tracks[bisect.bisect_right(tracks, x0 - reach):bisect.bisect_left(tracks, x1 + reach)])

gaps = []
for index, x in enumerate(tracks):
    if x in closed:
        continue
    if gaps and gaps[-1][1] == index:
        gaps[-1][1] += 1
    else:
        gaps.append([index, index + 1])

# Bands are laid west to east, as wide as their gap up to BAND_TRACKS, each
# where the reservation would otherwise fall behind a third of the tracks
# west of the band's east edge, so that the bands follow a third of the
# width. A gap narrower than NARROWEST_BAND tracks holds no band.
bands = []
reserved = 0
for first, last in gaps:
    if last - first < NARROWEST_BAND:
        continue
    width = min(BAND_TRACKS, last - first)
    start = first
    while start + width <= last and reserved < target:
        if 3 * reserved < start + width:
            taken = min(width, max(NARROWEST_BAND, target - reserved))
            bands.append((start, taken))
            reserved += taken
            start += taken
        else:
            start += 1
assert reserved >= target, f"the gaps of the grid hold {reserved} of the {target} tracks in bands"

# Each band is one blockage over the die's height
covered = 0
for start, width in bands:
    left = max(0, tracks[start] - m7_pitch // 2)
    right = min(to_dbu(die_width), tracks[start + width - 1] + m7_pitch // 2)
    odb.dbObstruction_create(block, m7, left, 0, right, to_dbu(die_height))
    covered += right - left
starts = [start for start, _ in bands]
print(f"M7 reserved: {reserved} of {len(tracks)} tracks in {len(bands)} bands of "
      f"{min(width for _, width in bands)} to {max(width for _, width in bands)}, "
      f"{len(tracks) - len(closed)} tracks open over the height, {100.0 * covered / to_dbu(die_width):.1f}% "
      f"of the layer, bands at most {max(b - a for a, b in zip(starts, starts[1:]))} tracks apart")

design.writeDb(f"{build}/2_1_floorplan.odb")
