#!/usr/bin/env python3
# ==============================================================================
# clock_gate_table.py : clock gates and gated flops per unit
# ==============================================================================
"""Counts, in a synthesized or routed netlist, the flops of each unit and
those behind a clock gate, and the gates themselves:

    clock_gate_table.py NETLIST [NETLIST ...]

Each netlist gets one table on standard output. A unit is the first part of
a flop's name, or 'boundary' for registers of the level's own module.
"""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import FLOPS, INDEX, SUFFIX, clock_pin, parse_netlist, trace  # noqa: E402


def table(path):
    instances, drivers = parse_netlist(path)
    units = collections.OrderedDict()
    gates_of_unit = collections.defaultdict(set)
    for name, (cell, pins) in sorted(instances.items()):
        if not FLOPS.match(cell):
            continue
        pin = clock_pin(cell, pins)
        if pin is None:
            sys.exit(f"clock_gate_table: flop {name} has no clock pin in {path}")
        gates = []
        trace(instances, drivers, pins[pin], set(), gates)
        signal = INDEX.sub("", SUFFIX.sub("", name))
        unit = signal.split(".")[0] if "." in signal else "boundary"
        row = units.setdefault(unit, [0, 0])
        row[0] += 1
        if gates:
            row[1] += 1
            gates_of_unit[unit].update(gates)
    if not units:
        sys.exit(f"clock_gate_table: no flops in {path}")
    gate_total = sum(1 for cell, _ in instances.values() if cell.startswith("ICG"))
    lines = [f"{path}", f"{'unit':<24} {'flops':>7} {'gated':>7} {'gates':>6}"]
    for unit, (flops, gated) in units.items():
        lines.append(f"{unit:<24} {flops:>7} {gated:>7} {len(gates_of_unit[unit]):>6}")
    flops = sum(row[0] for row in units.values())
    gated = sum(row[1] for row in units.values())
    lines.append(f"{'total':<24} {flops:>7} {gated:>7} {gate_total:>6}")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: clock_gate_table.py NETLIST [NETLIST ...]")
    print("\n\n".join(table(path) for path in sys.argv[1:]))


if __name__ == "__main__":
    main()
