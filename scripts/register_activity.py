#!/usr/bin/env python3
# ==============================================================================
# register_activity.py : load rate of each register in a bench run
# ==============================================================================
"""Counts, for every register of a netlist, the clock cycles of one bench run
in which it takes a new value.

The registers are the flops of a synthesized netlist, whose names carry the
RTL signal they hold. A probe module bound into the testbench compares every
such signal with its value one edge earlier, and the counts go to a table:

    register_activity.py --out DIR --source-root ROOT --test workload \
        --level canceller_slice=NETLIST=dut.u_slice0 [--level ...]
"""

import argparse
import collections
import os
import re
import subprocess
import sys

FLOP = re.compile(r"^\s*(S?DFF\w+|SDFH\w+)\s+\\?(\S+)\s*\(")
SUFFIX = re.compile(r"\$_\w+_$")
INDEX = re.compile(r"(\[\d+\])+$")


def registers(netlist):
    """RTL signal -> list of bit references, from the netlist's flop names."""
    groups = collections.OrderedDict()
    unnamed = 0
    with open(netlist) as handle:
        for line in handle:
            match = FLOP.match(line)
            if not match:
                continue
            name = SUFFIX.sub("", match.group(2))
            if name.startswith("$") or "$" in name:
                unnamed += 1
                continue
            signal = INDEX.sub("", name)
            groups.setdefault(signal, []).append(name)
    return groups, unnamed


def escape(path):
    """A flat netlist name as a hierarchical reference in SystemVerilog."""
    parts = path.split(".")
    return ".".join(parts)


def probe_source(levels):
    lines = ["module register_probe;", "", "    int unsigned cycles;", ""]
    table = []
    for level, scope, groups in levels:
        for signal, bits in groups.items():
            index = len(table)
            table.append((level, signal, len(bits)))
            refs = ", ".join(f"{scope}.{escape(bit)}" for bit in bits)
            lines.append(f"    logic [{len(bits) - 1}:0] value_{index};")
            lines.append(f"    logic [{len(bits) - 1}:0] last_{index};")
            lines.append(f"    int unsigned changes_{index};")
            lines.append(f"    assign value_{index} = {{{refs}}};")
    lines += ["", "    always @(posedge duskwing_tb.dut.clk) begin", "        cycles <= cycles + 1;"]
    for index in range(len(table)):
        lines.append(f"        if (cycles != 0 && value_{index} !== last_{index}) changes_{index} <= changes_{index} + 1;")
        lines.append(f"        last_{index} <= value_{index};")
    lines += ["    end", "", "    final begin", "        int out;",
              '        out = $fopen("register_activity.raw", "w");',
              '        $fwrite(out, "cycles %0d\\n", cycles);']
    for index in range(len(table)):
        lines.append(f'        $fwrite(out, "{index} %0d\\n", changes_{index});')
    lines += ["        $fclose(out);", "    end", "", "endmodule", "",
              "bind duskwing_tb register_probe u_register_probe ();", ""]
    return "\n".join(lines), table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--source-root", default=".")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="0.90422")
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=NETLIST=SCOPE, the scope below duskwing_tb")
    args = parser.parse_args()

    root = os.path.abspath(args.source_root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    levels = []
    for entry in args.level:
        name, netlist, scope = entry.split("=")
        groups, unnamed = registers(netlist)
        if unnamed:
            sys.exit(f"register_activity: {unnamed} flops of {netlist} carry no RTL name")
        if not groups:
            sys.exit(f"register_activity: no flops found in {netlist}")
        levels.append((name, f"duskwing_tb.{scope}", groups))

    source, table = probe_source(levels)
    probe = os.path.join(out, "register_probe.sv")
    with open(probe, "w") as handle:
        handle.write(source)

    # Sources as the bench reads them
    rtl = []
    for folder in ("common", "reference", "slice", "top"):
        path = os.path.join(root, "rtl", folder)
        rtl += sorted(os.path.join(path, f) for f in os.listdir(path) if f.endswith(".sv"))
    rtl += [os.path.join(root, "rtl/macro_models", f) for f in ("fakeram7_256x32.sv", "fakeregfile_64x64.sv")]
    cell = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests/cases/four_state/clock_gate_cell.v")
    bench = os.path.join(root, "tb/duskwing_tb.sv")

    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "--top-module", "duskwing_tb",
             "--Mdir", os.path.join(out, "obj"), "-o", "bench", "-j", "4", "-CFLAGS", "-O1",
             cell, *rtl, bench, probe]
    log = open(os.path.join(out, "build.log"), "w")
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode:
        sys.exit(f"register_activity: build failed, see {out}/build.log")

    run = [os.path.join(out, "obj", "bench"), f"+test={args.test}", f"+period_ns={args.period_ns}"]
    log = open(os.path.join(out, "run.log"), "w")
    if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode:
        sys.exit(f"register_activity: bench run failed, see {out}/run.log")
    raw = os.path.join(root, "register_activity.raw")
    if not os.path.exists(raw):
        sys.exit("register_activity: the run wrote no counts")
    counts = {}
    with open(raw) as handle:
        cycles = int(handle.readline().split()[1])
        for line in handle:
            index, value = line.split()
            counts[int(index)] = int(value)
    os.replace(raw, os.path.join(out, "register_activity.raw"))
    if len(counts) != len(table) or cycles == 0:
        sys.exit("register_activity: counts missing from the run")

    with open(os.path.join(out, "register_activity.tsv"), "w") as handle:
        handle.write(f"# {args.test}: {cycles} cycles\n")
        handle.write("level\tregister\tflops\tchanges\tfraction\n")
        for index, (level, signal, bits) in enumerate(table):
            handle.write(f"{level}\t{signal}\t{bits}\t{counts[index]}\t{counts[index] / cycles:.5f}\n")
    print(f"register_activity: {len(table)} registers over {cycles} cycles")


if __name__ == "__main__":
    main()
