# -----------------------------------------------------------------------------
# check_floorplan.py : partition floorplan and scan targets
# -----------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_COUNT = 4
TOP_LAYER = "M5"

EDGE_LAYER = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")

build = os.environ["BUILD"]
macros = os.environ["MACROS"].split()
database = sys.argv[1]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(value):
    return value / units


def area(master):
    return master.getWidth() * master.getHeight() / units / units


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def find_macro(leaf):
    pattern = re.compile(rf"(^|[./]){re.escape(leaf)}([./]|$)")
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"{leaf} matches {len(found)} macros")
    return found[0]


# =============================================================================
# Checks
# =============================================================================

def check_utilization():
    # A design with kept hierarchy has its totals after the hierarchy header
    text = open(f"{build}/reports/1_synth.stat.txt").read().split("=== design hierarchy ===")[-1]
    chip = float(re.search(r"Chip area for (?:top )?module '\\?\S+': ([\d.]+)", text).group(1))
    lines = re.findall(r"^\s*(\d+)\s+([\d.E+]+)\s+(\S+)\s*$", text, re.M)
    cells = chip - sum(float(size) for _, size, name in lines if name in macros)

    # Every flop of the netlist is swapped for its larger scan twin
    masters = design.getDb()
    scan = 0.0
    for count, _, name in lines:
        if re.match(r"^DFFHQNx\d_ASAP7_75t_\w+$", name):
            twin = masters.findMaster(name.replace("DFFHQN", "SDFH"))
            scan += int(count) * (area(twin) - area(masters.findMaster(name)))
    macro = sum(area(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())

    die_area = microns(die.dx()) * microns(die.dy())
    percent = 100.0 * (cells + scan + macro) / die_area
    passed = abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE
    return passed, (f"{percent:.1f}% of {die_area:.1f} um2 (cells {cells:.1f}, scan {scan:.1f}, "
                    f"macros {macro:.1f} um2), target {UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def check_keepouts():
    halo = round(float(os.environ["MACRO_HALO"]) * units)
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not blocks:
        raise RuntimeError("no macro in the database")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]

    # Global placement is not legal yet, so there the rows are judged: a halo
    # without rows takes no cell in legalization
    rows = block.getRows()
    origins = {row.getOrigin()[1]: (row.getOrigin()[0], row.getSite().getWidth()) for row in rows}
    legal = all(cell.getLocation()[1] in origins
                and (cell.getLocation()[0] - origins[cell.getLocation()[1]][0]) % origins[cell.getLocation()[1]][1] == 0
                for cell in cells)
    intruders = []
    for inst in blocks:
        box = inst.getBBox()
        ring = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        intruders += [f"row {row.getName()} in {inst.getName()}" for row in rows if overlaps(row.getBBox(), *ring)]
        if legal:
            intruders += [f"{cell.getName()} in {inst.getName()}" for cell in cells if overlaps(cell.getBBox(), *ring)]
    judged = "rows and cells" if legal else "rows, cells not legalized yet"
    return not intruders, (f"{len(blocks)} halos of {microns(halo):.2f} um, {judged}, {len(intruders)} inside"
                           + (f", first {intruders[0]}" if intruders else ""))


def check_pins():
    terms = {term.getName(): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    wrong = []
    grouped = set()
    for group in os.environ["PINS"].split():
        side, start, end, patterns = group.split(":")
        names = [name for pattern in patterns.split(",") for name in terms
                 if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))]
        if not names:
            wrong.append(f"{patterns} matches no port")
        vertical = side in ("north", "south")
        extent = die.dx() if vertical else die.dy()
        low, high = float(start) * extent, float(end) * extent
        for name in names:
            grouped.add(name)
            pins = terms[name].getBPins()
            if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
                wrong.append(f"{name} has no single pin shape")
                continue
            shape = pins[0].getBoxes()[0]
            centre = (shape.xMin() + shape.xMax()) / 2 if vertical else (shape.yMin() + shape.yMax()) / 2
            on_edge = {"north": shape.yMax() == die.yMax(), "south": shape.yMin() == die.yMin(),
                       "east": shape.xMax() == die.xMax(), "west": shape.xMin() == die.xMin()}[side]
            if not on_edge or not low <= centre <= high or shape.getTechLayer().getName() != EDGE_LAYER[side]:
                wrong.append(f"{name} is off {side} {start}-{end} on {EDGE_LAYER[side]}")
    wrong += [f"{name} is in no pin group" for name in sorted(set(terms) - grouped)]
    return not wrong, f"{len(grouped)} pins in groups, {len(wrong)} misplaced" + (f", first: {wrong[0]}" if wrong else "")


