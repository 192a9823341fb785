#!/usr/bin/env bash
# ==============================================================================
# four_state.sh : unknown-start reset check of the top in Icarus
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# SOURCE_ROOT points the check at a patched copy of the sources
root=${SOURCE_ROOT:-.}
out=${FOUR_STATE_OUT:-build/four_state}
rm -rf $out
mkdir -p $out

fail() {
    echo "four_state: $1, see $out/$2"
    echo "FAIL"
    exit 1
}

rtl=$(ls $root/rtl/common/*.sv $root/rtl/reference/*.sv $root/rtl/slice/*.sv $root/rtl/top/*.sv)
macros="$root/rtl/macro_models/fakeram7_256x32.sv $root/rtl/macro_models/fakeregfile_64x64.sv"
cell=$root/tests/cases/four_state/clock_gate_cell.v

# ------------------------------------------------------------------------------
# Elaborated RTL as plain Verilog
# ------------------------------------------------------------------------------

# Icarus reads neither the table parameters nor some constant selects of the
# RTL, so Yosys writes the elaborated design first. An unknown condition then
# merges both branches, which is stricter than an if in the RTL.
yosys -q -l $out/yosys.log -p "
    read_verilog -lib $cell
    read_verilog -sv -lib $macros
    read_slang -D SYNTHESIS --ignore-assertions --top duskwing $(echo $rtl)
    hierarchy -top duskwing
    proc
    bwmuxmap
    opt_clean
    write_verilog -noattr $out/duskwing.v
" > /dev/null 2>&1 || fail "Yosys could not elaborate the RTL" yosys.log

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

iverilog -g2012 -o $out/sim -s four_state_tb \
    $out/duskwing.v $macros $cell $root/tests/four_state_tb.sv > $out/iverilog.log 2>&1 \
    || fail "Icarus could not compile the bench" iverilog.log

vvp -n $out/sim "$@" > $out/sim.log 2>&1
grep -E "^(ERROR|checked)" $out/sim.log | head -n 12

if grep -q "^FOUR STATE PASS" $out/sim.log && ! grep -q "^FOUR STATE FAIL" $out/sim.log; then
    echo "PASS"
    exit 0
fi
echo "FAIL"
exit 1
