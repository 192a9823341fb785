# ----------------------------------------------------------------------------
# edit.py : ECO 1 logic change on the routed top
# ----------------------------------------------------------------------------

import collections
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Snapshot, write_parasitics  # noqa: E402

sys.setrecursionlimit(100000)

base = os.environ["BASE_BUILD"]
build = os.environ["BUILD"]
reports = f"{build}/reports"
os.makedirs(reports, exist_ok=True)

tech = Tech()
design = Design(tech)
design.readDb(f"{base}/6_final.odb")
block = design.getBlock()
db = design.getDb()
micron = block.getDbUnitsPerMicron()


def tcl(command):
    design.evalTclString(command)


def log(text):
    print(f"eco1: {text}", flush=True)


# ============================================================================
# Synthesized netlists
# ============================================================================

declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
instance_head = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
connection = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def database_name(name):
    """Yosys escapes a name with brackets; the database escapes the brackets."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def function_of(master):
    return re.sub(r"x(p\d+|\d+(p\d+)?)_ASAP7_75t_\w+$", "", master)


masters = {}


def master_pin(master, pin):
    if master not in masters:
        found = db.findMaster(master)
        assert found is not None, f"no master {master}"
        masters[master] = {mterm.getName(): mterm for mterm in found.getMTerms()}
    return masters[master].get(pin)


def is_output(master, pin):
    mterm = master_pin(master, pin)
    assert mterm is not None, f"{master} has no pin {pin}"
    return mterm.getIoType() == "OUTPUT"


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.ports = []
        self.cells = {}
        cell = None
        with open(path) as handle:
            for line in handle:
                match = declaration.match(line)
                if match and cell is None:
                    kind, msb, lsb, name = match.groups()
                    bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
                    self.widths[name] = bits
                    if kind in ("input", "output"):
                        self.ports.append(line.strip())
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                    continue
                match = instance_head.match(line)
                if match and match.group(1) != "module":
                    cell = database_name(match.group(2))
                    self.cells[cell] = (match.group(1), {})
                    continue
                if cell is not None:
                    match = connection.match(line)
                    if match:
                        master, pins = self.cells[cell]
                        nets = self.bits(match.group(2))
                        if len(nets) == 1 and master_pin(master, match.group(1)) is not None:
                            pins[match.group(1)] = nets[0]
                        else:
                            for index, net in enumerate(nets):
                                pins[f"{match.group(1)}[{len(nets) - 1 - index}]"] = net
                    elif line.strip() == ");":
                        cell = None

        # Drivers and loads, bit by bit
        self.driver = {}
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None and is_output(master, pin):
                    assert net not in self.driver, f"{net} has two drivers"
                    self.driver[net] = ("cell", name, pin)

    def bits(self, text):
        names = []
        for word in token.findall(text.strip()):
            if "'" in word:
                names.append(None)
            elif word in self.widths and len(self.widths[word]) > 1:
                names += self.widths[word]
            else:
                names.append(word)
        return names


# ============================================================================
# Cone signatures
# ============================================================================

# A net's signature is its driver's function over the signatures of its
# inputs, down to registers, ports and partition pins, with buffers passed
# through. Equal signatures in the two netlists are the same logic.
interned = {}
keys = []


def intern(key):
    if key not in interned:
        interned[key] = len(keys)
        keys.append(key)
    return interned[key]


def is_register(master):
    found = db.findMaster(master)
    return found.isSequential()


def is_block(master):
    return db.findMaster(master).isBlock()


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            key = ("undriven", net)
        elif driver[0] == "port":
            key = ("port", driver[1])
        else:
            _, name, pin = driver
            master, pins = self.netlist.cells[name]
            function = function_of(master)
            if is_register(master):
                key = ("register", name, pin)
            elif is_block(master):
                key = ("partition", name, pin)
            elif function.startswith("TIEHI"):
                key = ("constant", 1)
            elif function.startswith("TIELO"):
                key = ("constant", 0)
            elif re.match(r"^(BUF|HB\d)$", function):
                self.memo[net] = self.of(pins["A"])
                return self.memo[net]
            else:
                inputs = tuple(self.of(pins[input_pin]) for input_pin in sorted(pins)
                               if not is_output(master, input_pin))
                key = ("gate", function, pin, inputs)
        self.memo[net] = intern(key)
        return self.memo[net]



# ============================================================================
# New and changed registers
# ============================================================================

# Each netlist is cut at its registers and partitions into one combinational
# module: their outputs become inputs named after them, and every register
# and partition input becomes an output named after it. Yosys then proves,
# output by output, which ones the two netlists compute alike; a register
# whose input it cannot prove is changed.
def data_pins(netlist, name):
    master, pins = netlist.cells[name]
    return sorted(pin for pin in pins if not is_output(master, pin) and pin != "CLK")


def escaped(name):
    return "\\" + name.replace(" ", "_") + " "


def cut_points(netlist):
    inputs, outputs = {}, {}
    for name, (master, pins) in sorted(netlist.cells.items()):
        if is_register(master) or is_block(master):
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if is_output(master, pin):
                    inputs[f"cut:{name}/{pin}"] = net
                elif pin != "CLK" or is_block(master):
                    outputs[f"cut:{name}/{pin}"] = net
    return inputs, outputs


def write_cut(netlist, module, path, all_inputs, all_outputs):
    port_bits = set(netlist.inputs) | set(netlist.outputs)
    own_inputs, own_outputs = cut_points(netlist)
    cut_inputs = [(name, own_inputs.get(name)) for name in all_inputs]
    cut_outputs = [(name, own_outputs.get(name)) for name in all_outputs]
    lines = []

    def reference(net):
        if net in port_bits:
            return net
        return escaped(f"{module}:{net.lstrip(chr(92))}")

    for name, (master, pins) in sorted(netlist.cells.items()):
        if is_register(master) or is_block(master):
            continue
        connections = ", ".join(f".{pin}({reference(net)})" for pin, net in sorted(pins.items()) if net is not None)
        lines.append(f"  {master} {escaped(module + ':' + name)}({connections});")
    internal = sorted({net for _, (_, pins) in netlist.cells.items() for net in pins.values()
                       if net is not None and net not in port_bits})
    with open(path, "w") as handle:
        handle.write(f"module {module}(\n")
        handle.write(",\n".join([re.sub(r"^.*\s(\S+);$", r"\1", port) for port in netlist.ports]
                                 + [escaped(name) for name, _ in cut_inputs + cut_outputs]))
        handle.write(");\n")
        for port in netlist.ports:
            handle.write(f"  {port}\n")
        for name, _ in cut_inputs:
            handle.write(f"  input {escaped(name)};\n")
        for name, _ in cut_outputs:
            handle.write(f"  output {escaped(name)};\n")
        for net in internal:
            handle.write(f"  wire {reference(net)};\n")
        for name, net in cut_inputs:
            if net is not None:
                handle.write(f"  assign {reference(net)} = {escaped(name)};\n")
        for name, net in cut_outputs:
            handle.write(f"  assign {escaped(name)} = {reference(net) if net is not None else chr(49) + chr(39) + 'b0'};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")


base_netlist = Netlist(f"{base}/1_synth.v")
new_netlist = Netlist(f"{build}/1_synth.v")
compare = f"{build}/compare"
os.makedirs(compare, exist_ok=True)
base_cut, new_cut = cut_points(base_netlist), cut_points(new_netlist)
all_inputs = sorted(set(base_cut[0]) | set(new_cut[0]))
all_outputs = sorted(set(base_cut[1]) | set(new_cut[1]))
write_cut(base_netlist, "base", f"{compare}/base.v", all_inputs, all_outputs)
write_cut(new_netlist, "patched", f"{compare}/patched.v", all_inputs, all_outputs)

cell_libs = " ".join(f"read_liberty -ignore_miss_func {path};" for path in os.environ["COMPARE_LIBS"].split())
script = (f"{cell_libs} read_verilog {compare}/base.v {compare}/patched.v; flatten base patched; opt_clean; "
          f"equiv_make base patched equiv; hierarchy -top equiv; equiv_simple -seq 0; equiv_status")
status = os.system(f"yosys -q -l {compare}/equiv.log -p '{script}' > /dev/null 2>&1")
with open(f"{compare}/equiv.log") as handle:
    equiv_log = handle.read()
assert status == 0 and "equiv_status" in equiv_log, f"the comparison failed, see {compare}/equiv.log"
unproven = set(re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold \\?\S+_gate", equiv_log))
summary = re.search(r"Found (\d+) \$equiv cells .*", equiv_log)
log(f"comparison: {summary.group(0) if summary else 'no summary'}; unproven cut points: {len(unproven)}")

base_signature = Signatures(base_netlist)
new_signature = Signatures(new_netlist)

new_registers, changed_registers = [], []
for name, (master, pins) in sorted(new_netlist.cells.items()):
    if not is_register(master):
        continue
    if name not in base_netlist.cells:
        new_registers.append(name)
        continue
    base_master = base_netlist.cells[name][0]
    assert function_of(base_master) == function_of(master), f"{name}: {base_master} became {master}"
    assert new_signature.of(pins["CLK"]) == base_signature.of(base_netlist.cells[name][1]["CLK"]), \
        f"{name}: its clock changed"
    if any(f"cut:{name}/{pin}" in unproven for pin in data_pins(new_netlist, name)):
        changed_registers.append(name)

removed_registers = [name for name, (master, _) in base_netlist.cells.items()
                     if is_register(master) and name not in new_netlist.cells]
assert not removed_registers, f"registers removed: {removed_registers}"

# Outputs and partition inputs must stay as they are
kept = [name for name in unproven if name.startswith("cut:") and is_block(new_netlist.cells[name[4:].split("/")[0]][0])]
kept += [name for name in unproven if not name.startswith("cut:")]
assert not kept, f"outputs or partition inputs whose logic changed: {sorted(kept)}"

log(f"{len(new_registers)} new registers, {len(changed_registers)} changed registers")
for name in changed_registers:
    log(f"changed {name}")
for name in new_registers:
    log(f"new {name}")

# ============================================================================
# Routed database before the change
# ============================================================================

tcl("source flow/platform.tcl")
tcl("set_layers")

physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def has_loads(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    if not outputs:
        return True
    for term in outputs:
        net = term.getNet()
        if net is None:
            continue
        if net.getBTerms() or any(load.isInputSignal() for load in net.getITerms()):
            return True
    return False


idle_before = {inst.getName() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and not has_loads(inst)}
log(f"cells driving nothing before the change: {len(idle_before)}")

# The router follows every net that changes from here on
snapshot = Snapshot(design)

# ============================================================================
# New registers
# ============================================================================

added = []
net_count = [0]


def new_net():
    while block.findNet(f"eco1_net_{net_count[0]}") is not None:
        net_count[0] += 1
    net = odb.dbNet_create(block, f"eco1_net_{net_count[0]}")
    net_count[0] += 1
    return net


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL)$", master)
    assert match, f"a new register of {master} has no scan twin"
    return db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")


for name in new_registers:
    master = new_netlist.cells[name][0]
    inst = odb.dbInst_create(block, scan_twin(master), name)
    assert inst is not None, f"{name} exists already"
    inst.findITerm("QN").connect(new_net())
    added.append(inst)

# ============================================================================
# Cones
# ============================================================================

# A cone is built from the patched netlist's gates, except where a routed
# gate of the base already computes the same signature; its output is then
# used as it stands.
base_gate = {}
for name, (master, pins) in base_netlist.cells.items():
    if is_register(master) or is_block(master):
        continue
    for pin, net in pins.items():
        if net is not None and is_output(master, pin):
            base_gate.setdefault(base_signature.of(net), []).append((name, pin, function_of(master)))

reused = set()
realized = {}


def leaf_net(key):
    kind = key[0]
    if kind == "port":
        net = block.findBTerm(key[1]).getNet()
    elif kind in ("register", "partition"):
        inst = block.findInst(key[1])
        assert inst is not None, f"{key[1]} is not in the routed top"
        net = inst.findITerm(key[2]).getNet()
    elif kind == "constant":
        master = db.findMaster(f"TIE{'HI' if key[1] else 'LO'}x1_ASAP7_75t_L")
        inst = odb.dbInst_create(block, master, f"eco1_tie_{key[1]}")
        added.append(inst)
        net = new_net()
        inst.findITerm("H" if key[1] else "L").connect(net)
    else:
        raise AssertionError(f"no routed net for {key}")
    assert net is not None, f"{key} has no net"
    return net


def realize(net_name):
    """The routed net that carries the patched netlist's net."""
    signature = new_signature.of(net_name)
    if signature in realized:
        return realized[signature]
    key = keys[signature]
    driver = new_netlist.driver.get(net_name)
    if key[0] in ("port", "register", "partition"):
        net = leaf_net(key)
    else:
        net = None
        for name, pin, function in base_gate.get(signature, []):
            inst = block.findInst(name)
            if inst is not None and function_of(inst.getMaster().getName()) == function \
                    and inst.findITerm(pin).getNet() is not None:
                net = inst.findITerm(pin).getNet()
                reused.add(name)
                break
        if net is None:
            assert driver is not None and driver[0] == "cell", f"{net_name} has no driver"
            _, name, pin = driver
            master, pins = new_netlist.cells[name]
            if re.match(r"^(BUF|HB\d)$", function_of(master)):
                net = realize(pins["A"])
            else:
                cell_name = f"eco1{name}" if name.startswith("_") else f"eco1_{name}"
                inst = odb.dbInst_create(block, db.findMaster(master), cell_name)
                assert inst is not None, f"{cell_name} exists already"
                added.append(inst)
                for input_pin, input_net in sorted(pins.items()):
                    if input_net is not None and not is_output(master, input_pin):
                        inst.findITerm(input_pin).connect(realize(input_net))
                net = new_net()
                inst.findITerm(pin).connect(net)
    realized[signature] = net
    return net


