# ----------------------------------------------------------------------------
# layout.py : ECO steps shared by the edit and the repair
# ----------------------------------------------------------------------------

import odb


def net_pins(net):
    names = [f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms()]
    return sorted(names + [term.getName() for term in net.getBTerms()])


class Snapshot:
    """Cells and connections before a change, and the router's session."""

    def __init__(self, design):
        self.design = design
        self.block = design.getBlock()
        self.cells = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
                      for inst in self.block.getInsts()}
        self.pins = {net.getName(): net_pins(net) for net in self.block.getNets() if not net.isSpecial()}
        for command in ("set_global_routing_layer_adjustment M2-M5 0.25",
                        "set_global_routing_layer_adjustment M6 0.0",
                        "set_global_routing_layer_adjustment M7 0.05",
                        "global_route -start_incremental"):
            design.evalTclString(command)

    def new_cells(self):
        """Cells added or resized since the snapshot."""
        return [inst for inst in self.block.getInsts()
                if self.cells.get(inst.getName(), ("",))[0] != inst.getMaster().getName()]

    def moved_cells(self):
        return [name for name, (_, location, _) in self.cells.items()
                if self.block.findInst(name) is not None
                and tuple(self.block.findInst(name).getLocation()) != location]

    def legalize(self, cells):
        """Only the given cells move; every other placed cell is locked."""
        names = {inst.getName() for inst in cells}
        locked = []
        for inst in self.block.getInsts():
            if inst.getName() not in names and inst.getPlacementStatus() == "PLACED":
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        self.design.evalTclString("detailed_placement")
        for inst in locked:
            inst.setPlacementStatus("PLACED")
        self.design.evalTclString("check_placement -verbose")
        moved = self.moved_cells()
        assert not moved, f"cells of the base moved: {moved[:10]}"

    def route(self, tag, reports):
        """Routes again each net whose pins changed or whose cells are new, resized or moved."""
        changed = {}
        for inst in self.block.getInsts():
            now = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            if self.cells.get(inst.getName()) == now:
                continue
            for term in inst.getITerms():
                net = term.getNet()
                if net is not None and not net.isSpecial():
                    changed[net.getName()] = net
        for net in self.block.getNets():
            if not net.isSpecial() and self.pins.get(net.getName()) != net_pins(net):
                changed[net.getName()] = net
        for net in changed.values():
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        print(f"eco1 {tag}: {len(changed)} nets to route again", flush=True)
        self.design.evalTclString("source flow/eco1/route.tcl")
        self.design.evalTclString(f"route_changed_nets {tag} {reports}")
        return sorted(changed)


def write_parasitics(design, path):
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString("extract_parasitics -ext_model_file $platform/rcx_patterns.rules")
    design.evalTclString(f"write_spef {path}")


def free_sites(block, cells, factor=2.0):
    """Takes the fill nearest to each new cell out, twice the cell's area, for the legalizer."""
    fill = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
    removed = []
    for cell in cells:
        x, y = cell.getLocation()
        need = factor * cell.getMaster().getWidth() * cell.getMaster().getHeight()
        fill.sort(key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
        while need > 0 and fill:
            inst = fill.pop(0)
            need -= inst.getMaster().getWidth() * inst.getMaster().getHeight()
            removed.append((inst.getName(), inst.getMaster().getName()))
            odb.dbInst_destroy(inst)
    return removed
