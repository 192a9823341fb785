# -----------------------------------------------------------------------------
# measure_layout.py : SLVT share, utilization, channels, M7 reservation
# -----------------------------------------------------------------------------

import bisect
import os
import sys

import odb

SLVT_LIMIT = 35.0
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 4.0
CHANNEL_LIMIT = 12.0
RESERVED_SHARE = 1.0 / 3.0

# Fill, decap, tap and end cap cells carry no logic and are not counted
UNCOUNTED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")

measurement = sys.argv[1]
databases = sys.argv[2:]
results = os.environ.get("MEASURE_REPORTS", "build/measure")
os.makedirs(results, exist_ok=True)


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def counted(master):
    kind = master.getType()
    filler = master.getName().startswith(("DECAP", "FILLER"))
    return kind.startswith("CORE") and kind not in UNCOUNTED_TYPES and not filler


def area(box, units):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / units / units


# =============================================================================
# SLVT share
# =============================================================================

def slvt(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if counted(inst.getMaster())]
    if not cells:
        raise RuntimeError("no standard cell")
    share = 100.0 * sum(name.endswith("_SL") for name in cells) / len(cells)
    line = (f"{block.getName()}: {share:.1f}% SLVT of {len(cells)} standard cells "
            f"(fill, decap, tap and end caps not counted), limit {SLVT_LIMIT:.0f}%")
    return share <= SLVT_LIMIT, f"{block.getName()} {share:.1f}% (limit {SLVT_LIMIT:.0f}%)", line


# =============================================================================
# Partition utilization
# =============================================================================

# The outlines were sized at 53% of the die, so the die figure is judged.
# The clock tree, repair and hold buffers add 1 to 3 points by routing, and
# 4 points either way still catches an outline 9% too wide or too narrow.
# The core figure is only reported, because the 1.08 um core inset alone
# puts the narrow reference partition 7 points higher there.
def utilization(block):
    units = block.getDbUnitsPerMicron()
    cells = sum(area(inst.getBBox(), units) for inst in block.getInsts() if counted(inst.getMaster()))
    macros = sum(area(inst.getBBox(), units) for inst in block.getInsts() if inst.getMaster().isBlock())
    core = area(block.getCoreArea(), units)
    die = area(block.getDieArea(), units)
    percent = 100.0 * (cells + macros) / die
    line = (f"{block.getName()}: {percent:.1f}% of the die {die:.1f} um2, {100.0 * (cells + macros) / core:.1f}% "
            f"of the core {core:.1f} um2 (cells {cells:.1f}, macros {macros:.1f} um2), "
            f"target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}% of the die")
    short = f"{block.getName()} {percent:.1f}% of the die (target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f})"
    return abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE, short, line


# =============================================================================
# Channels between partitions
# =============================================================================

def channels(block):
    units = block.getDbUnitsPerMicron()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) < 2:
        raise RuntimeError(f"{len(partitions)} partition instances")
    widths = []
    for left, right in zip(partitions, partitions[1:]):
        width = (right.getBBox().xMin() - left.getBBox().xMax()) / units
        widths.append((width, f"{left.getName()}-{right.getName()}"))
    passed = all(0 < width <= CHANNEL_LIMIT for width, _ in widths)
    listing = ", ".join(f"{name} {width:.3f}" for width, name in widths)
    short = f"{block.getName()} widest {max(widths)[0]:.3f} um, narrowest {min(widths)[0]:.3f} um (limit {CHANNEL_LIMIT:.0f})"
    return passed, short, f"{block.getName()}: channels {listing} um, limit {CHANNEL_LIMIT:.0f} um"


# =============================================================================
# M7 reservation
# =============================================================================

def via_pads(via, origin, layer):
    return [(origin[0] + box.xMin(), origin[1] + box.yMin(), origin[0] + box.xMax(), origin[1] + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() == layer]


def special_shapes(net, layer):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                found += via_pads(box.getTechVia() or box.getBlockVia(), box.getViaXY(), layer)
            elif box.getTechLayer() == layer:
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


def shapes_on(wire, layer):
    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                found += via_pads(shape.getTechVia() or shape.getVia(), shape.getViaXY(), layer)
            elif shape.getTechLayer() == layer:
                found.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def instance_shapes(block, layer):
    """M7 pins and obstructions of the placed masters"""
    masters = {}
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += list(mpin.getGeometry())
            masters[master.getName()] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                         for box in boxes if box.getTechLayer() == layer]
        for x0, y0, x1, y1 in masters[master.getName()]:
            corners = [odb.Point(x0, y0), odb.Point(x1, y1)]
            for corner in corners:
                inst.getTransform().apply(corner)
            xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
            found.append((xs[0], ys[0], xs[1], ys[1]))
    return found