for name in changed_registers + new_registers:
    inst = block.findInst(name)
    for pin in data_pins(new_netlist, name):
        net = realize(new_netlist.cells[name][1][pin])
        term = inst.findITerm(pin)
        if term.getNet() is not None:
            term.disconnect()
        term.connect(net)

log(f"cells added: {len(added)} ({len(new_registers)} registers), base gates used as they stand: {len(reused)}")

# ============================================================================
# Replaced gates
# ============================================================================

# Gates of the old cones that now drive nothing are removed, over and over,
# until none is left. Cells that drove nothing before the change stay.
removed = []
while True:
    idle = [inst for inst in block.getInsts()
            if inst.getName() not in idle_before and not inst.getMaster().isBlock()
            and not inst.getMaster().isSequential() and not physical.match(inst.getMaster().getName())
            and not has_loads(inst)]
    if not idle:
        break
    for inst in idle:
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
        removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
        for net in outputs:
            if not net.getITerms() and not net.getBTerms():
                odb.dbNet_destroy(net)
log(f"cells removed: {len(removed)}")

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the base cells that it connects to,
# and the fill is taken out of the smallest window around the new cells'
# centre that frees two and a half times their area. With every other cell
# locked, the legalizer then puts the new cells into the freed sites.
#
# The window keeps the read multiplexer's new gates beside the result
# stations, whose paths to the AXI read data are one clk_core cycle. Placed
# instead at the mean of their own connections, next to fill taken out
# around each (run P37), those gates lay between the stations and the
# configuration registers, and after the slew step's buffers the path from
# result_station[7] to axi_rdata[7] missed setup by 391 ps at SS. The long
# nets from the configuration registers into the window are left to the
# slew step.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


