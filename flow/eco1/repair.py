# ----------------------------------------------------------------------------
# repair.py : timing and hold repair of the ECO's own paths
# ----------------------------------------------------------------------------

import json
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import Snapshot, free_sites, write_parasitics  # noqa: E402
from repeaters import insert_repeaters  # noqa: E402

step = os.environ["STEP"]
build = os.environ["BUILD"]
source = os.environ["INPUT"]
reports = f"{build}/reports"
mode = os.environ.get("MODE", "func")
corner = os.environ.get("CORNER", "FF")

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{source}.odb")
block = design.getBlock()
tcl = design.evalTclString

# One corner a session, as in the base's ECO, since with both loaded
# clk_axi's latency mixes them
tcl("source flow/platform.tcl")
tcl(f"read_corners {corner}")
tcl("set ::clock_tree_built 1")
tcl("set_layers")
tcl(f"read_spef {build}/{source}.spef")
tcl(f"read_constraints {mode}")
if mode == "func":
    tcl("free_scan_enable")

tcl("""
proc endpoint_slack {name delay} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return none
  }
  set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
  if {$path eq ""} {
    return none
  }
  return [format %.2f [get_property $path slack]]
}
""")

with open(f"{reports}/eco1_endpoints.txt") as handle:
    endpoints = handle.read().split()

# ============================================================================
# Slack of each ECO endpoint in one mode and corner
# ============================================================================

# The route of the change also moves neighbouring wires. In the first run
# it took the base's worst hold path at FF (slice_cfg_epsilon[108]) from
# +1.9 to -0.2 ps, so every endpoint now below the base's own worst hold
# slack is listed with the ECO's endpoints.
floor = 1.0

if step == "list":
    lines = []
    for name in endpoints:
        lines.append(f"{name} {tcl(f'endpoint_slack {{{name}}} min')} {tcl(f'endpoint_slack {{{name}}} max')}")
    others = tcl(f"""
      set names {{}}
      foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \\
                      -slack_max {floor}] {{
        lappend names [get_full_name [get_property $path endpoint]]
      }}
      join $names "\\n"
    """).split()
    for name in sorted(set(others) - {name.replace("\\", "") for name in endpoints}):
        lines.append(f"{name} {tcl(f'endpoint_slack {{{name}}} min')} {tcl(f'endpoint_slack {{{name}}} max')}")
        print(f"eco1 list {mode} {corner}: base endpoint {name} under {floor} ps")
    with open(f"{reports}/eco1_list.{mode}.{corner}.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco1 list {mode} {corner}: {len(lines)} endpoints, worst hold "
          f"{min((float(line.split()[1]) for line in lines if line.split()[1] != 'none'), default='none')} ps, "
          f"worst setup {min((float(line.split()[2]) for line in lines if line.split()[2] != 'none'), default='none')} ps")
    sys.exit(0)

# ============================================================================
# Slew and capacitance on the routed wires
# ============================================================================

# Each net over a limit on its extracted wires gets repeaters along its
# route to the loads that lie far along it (repeaters.py). Nets whose loads
# are all near the driver, such as the new read multiplexer's select lines,
# are left to repair_design on the platform's wire estimate. Only those nets
# may change there, and buffers are the only cells that it may use. Held
# cells would not do: a buffer in front of a held load is refused
# (ODB-1211), and the first trial stopped there.
def violations():
    return int(tcl("sta::max_slew_violation_count")), int(tcl("sta::max_capacitance_violation_count"))


def report_violators(check):
    tcl("sta::redirect_string_begin")
    tcl(f"report_check_types {check} -violators")
    lines = [line.split() for line in tcl("sta::redirect_string_end").splitlines() if "VIOLATED" in line]
    names = set()
    for pin in (line[0] for line in lines):
        if "/" not in pin:
            names.add(block.findBTerm(pin).getNet().getName())
            continue
        inst_name, pin_name = pin.rsplit("/", 1)
        inst = block.findInst(inst_name) or block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
        assert inst is not None, f"no cell for {pin}"
        net = inst.findITerm(pin_name).getNet()
        if net.getSigType() != "CLOCK":
            names.add(net.getName())
    return names, [float(line[1]) for line in lines]


