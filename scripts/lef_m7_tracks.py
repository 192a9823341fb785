# -----------------------------------------------------------------------------
# lef_m7_tracks.py : free M7 tracks of an abstract against the reservation
# -----------------------------------------------------------------------------

import bisect
import os
import re
import sys

import odb

# A track is free when a wire on it is open from the south edge to the north
# edge, since a bus that crosses the block needs the whole height.
RESERVED_SHARE = 1.0 / 3.0


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# =============================================================================
# Abstract
# =============================================================================

def macro_geometry(path, name, layer, units):
    """Outline and the shapes on one layer, pins and obstructions alike"""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no abstract {path}")
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    tokens = re.findall(r";|[^\s;]+", text)
    if "MACRO" not in tokens or tokens[tokens.index("MACRO") + 1] != name:
        raise ValueError(f"{path}: no macro {name} first")

    def statement(start):
        end = tokens.index(";", start)
        return tokens[start:end], end + 1

    size = None
    shapes = []
    geometry = False
    current = None
    index = tokens.index("MACRO") + 2
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and not geometry:
            if tokens[index + 1] == name:
                break
            index += 2
        elif word == "END":
            geometry, current = False, None
            index += 1
        elif word in ("PORT", "OBS"):
            geometry = True
            index += 1
        elif word == "PIN":
            index += 2
        elif word == "SIZE":
            words, index = statement(index)
            if len(words) != 4 or words[2] != "BY":
                raise ValueError(f"{path}: SIZE not read: {' '.join(words)}")
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif word == "ORIGIN":
            words, index = statement(index)
            if any(float(value) != 0.0 for value in words[1:]):
                raise ValueError(f"{path}: origin {' '.join(words[1:])} is not handled")
        elif geometry and word == "LAYER":
            words, index = statement(index)
            current = words[1]
            if current == layer and len(words) > 2:
                raise ValueError(f"{path}: {layer} options not handled: {' '.join(words)}")
        elif geometry and word == "RECT":
            words, index = statement(index)
            values = words[3:] if words[1] == "MASK" else words[1:]
            if len(values) != 4:
                raise ValueError(f"{path}: RECT not read: {' '.join(words)}")
            if current == layer:
                x0, y0, x1, y1 = (round(float(value) * units) for value in values)
                shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif geometry and word in ("POLYGON", "PATH", "VIA"):
            words, index = statement(index)
            if word == "VIA" or current == layer:
                raise ValueError(f"{path}: {word} in a port or obstruction is not handled")
        else:
            _, index = statement(index)
    else:
        raise ValueError(f"{path}: macro {name} has no END")
    if size is None:
        raise ValueError(f"{path}: macro {name} has no SIZE")
    return size, shapes


# =============================================================================
# Free tracks
# =============================================================================

def free_tracks(lef, database):
    block = load(database)
    layer = block.getTech().findLayer("M7")
    die = block.getDieArea()
    width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise RuntimeError("no M7 track grid")
    tracks = [x - die.xMin() for x in grid.getGridX()]

    # The reservation, as measure_layout.py counts it
    bands = sorted({(box.xMin() - die.xMin(), box.xMax() - die.xMin()) for box in
                    (obstruction.getBBox() for obstruction in block.getObstructions())
                    if box.getTechLayer() == layer})
    if not bands:
        raise RuntimeError("no routing blockage on M7 in the database")
    reserved = {x for x in tracks if any(left < x < right for left, right in bands)}

    size, shapes = macro_geometry(lef, block.getName(), "M7", block.getDbUnitsPerMicron())
    if size != (width, height):
        raise ValueError(f"{lef}: outline {size[0]} x {size[1]} against the die's {width} x {height}")

    # A wire of the layer's width on a track is closed along each shape that
    # stands nearer than the spacing for the shape's width.
    half = layer.getWidth() // 2
    closed = {x: [] for x in tracks}
    for x0, y0, x1, y1 in shapes:
        spacing = layer.getSpacing(min(x1 - x0, y1 - y0))
        first = bisect.bisect_right(tracks, x0 - spacing - half)
        last = bisect.bisect_left(tracks, x1 + spacing + half)
        for x in tracks[first:last]:
            closed[x].append((max(0, y0 - spacing), min(height, y1 + spacing)))

    shares = {}
    for x, spans in closed.items():
        length, top = 0, 0
        for bottom, upper in sorted(spans):
            length += max(0, upper - max(bottom, top))
            top = max(top, upper)
        shares[x] = 1.0 - length / height
    free = {x for x, share in shares.items() if share == 1.0}
    return block.getDbUnitsPerMicron(), tracks, bands, reserved, free, shares, len(shapes)


# =============================================================================
# Report
# =============================================================================

if len(sys.argv) != 3:
    print("usage: lef_m7_tracks.py ABSTRACT DATABASE")
    sys.exit(1)
lef, database = sys.argv[1:]
try:
    units, tracks, bands, reserved, free, shares, count = free_tracks(lef, database)
    outside = sorted(free - reserved)
    shut = sorted(reserved - free)
    short = len(free) < RESERVED_SHARE * len(tracks)
    passed = not outside and not shut and not short
    line = (f"{os.path.basename(lef)}: {len(free)} of {len(tracks)} M7 tracks free from the south to the "
            f"north edge, the reservation holds {len(reserved)} in {len(bands)} bands, {count} M7 shapes")
    if len(free) < len(tracks):
        line += (f"; the other tracks are open over {100.0 * max(shares[x] for x in tracks if x not in free):.1f}% "
                 f"of the height at most")
    if short:
        line += f"; fewer than {100.0 * RESERVED_SHARE:.2f}% of the tracks free"
    if outside:
        line += f"; {len(outside)} free outside the bands, first at x {outside[0] / units:.3f} um"
    if shut:
        line += f"; {len(shut)} reserved tracks closed, first at x {shut[0] / units:.3f} um"
except Exception as error:
    passed = False
    line = f"{lef}: could not run: {type(error).__name__}: {error}"
print(f"{'PASS' if passed else 'FAIL'}  {line}")
sys.exit(0 if passed else 1)
