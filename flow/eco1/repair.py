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
if mode == "shift":
    tcl("time_shift_through_gates")
else:
    tcl("unset_case_analysis [get_ports scan_en]")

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
# slack is listed with the ECO's endpoints. Paths from scan_en are left
# out, as in the base's lists: sign-off holds it constant in shift.
floor = 1.0

if step == "list":
    lines = []
    for name in endpoints:
        lines.append(f"{name} {tcl(f'endpoint_slack {{{name}}} min')} {tcl(f'endpoint_slack {{{name}}} max')}")
    others = tcl(f"""
      set names {{}}
      foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \\
                      -slack_max {floor}] {{
        if {{[get_full_name [get_property $path startpoint]] eq "scan_en"}} continue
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
# Slew and capacitance on the ECO's nets
# ============================================================================

# Only the nets that the edit routed again may change, and buffers are the
# only cells that repair_design may use, so that it buffers the ECO's nets
# and resizes no cell. Held cells would not do: a buffer in front of a held
# load is refused (ODB-1211), and the first trial stopped there. The nets
# that it changes are estimated with the platform's wire parasitics. The
# base's slew step takes three times those, for the detours of the north
# corridor, but here that strung 14 buffers between result_station[7] and
# the read multiplexer, a one-cycle path from clk_core, and axi_rdata[7]
# missed setup by 272 ps at SS (run P38).
if step == "slew":
    with open(f"{reports}/eco_change.json") as handle:
        change = json.load(handle)
    eco_nets = set(change["rerouted"])
    held_nets = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in eco_nets]
    for net in held_nets:
        net.setDoNotTouch(True)
    tcl("set_dont_use [get_lib_cells *]")
    tcl("unset_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_L */BUFx4_ASAP7_75t_L */BUFx8_ASAP7_75t_L}]")

    snapshot = Snapshot(design)
    print(f"eco1 slew: {tcl('sta::max_slew_violation_count')} slew and "
          f"{tcl('sta::max_capacitance_violation_count')} capacitance faults, "
          f"{len(eco_nets)} nets of the ECO free to change", flush=True)
    tcl("set_wire_models")
    tcl("repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90")
    print(f"eco1 slew: after repair, {tcl('sta::max_slew_violation_count')} slew and "
          f"{tcl('sta::max_capacitance_violation_count')} capacitance faults on the estimate", flush=True)
    for net in held_nets:
        net.setDoNotTouch(False)
    resized = [inst.getName() for inst in snapshot.new_cells() if inst.getName() in snapshot.cells]
    assert not resized, f"cells resized: {resized[:10]}"

    added = snapshot.new_cells()
    print(f"eco1 slew: {len(added)} cells added", flush=True)
    if added:
        fill_removed = free_sites(block, added, 3.0)
        with open(f"{reports}/eco1_slew_fill_removed.txt", "w") as handle:
            handle.write("".join(f"{name} {master}\n" for name, master in fill_removed))
        snapshot.legalize(added)
        snapshot.route("slew", reports)
    design.writeDb(f"{build}/{os.environ['OUTPUT']}.odb")
    write_parasitics(design, f"{build}/{os.environ['OUTPUT']}.spef")
    sys.exit(0)

# ============================================================================
# Hold: buffers ahead of the ECO's endpoints
# ============================================================================

# A BUFx2 adds about 10 ps at FF and at most 25 ps at SS on a short net, as
# in the base's hold step, and each endpoint is lifted to the same margin
assert step == "hold", f"unknown step {step}"
margin = 5.0
buffer_fast = 10.0
buffer_slow = 25.0
setup_guard = 10.0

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

snapshot = Snapshot(design)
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
        while block.findInst(f"eco1_hold_{index}") is not None:
            index += 1
        buffer = odb.dbInst_create(block, buffer_master, f"eco1_hold_{index}")
        output = odb.dbNet_create(block, f"eco1_hold_{index}_net")
        buffer.findITerm("A").connect(feed)
        buffer.findITerm("Y").connect(output)
        buffer.setLocation(box.xCenter(), box.yCenter())
        buffer.setPlacementStatus("PLACED")
        added.append(buffer)
        feed = output
    term.connect(feed)
tcl("global_connect")
print(f"eco1 hold: {sum(1 for slack in hold.values() if slack < margin)} endpoints under {margin} ps, "
      f"{len(added)} buffers, {len(skipped)} left", flush=True)
for line in skipped:
    print(f"eco1 hold: left {line}")

if added:
    fill_removed = free_sites(block, added)
    print(f"eco1 hold: {len(fill_removed)} fill cells taken out for the buffers")
    with open(f"{reports}/eco1_hold_fill_removed.txt", "w") as handle:
        handle.write("".join(f"{name} {master}\n" for name, master in fill_removed))
    snapshot.legalize(added)
    snapshot.route("hold", reports)
design.writeDb(f"{build}/{os.environ['OUTPUT']}.odb")
write_parasitics(design, f"{build}/{os.environ['OUTPUT']}.spef")