# A net of the ECO within a tenth of the slew limit is repaired as well. In
# run P41 one such net, 246 um of route from the read multiplexer into the
# window, came out 6.5 ps over the limit after the repair step's route,
# which then took a second route of its own.
def violating_nets(margin_nets=frozenset()):
    names, limits = report_violators("-max_slew")
    names |= report_violators("-max_capacitance")[0]
    if margin_nets and limits:
        tcl(f"set_max_transition {0.9 * min(limits)} [current_design]")
        near, _ = report_violators("-max_slew")
        tcl(f"set_max_transition {10 * min(limits)} [current_design]")
        names |= near & set(margin_nets)
    return sorted(names)


def repair_slew(snapshot, names, ours):
    slew_faults, cap_faults = violations()
    print(f"eco1 {step}: {slew_faults} slew and {cap_faults} capacitance faults on the routed wires, "
          f"{len(names)} nets", flush=True)
    # Three BUFx4 repeaters between coarse_delay[0] and ref_cfg_coarse_delay[0],
    # a one-cycle path from clk_axi to clk_core, missed setup by 23.7 ps at SS
    # in run P43. BUFx6f on the same wires read +40.3 ps, BUFx12f +47.0 ps.
    nets = [block.findNet(name) for name in names]
    repeaters, fill_removed = insert_repeaters(block, nets, "BUFx6f_ASAP7_75t_L", f"{step}_repeater")
    along = {repeater.findITerm("A").getNet().getName() for repeater in repeaters}
    print(f"eco1 {step}: {len(repeaters)} repeaters along the routes of {len(along & set(names))} nets",
          flush=True)

    local = [name for name in names if name not in along]
    if local:
        tcl("set_dont_use [get_lib_cells *]")
        tcl("unset_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_L */BUFx4_ASAP7_75t_L */BUFx8_ASAP7_75t_L}]")
        held = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in local]
        for net in held:
            net.setDoNotTouch(True)
        tcl("set_wire_models")
        tcl("repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90")
        for net in held:
            net.setDoNotTouch(False)
        print(f"eco1 {step}: {len(local)} nets with near loads to repair_design", flush=True)

    # Only cells that the ECO added may have been resized
    resized = [inst.getName() for inst in snapshot.new_cells() if inst.getName() in snapshot.cells]
    assert set(resized) <= ours, f"base cells resized: {sorted(set(resized) - ours)[:10]}"
    added = [inst for inst in snapshot.new_cells() if inst.getName() not in snapshot.cells]
    print(f"eco1 {step}: {len(added)} buffers added, {len(resized)} of the ECO's cells resized", flush=True)
    placed = {repeater.getName() for repeater in repeaters}
    others = [inst for inst in added if inst.getName() not in placed]
    if others:
        fill_removed += free_sites(block, others, 3.0)
    with open(f"{reports}/eco1_{step}_fill_removed.txt", "w") as handle:
        handle.write("".join(f"{name} {master}\n" for name, master in fill_removed))
    return added, resized


def ecos_cells(steps):
    with open(f"{reports}/eco_change.json") as handle:
        names = {name for name, *_ in json.load(handle)["added"]}
    for earlier in steps:
        with open(f"{reports}/eco1_{earlier}_cells.txt") as handle:
            names |= set(handle.read().split())
    return names


# The legalizer's errors do not reach Python, so the placement is checked
# once more here
def legalize(snapshot, cells):
    snapshot.legalize(cells)
    assert tcl("catch {check_placement} message") == "0", f"placement: {tcl('set message')}"


# The scan enable of a new register lost its access point in the detailed
# route of every later step (DRT-1231 on windows_seen[34]/SE in runs P39
# and P40), which stopped the router seven minutes in. The scan enable nets
# of the new registers are therefore taken up before each such route.
def take_up_scan_enables():
    with open(f"{reports}/eco1_new_registers.txt") as handle:
        names = handle.read().split()
    nets = {}
    for name in names:
        inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        assert inst is not None, f"no cell for {name}"
        net = inst.findITerm("SE").getNet()
        nets[net.getName()] = net
    for net in nets.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"eco1 {step}: scan enable nets taken up: {' '.join(sorted(nets))}", flush=True)


# ============================================================================
# Hold: buffers ahead of the listed endpoints
# ============================================================================

# A BUFx2 adds about 10 ps at FF and at most 25 ps at SS on a short net, as
# in the base's hold step, and each endpoint is lifted to the margin. A base
# endpoint listed at another corner alone has no SS setup figure in the
# lists. The repair sessions are at SS, so it is read here.
buffer_fast = 10.0
buffer_slow = 25.0
setup_guard = 10.0


