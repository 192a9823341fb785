#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_top.py : top IR drop with partition loads along their straps
# ------------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one per level")
parser.add_argument("--view-libs", required=True, nargs="+")
parser.add_argument("--reports", required=True)
parser.add_argument("--limit", type=float, default=2.0)
parser.add_argument("--sum-limit", type=float, default=3.0)
args = parser.parse_args()

os.makedirs(args.reports, exist_ok=True)
partitions = {"reference_path", "canceller_slice"}

# ==============================================================================
# Loads from the sign-off runs
# ==============================================================================

# Each of the top's cells draws its power from the top's sign-off run, and
# each partition the power of its own run, as sign-off loads it.
instances = f"{args.signoff}/duskwing/power/instances.tsv"
top_watts = 0.0
partition_mw = {}
partition_drop = 0.0
for level in sorted(partitions):
    with open(f"{args.signoff}/{level}/report.json") as handle:
        figures = json.load(handle)["figures"]
    if not figures.get("power_mw") or "ir_drop_pct" not in figures:
        sys.exit(f"{level}: its sign-off run has no power or no IR drop")
    partition_mw[level] = figures["power_mw"]
    partition_drop = max(partition_drop, figures["ir_drop_pct"])

with open(instances) as source, open(f"{args.reports}/power.tsv", "w") as table:
    header = source.readline().rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit(f"{instances}: unexpected columns {header}")
    for line in source:
        instance, cell, *_, total = line.rstrip("\n").split("\t")
        if cell not in partitions:
            # The database keeps the netlist's escaped brackets
            name = instance.replace("[", "\\[").replace("]", "\\]")
            table.write(f"{name}\t{total}\n")
            top_watts += float(total)
if top_watts <= 0.0:
    sys.exit(f"{instances}: no power in the top's cells")

# ==============================================================================
# Solve and judge
# ==============================================================================

environment = dict(os.environ,
                   ODB=args.odb,
                   VIEW_LIBS_TT=" ".join(args.view_libs),
                   POWER_FILE=f"{args.reports}/power.tsv",
                   TOP_MW=f"{top_watts * 1e3:.6f}",
                   PARTITION_MW=" ".join(f"{name} {mw:.6f}" for name, mw in sorted(partition_mw.items())),
                   LOAD="straps",
                   NETS="VDD VSS",
                   REPORTS=args.reports)
with open(f"{args.reports}/solve.log", "w") as log:
    solved = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "flow/top/grid_ir.tcl"],
                            env=environment, stdout=log, stderr=subprocess.STDOUT)
if solved.returncode:
    sys.exit(f"ir: the solver failed, see {args.reports}/solve.log")

summary = subprocess.run([sys.executable, "flow/top/grid_ir_summary.py", "--reports", args.reports,
                          "--limit", str(args.limit), "--partition-drop", str(partition_drop),
                          "--sum-limit", str(args.sum_limit)])
sys.exit(summary.returncode)
