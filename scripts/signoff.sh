#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh : every level to GDS, sign-off runs, project checks
# ------------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_summary
mkdir -p $out
summary=$out/summary.txt
: > $summary

# Run one step, keep its log and its verdict. Steps may run side by side,
# so the failures are counted from the summary at the end.
step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > $out/$name.log 2>&1; then
        echo "signoff: $name passed ($(( $(date +%s) - start )) s)" | tee -a $summary
    else
        echo "signoff: $name FAILED ($(( $(date +%s) - start )) s)" | tee -a $summary
        tail -n 20 $out/$name.log
        return 1
    fi
}

verdict() {
    grep -h "^SIGNOFF" $out/$1.log | tail -n 1 | sed "s/^/signoff: $1: /" | tee -a $summary
}

# ==============================================================================
# Partitions side by side, then the top on their views
# ==============================================================================

# The partitions route with 4 and 8 threads, and are signed off while the
# top is built.
step reference_path_build make final-reference_path views-reference_path &
step canceller_slice_build make final-canceller_slice views-canceller_slice &
wait

partition_signoff() {
    for level in reference_path canceller_slice; do
        step ${level}_signoff signoff run signoff/$level.toml
        verdict ${level}_signoff
    done
}
partition_signoff &
step duskwing_build make final-duskwing views-duskwing
wait

# ==============================================================================
# ECO 1 on the base's routed top, while the top is signed off
# ==============================================================================

top_signoff() {
    step duskwing_signoff signoff run signoff/duskwing.toml
    verdict duskwing_signoff
}
top_signoff &
step duskwing_eco1_build make eco1

eco1_signoff() {
    step duskwing_eco1_signoff signoff run signoff/duskwing_eco1.toml
    verdict duskwing_eco1_signoff
}
eco1_signoff &

# ==============================================================================
# Project checks, on the ECO's top with the partitions
# ==============================================================================

step four_state   make eco1-four-state
step scan_shift   make eco1-scan-shift
step latency      make eco1-latency
step flat_timing  make eco1-flat-timing
step measurements make eco1-measure

# ==============================================================================
# Hand-off views and the bus plan's table
# ==============================================================================

step handoff      make handoff
step handoff_cases make handoff-cases
step bus_report   openroad -python -no_splash -exit scripts/bus_report.py \
                  build/duskwing_eco1/6_final.odb $out/bus_report.txt

# The top's drop reads the power that sign-off writes
wait
step ir_top       make eco1-ir-top
step power        make power-analysis

failed=$(grep -c "FAILED" $summary)
echo "signoff: $failed steps failed" | tee -a $summary
[ $failed -eq 0 ]