def read_lists():
    hold, setup = {}, {}
    for listed in os.environ["HOLD_LISTS"].split():
        with open(f"{reports}/eco1_list.{listed}.txt") as handle:
            for line in handle:
                name, hold_slack, setup_slack = line.split()
                name = name.replace("\\", "")
                if hold_slack != "none":
                    hold[name] = min(float(hold_slack), hold.get(name, math.inf))
                if setup_slack != "none" and listed.endswith(".SS"):
                    setup[name] = min(float(setup_slack), setup.get(name, math.inf))
    return hold, setup


def hold_buffers(hold, setup, margin):
    for name, slack in hold.items():
        if slack < margin and name not in setup:
            try:
                setup[name] = float(tcl(f"get_property [get_pins {{{name}}}] slack_max"))
            except (ValueError, RuntimeError):
                pass

    buffer_master = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
    added, skipped, index = [], [], 0
    for name, slack in sorted(hold.items()):
        if slack >= margin:
            continue
        count = math.ceil((margin - slack) / buffer_fast)
        room = setup.get(name)
        if room is None or room - count * buffer_slow < setup_guard:
            skipped.append(f"{name} hold {slack:.1f} setup {room}")
            continue
        inst_name, pin_name = name.rsplit("/", 1)
        inst = block.findInst(inst_name)
        if inst is None:
            inst = block.findInst(inst_name.replace("[", "\\[").replace("]", "\\]"))
        assert inst is not None, f"no cell for {name}"
        term = inst.findITerm(pin_name)
        feed = term.getNet()
        term.disconnect()
        box = term.getBBox()
        for _ in range(count):
            while block.findInst(f"eco1_{step}_hold_{index}") is not None:
                index += 1
            buffer = odb.dbInst_create(block, buffer_master, f"eco1_{step}_hold_{index}")
            output = odb.dbNet_create(block, f"eco1_{step}_hold_{index}_net")
            buffer.findITerm("A").connect(feed)
            buffer.findITerm("Y").connect(output)
            buffer.setLocation(box.xCenter(), box.yCenter())
            buffer.setPlacementStatus("PLACED")
            added.append(buffer)
            feed = output
        term.connect(feed)
    tcl("global_connect")
    print(f"eco1 {step}: {sum(1 for slack in hold.values() if slack < margin)} endpoints under {margin} ps "
          f"of hold, {len(added)} buffers, {len(skipped)} left", flush=True)
    for line in skipped:
        print(f"eco1 {step}: left {line}")
    if added:
        fill_removed = free_sites(block, added)
        with open(f"{reports}/eco1_{step}_hold_fill_removed.txt", "w") as handle:
            handle.write("".join(f"{name} {master}\n" for name, master in fill_removed))
    return added


# ============================================================================
# Repair and last round
# ============================================================================

# The repair step buffers the nets over a limit on the routed edit and puts
# hold buffers ahead of the endpoints that the lists of the edit give, in
# one route. Its endpoints are lifted to 15 ps: in run P42 that route moved
# clock wires of the register file's tree, which took 9.5 to 10.2 ps of
# hold from its endpoints at FF, on top of what the repeaters took from
# the paths that they shorten.
#
# The last round reads the repaired database's extracted wires and lists.
# It mends what is still over a slew or capacitance limit, and lifts any
# endpoint under 1 ps of hold, and routes only if it changed something.
assert step in ("repair", "last"), f"unknown step {step}"
snapshot = Snapshot(design)
hold, setup = read_lists()
if step == "repair":
    with open(f"{reports}/eco_change.json") as handle:
        margin_nets = set(json.load(handle)["rerouted"])
    slew_added, _ = repair_slew(snapshot, violating_nets(margin_nets), ecos_cells([]))
    hold_added = hold_buffers(hold, setup, 15.0)
    with open(f"{reports}/eco1_repair_cells.txt", "w") as handle:
        handle.write("".join(f"{inst.getName()}\n" for inst in slew_added + hold_added))
else:
    names = violating_nets()
    slew_added = repair_slew(snapshot, names, ecos_cells(["repair"]))[0] if names else []
    hold_added = hold_buffers(hold, setup, 1.0)

if slew_added or hold_added:
    legalize(snapshot, slew_added + hold_added)
    take_up_scan_enables()
    snapshot.route(step, reports)
design.writeDb(f"{build}/{os.environ['OUTPUT']}.odb")
write_parasitics(design, f"{build}/{os.environ['OUTPUT']}.spef")
