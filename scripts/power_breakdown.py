#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : power of one level by cell class and unit
# ==============================================================================
"""Groups the sign-off power check's per-instance table by cell class and by
register, and adds each register's load rate from register_activity.py.

    power_breakdown.py --signoff build/signoff/canceller_slice \
        --netlist build/canceller_slice/6_final.v \
        --activity build/power/register_activity.tsv --level canceller_slice \
        --out build/power/canceller_slice
"""

import argparse
import collections
import json
import os
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)\w*")
ARITHMETIC = re.compile(r"^(XOR|XNOR|MAJ|FA|HA)\w*")
FLOPS = re.compile(r"^(SDFH|DFF|SDFL|DHL|DLL|ASYNC)\w*")
MACROS = re.compile(r"^(fakeram|fakeregfile|reference_path|canceller_slice)\w*")
NO_POWER = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*")
HOLD = re.compile(r"^(hold|eco_hold|eco1_repair_hold)")
SUFFIX = re.compile(r"\$_\w+_$")
INDEX = re.compile(r"(\[\d+\])+$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Instances as (cell, {pin: net}), and the driver of each net."""
    instances = {}
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "inout")):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        instances[name] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins) if net})
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (MACROS.match(cell) and pin.startswith(("rd_out", "dout", "Q"))):
                drivers[net] = (name, pin)
    return instances, drivers


def clock_pin(cell, pins):
    for pin in ("CLK", "clk", "rclk", "wclk"):
        if pin in pins:
            return pin
    return None


def trace(instances, drivers, net, tree, gates):
    """Walks a clock net back to its root, collecting buffers and gates."""
    seen = 0
    while net in drivers and seen < 200:
        seen += 1
        name, _ = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("ICG"):
            gates.append(name)
            tree.add(name)
            net = pins.get("CLK")
        elif BUFFERS.match(cell):
            tree.add(name)
            net = pins.get("A")
        else:
            return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder of this level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.signoff, "report.json")))
    figures = report["checks"]["power"]["figures"]
    table = os.path.join(args.signoff, "power", "instances.tsv")
    if not os.path.exists(table):
        sys.exit(f"power_breakdown: no {table}")

    instances, drivers = parse_netlist(args.netlist)
    cycles = None
    fraction = {}
    with open(args.activity) as handle:
        for line in handle:
            if line.startswith("#"):
                cycles = int(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == args.level:
                fraction[fields[1]] = float(fields[4])
    if not fraction:
        sys.exit(f"power_breakdown: no registers of {args.level} in {args.activity}")

    # Clock tree and the gate above each sequential cell
    tree = set()
    gate_of = {}
    for name, (cell, pins) in instances.items():
        if FLOPS.match(cell) or MACROS.match(cell) or cell.startswith("ICG"):
            pin = clock_pin(cell, pins)
            if pin is None:
                continue
            gates = []
            trace(instances, drivers, pins[pin], tree, gates)
            gate_of[name] = gates

    classes = collections.OrderedDict((key, [0, 0.0, 0.0, 0.0, 0.0]) for key in (
        "macros", "flops behind a clock gate", "flops on the free clock", "clock gates",
        "clock buffers", "hold buffers", "repair and port buffers", "arithmetic (XOR, XNOR, MAJ)",
        "other logic"))
    registers = collections.OrderedDict()
    missing = 0
    with open(table) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            values = [float(internal), float(switching), float(leakage), float(total)]
            if NO_POWER.match(cell) or name.startswith(("FILLER", "TAP", "ECO1_FILLER")):
                continue
            if name not in instances:
                missing += 1
            if MACROS.match(cell):
                key = "macros"
            elif FLOPS.match(cell):
                gated = bool(gate_of.get(name))
                key = "flops behind a clock gate" if gated else "flops on the free clock"
                signal = INDEX.sub("", SUFFIX.sub("", name))
                entry = registers.setdefault(signal, [0, 0.0, set()])
                entry[0] += 1
                entry[1] += values[3]
                entry[2].update(gate_of.get(name, []))
            elif cell.startswith("ICG"):
                key = "clock gates"
            elif name in tree:
                key = "clock buffers"
            elif HOLD.match(name):
                key = "hold buffers"
            elif BUFFERS.match(cell) and not name.startswith("_"):
                key = "repair and port buffers"
            elif ARITHMETIC.match(cell):
                key = "arithmetic (XOR, XNOR, MAJ)"
            else:
                key = "other logic"
            row = classes[key]
            row[0] += 1
            for index in range(4):
                row[index + 1] += values[index]
    if missing:
        sys.exit(f"power_breakdown: {missing} instances of the power table are not in {args.netlist}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "classes.tsv"), "w") as handle:
        handle.write("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for key, row in classes.items():
            handle.write(f"{key}\t{row[0]}\t" + "\t".join(f"{value * 1e3:.3f}" for value in row[1:]) + "\n")

    units = collections.OrderedDict()
    unmatched = []
    with open(os.path.join(args.out, "registers.tsv"), "w") as handle:
        handle.write("register\tflops\tpower_mw\tgates\tload_fraction\n")
        for signal, (flops, power, gates) in sorted(registers.items(), key=lambda item: -item[1][1]):
            if signal not in fraction:
                unmatched.append(signal)
                share = ""
            else:
                share = f"{fraction[signal]:.4f}"
            handle.write(f"{signal}\t{flops}\t{power * 1e3:.4f}\t{len(gates)}\t{share}\n")
            unit = signal.split(".")[0] if "." in signal else "boundary"
            row = units.setdefault(unit, [0, 0, 0.0, 0.0, 0.0])
            row[0] += flops
            row[1] += flops if gates else 0
            row[2] += power
            if share:
                row[3] += flops * fraction[signal]
                row[4] += flops
    if unmatched:
        sys.exit(f"power_breakdown: no load rate for {len(unmatched)} registers, first {unmatched[0]}")

    with open(os.path.join(args.out, "units.tsv"), "w") as handle:
        handle.write("unit\tflops\tgated_flops\tflop_power_mw\tmean_load_fraction\n")
        for unit, row in sorted(units.items(), key=lambda item: -item[1][2]):
            handle.write(f"{unit}\t{row[0]}\t{row[1]}\t{row[2] * 1e3:.3f}\t{row[3] / row[4]:.4f}\n")

    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    with open(os.path.join(args.out, "figures.tsv"), "w") as handle:
        for key in keys:
            handle.write(f"{key}\t{figures[key]['value']:.3f}\n")
        handle.write(f"workload_cycles\t{cycles}\n")
    print(f"power_breakdown: {args.level}, {len(registers)} registers, {sum(r[0] for r in classes.values())} cells")


if __name__ == "__main__":
    main()
