# ----------------------------------------------------------------------------
# grid_ir_summary.py : worst drop and via stack current per rail
# ----------------------------------------------------------------------------

import argparse
import collections
import csv

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--limit", type=float, help="largest drop allowed on any rail, in percent")
parser.add_argument("--partition-drop", type=float, default=0.0,
                    help="the worst partition's own drop, in percent, for the sum over the levels")
parser.add_argument("--sum-limit", type=float, help="largest sum of the two levels' drops, in percent")
args = parser.parse_args()
worst_drop = None

outlines = {}
with open(f"{args.reports}/partitions.txt") as handle:
    for line in handle:
        name, *box = line.split()
        outlines[name] = [float(value) for value in box]


def partition_at(x, y):
    for name, (x0, y0, x1, y1) in outlines.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


def owner(instance):
    for name in outlines:
        if instance == name or instance.startswith(f"{name}_load"):
            return name
    return None


for net in args.nets:
    print(f"== {net}")

    # ========================================================================
    # Drop
    # ========================================================================

    worst = {}
    with open(f"{args.reports}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = args.volts - volts if net == "VDD" else volts
            group = "partitions" if owner(row["Instance"]) else "top cells"
            if drop > worst.get(group, (-1.0,))[0]:
                worst[group] = (drop, row["Instance"], row["X location"], row["Y location"])
    if not worst:
        raise SystemExit(f"{net}: no node in {args.reports}/{net}.voltage.csv")
    rail_drop = max(drop for drop, *_ in worst.values())
    worst_drop = max(worst_drop or 0.0, rail_drop)
    for group, (drop, instance, x, y) in sorted(worst.items(), key=lambda item: -item[1][0]):
        print(f"  drop, {group:10s} {drop * 1e3:7.3f} mV {100 * drop / args.volts:6.3f} %  "
              f"{instance} ({x}, {y})")

    # ========================================================================
    # Stacks
    # ========================================================================

    # Every stack from M5 to M8 has one V6 array, so the current through the
    # M6 to M7 connections of one place is the stack's current. Connections
    # on one column closer than 0.6 um belong to one stack.
    columns = collections.defaultdict(list)
    with open(f"{args.reports}/{net}.current.csv") as handle:
        for row in csv.reader(handle):
            if {row[0], row[3]} != {"M6", "M7"}:
                continue
            columns[round(float(row[1]), 3)].append((float(row[2]), abs(float(row[6]))))
    groups = collections.defaultdict(list)
    for x, cuts in columns.items():
        cuts.sort()
        stack = [cuts[0]]
        for cut in cuts[1:] + [(float("inf"), 0.0)]:
            if cut[0] - stack[-1][0] > 0.6:
                y = stack[0][0]
                amperes = sum(current for _, current in stack)
                groups["partitions" if partition_at(x, y) else "top regions"].append((amperes, x, y))
                stack = []
            stack.append(cut)
    for group, currents in sorted(groups.items()):
        amperes, x, y = max(currents)
        total = sum(current for current, _, _ in currents)
        print(f"  stacks, {group:11s} {len(currents):5d}, mean {total / len(currents) * 1e3:6.3f} mA, "
              f"worst {amperes * 1e3:6.3f} mA at ({x}, {y})")

# ============================================================================
# Verdict
# ============================================================================

if args.limit is not None:
    top = 100 * worst_drop / args.volts
    total = top + args.partition_drop
    failed = top > args.limit or (args.sum_limit is not None and total > args.sum_limit)
    print(f"ir: top {top:.3f} % against {args.limit} %, with the worst partition's "
          f"{args.partition_drop:.3f} % {total:.3f} % against {args.sum_limit} %: {'FAIL' if failed else 'PASS'}")
    if failed:
        raise SystemExit(1)