added_names = {inst.getName() for inst in added}
register_file = [inst for inst in block.getInsts()
                 if inst.getName().startswith("u_registers.") and inst.getMaster().isSequential()
                 and inst.getName() not in added_names]
station = [inst for inst in block.getInsts() if inst.getName().startswith("result_station")]
anchor = [centre(inst) for inst in station + [inst for inst in register_file if "axi_rdata" in inst.getName()]]
anchor = (sum(x for x, _ in anchor) / len(anchor), sum(y for _, y in anchor) / len(anchor))

ideal = {}
for _ in range(3):
    for inst in added:
        points = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND") or net.getITermCount() > 30:
                continue
            for other in net.getITerms():
                neighbour = other.getInst()
                if neighbour.getName() in added_names:
                    if neighbour.getName() in ideal and neighbour.getName() != inst.getName():
                        points.append(ideal[neighbour.getName()])
                elif not neighbour.getMaster().isBlock():
                    points.append(centre(neighbour))
        if points:
            ideal[inst.getName()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
for inst in added:
    ideal.setdefault(inst.getName(), anchor)

middle = (sum(x for x, _ in ideal.values()) / len(ideal), sum(y for _, y in ideal.values()) / len(ideal))
need = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in added) * 2.5
fill = sorted((inst for inst in block.getInsts() if re.match(r"^(FILLER|DECAP)", inst.getMaster().getName())),
              key=lambda inst: max(abs(centre(inst)[0] - middle[0]), abs(centre(inst)[1] - middle[1])))
