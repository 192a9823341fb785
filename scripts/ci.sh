#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh : checks run on every landing
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > $out/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($(( $(date +%s) - start )) s)"
        tail -n 30 $out/$name.log
    fi
}

# Keep signoff's verdict: PARTIAL or OPEN passes, FAIL or ERROR does not
signoff_step() {
    local name=$1
    shift
    step $name signoff run "$@" --out $out/signoff_$name
    grep -h "^SIGNOFF" $out/$name.log | tail -n 1 | sed "s/^/ci: $name: /"
}

# ==============================================================================
# Function
# ==============================================================================

signoff_step duskwing_function        signoff/duskwing.toml        --only lock,design,bench,coverage,mutants
signoff_step reference_path_function  signoff/reference_path.toml  --only lock,design,bench
signoff_step canceller_slice_function signoff/canceller_slice.toml --only lock,design,bench
step model_selftest python3 model/selftest.py

# The partitions' ports against release 1.2, and the cases that it must catch
step rtl_compare       make rtl-compare
step rtl_compare_cases make rtl-compare-cases

# The top after ECO 1, from its patches applied to a copy of the sources
step eco1_source make eco1-source
step eco1_model_selftest python3 build/duskwing_eco1/src/model/selftest.py
signoff_step duskwing_eco1_function   signoff/duskwing_eco1.toml   --only lock,design,bench,coverage,mutants

# ==============================================================================
# Flow through global placement of the slice
# ==============================================================================

step slice_global_place make THREADS=4 global-canceller_slice
step slice_floorplan_targets make check-floorplan-canceller_slice

# ==============================================================================
# Early sign-off of every level
# ==============================================================================

step reference_path_synth make THREADS=4 synth-reference_path
step duskwing_synth       make THREADS=4 TOP_VIEWS=placeholder synth-duskwing
signoff_step canceller_slice_early signoff/canceller_slice.toml --early build/canceller_slice/3_2_stitch.odb
signoff_step reference_path_early  signoff/reference_path.toml  --early build/reference_path/1_synth.v
signoff_step duskwing_early        signoff/duskwing.toml        --early build/duskwing/1_synth.v

# ==============================================================================
# Summary
# ==============================================================================

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