# A reserved track is one inside a band whose blockages cover the die from
# the south edge to the north edge, and it counts only when no shape of any
# kind, grid or signal, pin or partition, comes nearer to a wire on it than
# the layer's spacing for the shape's width.
def reservation(block):
    layer = block.getTech().findLayer("M7")
    die = block.getDieArea()
    blockages = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
                       (obstruction.getBBox() for obstruction in block.getObstructions())
                       if box.getTechLayer() == layer)
    if not blockages:
        raise RuntimeError("no routing blockage on M7")
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError("no M7 track grid")
    tracks = grid.getGridX()

    # Bands and their cover along the height
    spans = {}
    for x0, y0, x1, y1 in blockages:
        spans.setdefault((x0, x1), []).append((y0, y1))
    whole = set()
    for band, pieces in spans.items():
        top = die.yMin()
        for y0, y1 in sorted(pieces):
            if y0 > top:
                break
            top = max(top, y1)
        if top >= die.yMax():
            whole.add(band)
    bands = sorted(spans)
    starts = [x0 for x0, _ in bands]
    in_band = {}
    for x in tracks:
        index = bisect.bisect_right(starts, x) - 1
        if index >= 0 and bands[index][0] < x < bands[index][1]:
            in_band[x] = bands[index] in whole

    # Shapes and the tracks that they close
    shapes = instance_shapes(block, layer)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            shapes += [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()
                       if box.getTechLayer() == layer]
    signal = []
    for net in block.getNets():
        shapes += special_shapes(net, layer)
        if net.getWire() is not None:
            found = shapes_on(net.getWire(), layer)
            shapes += found
            if net.getSigType() not in ("POWER", "GROUND"):
                signal += [(net.getName(), shape) for shape in found]
    half = layer.getWidth() // 2
    closed = set()
    for x0, y0, x1, y1 in shapes:
        reach = layer.getSpacing(min(x1 - x0, y1 - y0)) + half
        closed.update(tracks[bisect.bisect_right(tracks, x0 - reach):bisect.bisect_left(tracks, x1 + reach)])

    # Signal wires on M7 that overlap a blockage
    lefts = [x0 for x0, _, _, _ in blockages]
    widest = max(x1 - x0 for x0, _, x1, _ in blockages)
    intruders = []
    for name, (x0, y0, x1, y1) in signal:
        first = bisect.bisect_left(lefts, x0 - widest)
        if any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0
               for bx0, by0, bx1, by1 in blockages[first:bisect.bisect_left(lefts, x1)]):
            intruders.append(name)

    reserved = sorted(x for x, covered in in_band.items() if covered and x not in closed)
    shut = sorted(set(in_band) - set(reserved))
    uncovered = sum(1 for x, covered in in_band.items() if not covered and x not in closed)
    units = block.getDbUnitsPerMicron()
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in blockages)
    share = len(reserved) / len(tracks)
    passed = share >= RESERVED_SHARE and not shut and not intruders
    line = (f"{block.getName()}: {len(bands)} bands hold {len(reserved)} of {len(tracks)} M7 tracks open "
            f"from the south to the north edge ({100.0 * share:.2f}%, at least {100.0 * RESERVED_SHARE:.2f}%), "
            f"{len(shut)} reserved tracks closed"
            + (f" ({len(shut) - uncovered} by shapes, {uncovered} by gaps in their band's blockage), "
               f"first at x {shut[0] / units:.3f} um" if shut else "")
            + f", {len(intruders)} signal shapes inside"
            + (f", first on net {intruders[0]}" if intruders else ""))
    detail = (f"{line}; blockages cover {100.0 * area / (die.dx() * die.dy()):.1f}% of the layer, "
              f"and {len(tracks) - len(closed)} tracks are open over the height in all")
    return passed, line, detail


# =============================================================================
# Report
# =============================================================================

measurements = {"slvt": slvt, "utilization": utilization, "channels": channels, "m7": reservation}
failed = 0
lines = []
shorts = []
for path in databases:
    try:
        passed, short, line = measurements[measurement](load(path))
    except Exception as error:
        passed = False
        short = line = f"{path}: could not run: {type(error).__name__}: {error}"
    failed += not passed
    shorts.append(short)
    lines.append(f"{'PASS' if passed else 'FAIL'}  {line}")

if not databases:
    failed = 1
    shorts = lines = [f"{measurement}: no database given"]
with open(f"{results}/{measurement}.txt", "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"{measurement}: {'FAIL' if failed else 'PASS'}, " + ", ".join(shorts))
sys.exit(1 if failed else 0)