freed, chosen = 0, []
for inst in fill:
    if freed >= need:
        break
    chosen.append(inst)
    freed += inst.getMaster().getWidth() * inst.getMaster().getHeight()
window = [min(inst.getBBox().xMin() for inst in chosen), min(inst.getBBox().yMin() for inst in chosen),
          max(inst.getBBox().xMax() for inst in chosen), max(inst.getBBox().yMax() for inst in chosen)]
fill_removed = []
for inst in fill:
    box = inst.getBBox()
    if box.xMin() < window[2] and box.xMax() > window[0] and box.yMin() < window[3] and box.yMax() > window[1]:
        fill_removed.append((inst.getName(), inst.getMaster().getName()))
        odb.dbInst_destroy(inst)
log(f"window ({window[0] / micron:.3f}, {window[1] / micron:.3f}) to ({window[2] / micron:.3f}, "
    f"{window[3] / micron:.3f}) um, {len(fill_removed)} fill cells taken out")

for inst in added:
    x, y = ideal[inst.getName()]
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    x = min(max(int(x - width / 2), window[0]), window[2] - width)
    y = min(max(int(y - height / 2), window[1]), window[3] - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

snapshot.legalize(added)
distance = max(abs(centre(inst)[0] - ideal[inst.getName()][0]) + abs(centre(inst)[1] - ideal[inst.getName()][1])
               for inst in added)
log(f"new cells placed, farthest {distance / micron:.1f} um from its start, no base cell moved")

# ============================================================================
# Clock, scan enable and chain
# ============================================================================

# A new register joins the clk_axi leaf of the nearest register file flop,
# at most six new registers on one leaf
def gap(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


new_flops = [block.findInst(name) for name in new_registers]
leaf_load = collections.Counter()
leaves = {}
for inst in sorted(new_flops, key=lambda inst: centre(inst)):
    here = centre(inst)
    for neighbour in sorted(register_file, key=lambda other: gap(centre(other), here)):
        clock = neighbour.findITerm("CLK").getNet()
        if leaf_load[clock.getName()] < 6:
            break
    leaf_load[clock.getName()] += 1
    leaves[inst.getName()] = clock.getName()
    inst.findITerm("CLK").connect(clock)
    nearest = min(register_file, key=lambda other: gap(centre(other), here))
    inst.findITerm("SE").connect(nearest.findITerm("SE").getNet())
log(f"clock leaves: {' '.join(f'{name} {count}' for name, count in sorted(leaf_load.items()))}")

# The new registers go into the chain after the register file flop nearest
# to them, as one run ordered by a nearest-neighbour walk
with open(f"{base}/scan_chains.json") as handle:
    chains = json.load(handle)
flop_centre = (sum(centre(inst)[0] for inst in new_flops) / len(new_flops),
               sum(centre(inst)[1] for inst in new_flops) / len(new_flops))
candidates = []
for index, chain in enumerate(chains["chains"]):
    top = chain["cells"][-chain["top_cells"]:]
    for position, name in enumerate(top[:-1]):
        if name.startswith("u_registers."):
            candidates.append((gap(centre(block.findInst(name)), flop_centre), index, name, top[position + 1]))
_, chain_index, after, before = min(candidates)

order, here, rest = [], centre(block.findInst(after)), list(new_flops)
while rest:
    nearest = min(rest, key=lambda inst: gap(centre(inst), here))
    rest.remove(nearest)
    order.append(nearest)
    here = centre(nearest)

follower = block.findInst(before).findITerm("SI")
feed = follower.getNet()
follower.disconnect()
for inst in order:
    inst.findITerm("SI").connect(feed)
    feed = inst.findITerm("QN").getNet()
follower.connect(feed)

chain = chains["chains"][chain_index]
position = chain["cells"].index(after) + 1
chain["cells"][position:position] = [inst.getName() for inst in order]
chain["top_cells"] += len(order)
with open(f"{build}/scan_chains.json", "w") as handle:
    json.dump(chains, handle, indent=1)
log(f"{len(order)} registers joined {chain['scan_in']} between {after} and {before}")

# ============================================================================
# Route of the changed nets
# ============================================================================

rerouted = snapshot.route("edit", reports)
design.writeDb(f"{build}/5_1_edit.odb")
write_parasitics(design, f"{build}/5_1_edit.spef")

endpoints = sorted(f"{name}/{pin}" for name in changed_registers + new_registers for pin in data_pins(new_netlist, name))
endpoints += sorted(f"{inst.getName()}/SI" for inst in order) + [f"{before}/SI"]

# The registers already on the clock leaves that the new registers load
# see their clock later, so their data pins are the ECO's paths too
for name in sorted(leaf_load):
    for term in block.findNet(name).getITerms():
        inst = term.getInst()
        if term.isInputSignal() and inst.getMaster().isSequential() and inst.getName() not in new_registers:
            endpoints += [f"{inst.getName()}/{pin}" for pin in ("D", "SI") if inst.findITerm(pin) is not None]
endpoints = sorted(set(endpoints))
with open(f"{reports}/eco1_new_registers.txt", "w") as handle:
    handle.write("\n".join(new_registers) + "\n")
with open(f"{reports}/eco1_endpoints.txt", "w") as handle:
    handle.write("\n".join(endpoints) + "\n")

with open(f"{reports}/eco_change.json", "w") as handle:
    json.dump({
        "new_registers": new_registers,
        "changed_registers": changed_registers,
        "added": sorted((inst.getName(), inst.getMaster().getName(),
                         round(inst.getLocation()[0] / micron, 3), round(inst.getLocation()[1] / micron, 3))
                        for inst in added),
        "reused": sorted(reused),
        "removed": sorted(removed),
        "fill_removed": sorted(fill_removed),
        "window_um": [round(value / micron, 3) for value in window],
        "leaves": leaves,
        "chain": {"scan_in": chain["scan_in"], "after": after, "before": before},
        "rerouted": rerouted,
    }, handle, indent=1)
