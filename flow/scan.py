# -----------------------------------------------------------------------------
# scan.py : scan flop replacement and chain stitching
# -----------------------------------------------------------------------------

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
step = sys.argv[1]

tech = Tech()
design = Design(tech)
source = {"replace": "2_1_floorplan.odb", "stitch": "3_1_global.odb"}[step]
design.readDb(f"{build}/{source}")
block = design.getBlock()

flop_twin = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|SL)$")
other_registers = re.compile(r"^(DFF|DHL|DLL|ASYNC|SDFL)")
scan_flop = re.compile(r"^SDFHx\d_ASAP7_75t_(L|SL)$")
clock_gate = re.compile(r"^ICGx")


def find_master(name):
    master = design.getDb().findMaster(name)
    assert master is not None, f"master {name} not found"
    return master


def port_net(name):
    term = block.findBTerm(name)
    assert term is not None, f"port {name} not found"
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return net


def drop_if_tie(net):
    """Remove a tie cell and its net once nothing reads the net any more."""
    if net is None:
        return
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        return
    for iterm in net.getITerms():
        if iterm.getMTerm().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(iterm.getInst())
    odb.dbNet_destroy(net)


# =============================================================================
# Replacement
# =============================================================================

if step == "replace":
    scan_enable = port_net("scan_en")
    replaced = 0

    for inst in list(block.getInsts()):
        master_name = inst.getMaster().getName()
        match = flop_twin.match(master_name)
        if not match:
            assert not other_registers.match(master_name), f"{inst.getName()}: {master_name} has no scan twin"
            continue

        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst_destroy(inst)

        twin = odb.dbInst_create(block, find_master(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"), name)
        for pin, net in nets.items():
            if net is not None:
                twin.findITerm(pin).connect(net)
        twin.findITerm("SE").connect(scan_enable)
        replaced += 1

    # Clock gates pass every edge while the chains shift
    gates = 0
    for inst in block.getInsts():
        if clock_gate.match(inst.getMaster().getName()):
            enable = inst.findITerm("SE")
            tie_net = enable.getNet()
            enable.disconnect()
            drop_if_tie(tie_net)
            enable.connect(scan_enable)
            gates += 1

    design.writeDb(f"{build}/2_2_scan.odb")
    print(f"replaced {replaced} flops, {gates} clock gates on scan_en")

# =============================================================================
# Stitching
# =============================================================================

# Flops are cut into vertical strips of equal count, one chain each, and
# each strip is walked from the south edge to the north edge in a serpentine
# of bands a few rows high. scan_in enters at the south, scan_out leaves north.
if step == "stitch":
    flops = [inst for inst in block.getInsts() if scan_flop.match(inst.getMaster().getName())]
    assert flops, "no scan flops to stitch"

    inputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_in[")),
                    key=lambda term: term.getBBox().xMin())
    outputs = sorted((term for term in block.getBTerms() if term.getName().startswith("scan_out[")),
                     key=lambda term: term.getBBox().xMin())
    assert len(inputs) == len(outputs) and inputs, "scan_in and scan_out widths differ"
    chain_count = len(inputs)

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    band = 4 * block.getRows()[0].getSite().getHeight()
    flops.sort(key=lambda inst: centre(inst)[0])
    size = -(-len(flops) // chain_count)
    chains = []

    def walk(inst):
        x, y = centre(inst)
        row = y // band
        return (row, x if row % 2 == 0 else -x)

    for index in range(chain_count):
        strip = sorted(flops[index * size:(index + 1) * size], key=walk)

        previous = port_net(inputs[index].getName())
        for inst in strip:
            scan_input = inst.findITerm("SI")
            if scan_input.getNet() is not None:
                scan_input.disconnect()
            scan_input.connect(previous)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"{inst.getName()}_scan")
                output.connect(net)
            previous = output.getNet()

        term = outputs[index]
        old_net = term.getNet()
        if old_net is not None:
            term.disconnect()
            drop_if_tie(old_net)
        term.connect(previous)

        chains.append({
            "scan_in": inputs[index].getName(),
            "scan_out": term.getName(),
            "inverting_cells": True,
            "cells": [inst.getName() for inst in strip],
        })

    with open(f"{build}/scan_chains.json", "w") as handle:
        json.dump({"design": os.environ["DESIGN"], "scan_enable": "scan_en", "chains": chains}, handle, indent=1)

    design.writeDb(f"{build}/3_2_stitch.odb")
    for chain in chains:
        print(f"{chain['scan_in']:12s} -> {len(chain['cells']):5d} flops -> {chain['scan_out']}")
