# ----------------------------------------------------------------------------
# repeaters.py : repeaters along the routed path of long ECO nets
# ----------------------------------------------------------------------------

import collections
import heapq

import odb

# The new nets from the configuration registers in the north corridor to the
# window find no free horizontal track there, so the router takes them down
# over the slices and back up: 300 um of route for 50 to 200 um of bounding
# box in runs P39 and P40. Repeaters placed on the straight line between
# driver and load (repair_design, at any wire estimate) gave each new piece
# the same detour. Here the repeaters are put on the routed path itself, at
# fixed route distances from the driver, so that each piece follows a part
# of a path that is known to route.
FIRST_CUT = 50.0
SEGMENT = 100.0
TAIL = 15.0


def wire_graph(net):
    """Points of a routed net's wire, joined by their route length."""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    junctions = {}
    segments = []
    current = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            current = None
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current = junctions.get(decoder.getJunctionValue())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if current is not None and point != current:
                segments.append((current, point))
            current = point
            junctions[decoder.getJunctionId()] = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            junctions[decoder.getJunctionId()] = current

    # The router joins a path to the middle of another one, so every point
    # that lies on a segment splits it
    points = {point for segment in segments for point in segment}
    edges = collections.defaultdict(dict)
    for start, end in segments:
        if start[0] == end[0]:
            low, high = sorted((start[1], end[1]))
            on = sorted((point for point in points if point[0] == start[0] and low <= point[1] <= high),
                        key=lambda point: point[1])
        else:
            low, high = sorted((start[0], end[0]))
            on = sorted((point for point in points if point[1] == start[1] and low <= point[0] <= high),
                        key=lambda point: point[0])
        for first, second in zip(on, on[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            edges[first][second] = length
            edges[second][first] = length
    return edges


def nearest_point(edges, term):
    box = term.getBBox()
    centre = (box.xCenter(), box.yCenter())
    return min(edges, key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))


def shortest_paths(edges, source):
    distance = {source: 0}
    parent = {source: None}
    queue = [(0, source)]
    while queue:
        here_distance, here = heapq.heappop(queue)
        if here_distance > distance[here]:
            continue
        for there, length in edges[here].items():
            if here_distance + length < distance.get(there, float("inf")):
                distance[there] = here_distance + length
                parent[there] = here
                heapq.heappush(queue, (distance[there], there))
    return distance, parent


def cut_points(path, cumulative, micron):
    """Points at the cut distances along one path from the driver."""
    total = cumulative[-1]
    cuts = []
    target = FIRST_CUT * micron
    while target < total - TAIL * micron:
        for index in range(1, len(path)):
            if cumulative[index] >= target:
                start, end = path[index - 1], path[index]
                share = (target - cumulative[index - 1]) / max(1, cumulative[index] - cumulative[index - 1])
                cuts.append((round(start[0] + share * (end[0] - start[0])),
                             round(start[1] + share * (end[1] - start[1]))))
                break
        target += SEGMENT * micron
    return cuts


def far_loads(net, micron):
    """Loads further along the route than the first cut, with their paths."""
    if net.getWire() is None or net.getBTerms():
        return None, []
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1:
        return None, []
    edges = wire_graph(net)
    if not edges:
        return None, []
    source = nearest_point(edges, drivers[0])
    distance, parent = shortest_paths(edges, source)
    result = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        point = nearest_point(edges, term)
        if point not in distance or distance[point] <= (FIRST_CUT + TAIL) * micron:
            continue
        path = [point]
        while parent[path[-1]] is not None:
            path.append(parent[path[-1]])
        path.reverse()
        cumulative = [0]
        for index in range(1, len(path)):
            cumulative.append(cumulative[-1] + edges[path[index - 1]][path[index]])
        result.append((term, cut_points(path, cumulative, micron)))
    return drivers[0], result


def fill_runs(block):
    """Runs of abutting fill cells in each row, as [x0, x1, y, orient, cells]."""
    rows = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            x, y = inst.getLocation()
            rows[y].append((x, x + inst.getMaster().getWidth(), inst))
    runs = []
    for y, spans in rows.items():
        spans.sort(key=lambda span: span[0])
        run = None
        for x0, x1, inst in spans:
            if run is not None and x0 == run[1]:
                run[1] = x1
                run[4].append(inst)
                continue
            run = [x0, x1, y, inst.getOrient(), [inst]]
            runs.append(run)
    return runs


def take_site(runs, point, width, site):
    """The free place nearest to a point, with a site to spare on each side.
    The fill under it is removed, and the rest of its run stays free."""
    def place(run):
        x = min(max(point[0], run[0] + site), run[1] - width - site)
        return run[0] + site + (x - run[0] - site) // site * site

    fitting = [run for run in runs if run[1] - run[0] >= width + 2 * site]
    run = min(fitting, key=lambda run: abs(place(run) - point[0]) + abs(run[2] - point[1]))
    x = place(run)
    runs.remove(run)
    low, high = x - site, x + width + site
    kept_left = [inst for inst in run[4] if inst.getLocation()[0] + inst.getMaster().getWidth() <= low]
    kept_right = [inst for inst in run[4] if inst.getLocation()[0] >= high]
    removed = [inst for inst in run[4] if inst not in kept_left and inst not in kept_right]
    if kept_left:
        runs.append([run[0], kept_left[-1].getLocation()[0] + kept_left[-1].getMaster().getWidth(),
                     run[2], run[3], kept_left])
    if kept_right:
        runs.append([kept_right[0].getLocation()[0], run[1], run[2], run[3], kept_right])
    names = [(inst.getName(), inst.getMaster().getName()) for inst in removed]
    for inst in removed:
        odb.dbInst_destroy(inst)
    return x, run[2], run[3], names


def insert_repeaters(block, nets, master_name, tag):
    """Repeaters on the routed paths of the given nets, and the fill that
    they took out."""
    micron = block.getDbUnitsPerMicron()
    master = block.getDataBase().findMaster(master_name)
    site = block.getRows()[0].getSite().getWidth()

    # A cut over a partition has no row under it, so each repeater goes on
    # the nearest run of the top's fill that is wide enough to hold it
    runs = fill_runs(block)

    added, fill_removed = [], []
    index = 0
    for net in nets:
        driver, loads = far_loads(net, micron)
        if not loads:
            continue
        output_of = {}
        for term, cuts in loads:
            feed = net
            for point in cuts:
                if point not in output_of:
                    while block.findInst(f"eco1_{tag}_{index}") is not None:
                        index += 1
                    repeater = odb.dbInst_create(block, master, f"eco1_{tag}_{index}")
                    output = odb.dbNet_create(block, f"eco1_{tag}_{index}_net")
                    repeater.findITerm("A").connect(feed)
                    repeater.findITerm("Y").connect(output)
                    x, y, orient, names = take_site(runs, point, master.getWidth(), site)
                    fill_removed += names
                    repeater.setOrient(orient)
                    repeater.setLocation(x, y)
                    repeater.setPlacementStatus("PLACED")
                    output_of[point] = output
                    added.append(repeater)
                feed = output_of[point]
            if cuts:
                term.disconnect()
                term.connect(feed)
    return added, fill_removed