def check_orientation():
    wrong = []
    entries = os.environ["MACRO_PLACE"].split()
    for entry in entries:
        leaf, side, _ = entry.split(":")
        inst = find_macro(leaf)
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        pins = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in signal_pins(inst)]
        facing = "east" if sum(pins) / len(pins) > centre else "west"
        site = block.getRows()[0].getSite().getWidth()
        flush = box.xMin() == core.xMin() if side == "west" else 0 <= core.xMax() - box.xMax() < site
        if facing == side or not flush:
            wrong.append(f"{inst.getName()} {inst.getOrient()} in the {side} column, pins facing {facing}"
                         + ("" if flush else ", off the core edge"))
    return not wrong, f"{len(entries)} macros, {len(wrong)} facing away" + (f": {wrong[0]}" if wrong else "")


def driver_port(net, depth=32):
    """Port behind a net, through repeaters only."""
    for _ in range(depth):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not REPEATER.match(drivers[0].getInst().getMaster().getName()):
            return None
        net = [iterm for iterm in signal_pins(drivers[0].getInst()) if iterm.isInputSignal()][0].getNet()
    return None


def chain_loads(net, depth=32):
    """Scan inputs and scan_out ports that a net reaches through repeaters."""
    found = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            found += [term.getName() for term in current.getBTerms() if term.getName().startswith("scan_out[")]
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif REPEATER.match(master):
                    following += [out.getNet() for out in signal_pins(inst) if out.isOutputSignal() and out.getNet()]
        frontier = following
    return found


def check_scan():
    flops = {inst.getName(): inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())}
    plain = [name for name, inst in flops.items() if not SCAN_FLOP.match(inst.getMaster().getName())]
    if plain:
        return False, f"{len(plain)} flops without scan, first {plain[0]}"

    unenabled = [name for name, inst in flops.items() if driver_port(inst.findITerm("SE").getNet()) != "scan_en"]
    if unenabled:
        return False, f"{len(unenabled)} flops with SE off scan_en, first {unenabled[0]}"

    seen = {}
    lengths = []
    for index in range(CHAIN_COUNT):
        term = block.findBTerm(f"scan_in[{index}]")
        if term is None or term.getNet() is None:
            return False, f"scan_in[{index}] is missing or unconnected"
        net = term.getNet()
        length = 0
        while True:
            loads = chain_loads(net)
            if len(loads) != 1:
                return False, f"chain {index} forks or breaks after {length} flops ({len(loads)} successors)"
            load = loads[0]
            if isinstance(load, str):
                if load != f"scan_out[{index}]":
                    return False, f"chain {index} ends on {load}"
                break
            if load.getName() in seen:
                return False, f"{load.getName()} is on chains {seen[load.getName()]} and {index}"
            seen[load.getName()] = index
            length += 1
            net = load.findITerm("QN").getNet()
        lengths.append(length)

    missing = sorted(set(flops) - set(seen))
    if missing:
        return False, f"{len(missing)} of {len(flops)} flops on no chain, first {missing[0]}"
    return True, f"{len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops, all {len(flops)} flops once"


def level(shape):
    if shape.isVia():
        via = shape.getTechVia() or (shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia())
        return via.getTopLayer().getRoutingLevel()
    return shape.getTechLayer().getRoutingLevel()


def check_layers():
    top = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
    above = []
    if block.getMaxRoutingLayer() > top or block.getMaxLayerForClock() > top:
        above.append(f"routing layers up to level {max(block.getMaxRoutingLayer(), block.getMaxLayerForClock())}")
    for term in block.getBTerms():
        for pin in term.getBPins():
            above += [f"pin {term.getName()}" for shape in pin.getBoxes() if level(shape) > top]
    for net in block.getNets():
        for swire in net.getSWires():
            above += [f"{net.getName()} strap" for shape in swire.getWires() if level(shape) > top]
        wire = net.getWire()
        if wire is not None:
            shapes = odb.dbWireShapeItr()
            shape = odb.dbShape()
            shapes.begin(wire)
            while shapes.next(shape):
                if level(shape) > top:
                    above.append(f"{net.getName()} wire")
    return not above, (f"signal and supply on M1-{TOP_LAYER}, routing level {block.getMaxRoutingLayer()}"
                       if not above else f"{len(above)} shapes above {TOP_LAYER}, first {above[0]}")


# =============================================================================
# Report
# =============================================================================

checks = [("utilization", check_utilization), ("keep-outs", check_keepouts), ("pin sides", check_pins),
          ("orientation", check_orientation), ("scan chains", check_scan), ("layers", check_layers)]

failed = 0
print(f"floorplan checks of {os.path.basename(database)} ({block.getName()})")
for name, check in checks:
    try:
        passed, detail = check()
    except Exception as error:
        passed, detail = False, f"could not run: {type(error).__name__}: {error}"
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {detail}")

sys.exit(1 if failed else 0)
