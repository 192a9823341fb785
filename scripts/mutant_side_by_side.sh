#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutant_side_by_side.sh : top mutant 109 against the original RTL
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--build DIR] [--cycles N] [--seeds 'N N ...'] [--jobs N] [--probe]"
    exit 2
}

build=build/mutant_109
cycles=1000000
seeds="1 2 3 4 5"
jobs=2
probe=0
while [ $# -gt 0 ]; do
    case $1 in
        --build)  build=$2; shift 2 ;;
        --cycles) cycles=$2; shift 2 ;;
        --seeds)  seeds=$2; shift 2 ;;
        --jobs)   jobs=$2; shift 2 ;;
        --probe)  probe=1; shift ;;
        *)        usage ;;
    esac
done

root=$(pwd)
case_dir=tests/cases/mutant_109
mkdir -p "$build"
build=$(cd "$build" && pwd)

fail() {
    echo "mutant 109: FAIL: $1"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

sources() {
    local folders=$1
    echo tests/cases/four_state/clock_gate_cell.v
    for folder in macro_models common reference slice top; do
        ls "$folders"/$folder/*.sv
    done
}

verilator_options=(--cc --top-module duskwing -Wno-fatal -Wno-lint -Wno-style
                   -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
                   "$case_dir/observe.vlt")

# ==============================================================================
# Original model
# ==============================================================================

start=$(date +%s)
rm -rf "$build/orig"
verilator "${verilator_options[@]}" --prefix Vorig --Mdir "$build/orig" $(sources rtl) \
    > "$build/orig.log" 2>&1 || fail "original did not verilate, see $build/orig.log"
make -C "$build/orig" -f Vorig.mk -j "$jobs" Vorig__ALL.a >> "$build/orig.log" 2>&1 \
    || fail "original did not compile, see $build/orig.log"

# ==============================================================================
# Variants, each linked with the original into one harness
# ==============================================================================

# wrong_denominator loads twice the sum in slice 1, so it must differ at a port
for variant in mutant_109 wrong_denominator; do
    rm -rf "$build/$variant"
    mkdir -p "$build/$variant"
    cp -r rtl "$build/$variant/rtl"
    (cd "$build/$variant" && patch -p0 --quiet < "$root/$case_dir/$variant.patch") \
        > "$build/$variant.log" 2>&1 || fail "$variant.patch did not apply, see $build/$variant.log"
    verilator "${verilator_options[@]}" --prefix Vmut --Mdir "$build/$variant/obj" --exe --build -j "$jobs" \
        -CFLAGS "-I$build/orig" -o side_by_side \
        "$case_dir/side_by_side.cpp" "$build/orig/Vorig__ALL.a" $(sources "$build/$variant/rtl") \
        >> "$build/$variant.log" 2>&1 || fail "$variant harness did not build, see $build/$variant.log"
done
echo "mutant 109: built in $(( $(date +%s) - start )) s"

# ==============================================================================
# Comparison must fail on the wrong denominator
# ==============================================================================

"$build/wrong_denominator/obj/side_by_side" --seed=1 --cycles=200000 > "$build/wrong_denominator.run" 2>&1
status=$?
grep "OUTPUT DIFFERENCE" "$build/wrong_denominator.run" | sed "s/^/mutant 109: wrong denominator: /"
[ $status -eq 1 ] || fail "the wrong denominator was not seen at a port (exit $status), see $build/wrong_denominator.run"

# ==============================================================================
# Mutant 109 at every seed
# ==============================================================================

flags=()
[ $probe -eq 1 ] && flags=(--probe)
start=$(date +%s)
for seed in $seeds; do
    echo "$seed"
done | xargs -P "$jobs" -I{} sh -c \
    "'$build/mutant_109/obj/side_by_side' --seed={} --cycles=$cycles ${flags[*]:-} > '$build/seed_{}.run' 2>&1; echo \$? > '$build/seed_{}.status'"

failed=0
for seed in $seeds; do
    status=$(cat "$build/seed_$seed.status" 2>/dev/null || echo missing)
    result=$(grep "^RESULT" "$build/seed_$seed.run" 2>/dev/null)
    echo "mutant 109: seed $seed: ${result:-no result} (exit $status)"
    grep -h "^OUTPUT DIFFERENCE\|^INTERNAL DIFFERENCE\|^internal\|^slice1" "$build/seed_$seed.run" | sed "s/^/    /"
    if [ "$status" != 0 ] || [ "$result" != "RESULT OUTPUTS EQUAL after $cycles cycles" ]; then
        failed=$((failed + 1))
    fi
done
echo "mutant 109: $(echo $seeds | wc -w) seeds of $cycles cycles in $(( $(date +%s) - start )) s"

if [ $probe -eq 1 ]; then
    echo "mutant 109: probe run, EPSILON 1 changed under a running slice"
    exit 0
fi
[ $failed -eq 0 ] || fail "$failed seeds differ or did not finish"
echo "mutant 109: PASS, no output differs"
