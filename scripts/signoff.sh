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
failed=0

# Run one step, keep its log and its verdict
step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > $out/$name.log 2>&1; then
        echo "signoff: $name passed ($(( $(date +%s) - start )) s)" | tee -a $summary
    else
        failed=$((failed + 1))
        echo "signoff: $name FAILED ($(( $(date +%s) - start )) s)" | tee -a $summary
        tail -n 20 $out/$name.log
    fi
}

verdict() {
    grep -h "^SIGNOFF" $out/$1.log | tail -n 1 | sed "s/^/signoff: $1: /" | tee -a $summary
}

# ==============================================================================
# Partitions, then the top on their views
# ==============================================================================

for level in reference_path canceller_slice; do
    step ${level}_build make final-$level views-$level
    step ${level}_signoff signoff run signoff/$level.toml
    verdict ${level}_signoff
done

step duskwing_build make final-duskwing views-duskwing
step duskwing_signoff signoff run signoff/duskwing.toml
verdict duskwing_signoff

# ==============================================================================
# Project checks
# ==============================================================================

step four_state   scripts/four_state.sh
step scan_shift   make scan-shift
step latency      make latency
step flat_timing  make flat-timing
step ir_top       make ir-top
step measurements make measure

echo "signoff: $failed steps failed" | tee -a $summary
[ $failed -eq 0 ]
