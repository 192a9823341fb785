#!/usr/bin/env bash
# ==============================================================================
# rtl_compare.sh : partition RTL against a release, port by port
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

base=${RTL_COMPARE_BASE:-b96aee5}
new_root=${RTL_COMPARE_NEW_ROOT:-.}
partitions=${RTL_COMPARE_PARTITIONS:-reference_path canceller_slice}
seeds=${RTL_COMPARE_SEEDS:-1 2 3 4 5 6 7 8}
profiles=${RTL_COMPARE_PROFILES:-protected}
cycles=${RTL_COMPARE_CYCLES:-2000000}
jobs=${RTL_COMPARE_JOBS:-4}
out=${RTL_COMPARE_OUT:-build/rtl_compare}
prefix=release12_

for number in $seeds $cycles $jobs; do
    case $number in
        ''|*[!0-9]*|0) echo "rtl-compare: ERROR, seeds, cycles and jobs must be positive integers"; exit 1 ;;
    esac
done
[ "$jobs" -le 4 ] || jobs=4

# A run that takes a hundred times its usual pace has hung
limit=$((60 + cycles / 10000))
mkdir -p "$out"
out=$(cd "$out" && pwd)
case_dir=$(pwd)/tests/cases/rtl_compare
cell=$(pwd)/tests/cases/four_state/clock_gate_cell.v
macros=$(ls $(pwd)/rtl/macro_models/*.sv)
status=0

declare -A folder=([reference_path]=reference [canceller_slice]=slice)
declare -A valid_port=([reference_path]=ref_valid [canceller_slice]=cancel_valid)

error() {
    echo "rtl-compare: $1: ERROR, $2"
    status=1
}

git rev-parse --verify --quiet "$base^{commit}" > /dev/null || {
    echo "rtl-compare: ERROR, base $base is not a commit"
    exit 1
}
command -v verilator > /dev/null || { echo "rtl-compare: ERROR, verilator not found"; exit 1; }

for partition in $partitions; do
    dir=${folder[$partition]:-}
    if [ -z "$dir" ]; then
        error "$partition" "not a partition"
        continue
    fi
    build=$out/$partition
    rm -rf "$build"
    mkdir -p "$build/release" "$build/runs"

    # --------------------------------------------------------------------------
    # Release copy with every module renamed
    # --------------------------------------------------------------------------

    # The partition's own folder and rtl/common, as in flow/$partition.mk. The
    # macro models and the clock gate cell stay shared by both copies.
    release_files=$(git ls-tree --name-only "$base" rtl/common/ "rtl/$dir/" | grep '\.sv$')
    for file in $release_files; do
        git show "$base:$file" > "$build/release/$(basename "$file")"
    done
    modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$build"/release/*.sv | sort -u)
    if ! echo "$modules" | grep -qx "$partition"; then
        error "$partition" "no module $partition in $base's rtl/$dir"
        continue
    fi
    pattern=$(echo $modules | tr ' ' '|')
    sed -i -E "s/\b($pattern)\b/$prefix\1/g" "$build"/release/*.sv
    echo "$modules" > "$build/release/renamed.txt"

    # --------------------------------------------------------------------------
    # Current copy
    # --------------------------------------------------------------------------

    # A root that holds only the partition's folder takes rtl/common from here
    current_files=$(ls "$new_root/rtl/$dir"/*.sv 2> /dev/null)
    if [ -z "$current_files" ]; then
        error "$partition" "no RTL in $new_root/rtl/$dir"
        continue
    fi
    common_root=$new_root
    [ -d "$new_root/rtl/common" ] || common_root=.
    current_files="$current_files $(ls "$common_root"/rtl/common/*.sv)"
    printf '%s\n' $current_files > "$build/current_files.txt"

    # --------------------------------------------------------------------------
    # Bench
    # --------------------------------------------------------------------------

    start=$(date +%s)
    verilator --binary --timing -j "$jobs" --top-module "${partition}_compare_tb" \
        --Mdir "$build/obj" -o compare --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Wwarn-WIDTH \
        -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
        +incdir+"$case_dir" "$case_dir/${partition}_compare_tb.sv" \
        "$build"/release/*.sv $current_files $macros "$cell" \
        > "$build/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$build/obj/compare" ]; then
        grep -m 5 "%Error" "$build/build.log" | sed "s/^/    /"
        error "$partition" "bench did not build, see $build/build.log"
        continue
    fi
    build_seconds=$(( $(date +%s) - start ))

    # Both copies must fit the bench's ports exactly, so that a pin added or
    # resized in either one fails here instead of being tied off or cut
    port_warnings=$(grep "^%Warning-[A-Z]*: $case_dir/${partition}_compare_tb.sv" "$build/build.log")
    if [ -n "$port_warnings" ]; then
        echo "$port_warnings" | head -n 5 | sed "s/^/    /"
        error "$partition" "the ports differ from the bench's, see $build/build.log"
        continue
    fi

    # --------------------------------------------------------------------------
    # Runs
    # --------------------------------------------------------------------------

    # Every register starts from its own random value in each copy
    run_one() {
        local run=$1 seed=$2 profile=$3 reset=$4
        local begin=$(date +%s%N)
        timeout "$limit" "$build/obj/compare" +seed=$seed +profile=$profile +cycles=$cycles \
            +verilator+seed+$seed +verilator+rand+reset+$reset > "$build/runs/$run.log" 2>&1
        echo $? > "$build/runs/$run.status"
        echo $(( ($(date +%s%N) - begin) / 1000000 )) > "$build/runs/$run.ms"
    }
    export -f run_one
    export build cycles limit

    start=$(date +%s)
    for seed in $seeds; do
        for profile in $profiles; do
            echo "${seed}_$profile $seed $profile 2"
        done
    done | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' run_one
    run_seconds=$(( $(date +%s) - start ))

    runs=0
    compared=0
    valids=0
    cpu_ms=0
    failed_runs=()
    broken_runs=()
    for seed in $seeds; do
        for profile in $profiles; do
            run=${seed}_$profile
            runs=$((runs + 1))
            cpu_ms=$((cpu_ms + $(cat "$build/runs/$run.ms" 2> /dev/null || echo 0)))
            result=$(grep "^RESULT" "$build/runs/$run.log" 2> /dev/null)
            if [ "$(cat "$build/runs/$run.status" 2> /dev/null)" != 0 ] || [ -z "$result" ]; then
                broken_runs+=("$run")
                continue
            fi
            compared=$((compared + $(echo "$result" | awk '{print $4}')))
            valids=$((valids + $(sed -n "s/.*${valid_port[$partition]} in \([0-9]*\) cycles.*/\1/p" "$build/runs/$run.log")))
            case $result in
                "RESULT MISMATCH"*) failed_runs+=("$run") ;;
            esac
        done
    done

    # --------------------------------------------------------------------------
    # Power-up check of each mismatch
    # --------------------------------------------------------------------------

    # The same stimulus again with every register of both copies at 0, then
    # at 1. A first mismatch that is not repeated in the same cycle and port
    # by either depends on power-up values.
    for run in "${failed_runs[@]}"; do
        seed=${run%%_*}
        profile=${run#*_}
        first=$(grep -m 1 "^MISMATCH" "$build/runs/$run.log" | awk '{print $3, $5}')
        repeats=""
        others=""
        for reset in 0 1; do
            run_one "${run}_start$reset" "$seed" "$profile" "$reset"
            again=$(grep -m 1 "^MISMATCH" "$build/runs/${run}_start$reset.log" | awk '{print $3, $5}')
            if [ "$again" = "$first" ]; then
                repeats="$repeats $reset"
            elif [ -n "$again" ]; then
                others="$others, at $reset first at cycle ${again% *}"
            fi
        done
        case $repeats in
            " 0 1") verdict="function change, repeats with every register at 0 and at 1" ;;
            "")     verdict="power-up values, not repeated with every register at 0 or at 1$others" ;;
            *)      verdict="power-up values, repeated only with every register at${repeats}$others" ;;
        esac
        echo "$verdict" > "$build/runs/$run.verdict"
    done

    # --------------------------------------------------------------------------
    # Summary
    # --------------------------------------------------------------------------

    timing="built in ${build_seconds} s, ran in ${run_seconds} s on $jobs jobs ($((cpu_ms / 1000)) s on one core)"
    if [ ${#broken_runs[@]} -gt 0 ]; then
        for run in "${broken_runs[@]}"; do
            tail -n 3 "$build/runs/$run.log" 2> /dev/null | sed "s/^/    $run: /"
        done
        error "$partition" "${#broken_runs[@]} of $runs runs did not finish, see $build/runs"
    elif [ ${#failed_runs[@]} -gt 0 ]; then
        first=${failed_runs[0]}
        line=$(grep -m 1 "^MISMATCH" "$build/runs/$first.log" | sed 's/^MISMATCH //')
        echo "rtl-compare: $partition: FAIL, MISMATCH in ${#failed_runs[@]} of $runs runs ($compared cycles compared), first in seed ${first%%_*} ${first#*_}: $line ($(cat "$build/runs/$first.verdict"))"
        for run in "${failed_runs[@]}"; do
            echo "    $run: $(grep -m 1 "^MISMATCH" "$build/runs/$run.log" | sed 's/^MISMATCH //'), $(cat "$build/runs/$run.verdict")"
            grep -m 1 "^CONTEXT" "$build/runs/$run.log" | sed "s/^CONTEXT /      /"
        done
        echo "    $timing"
        status=1
    else
        echo "rtl-compare: $partition: PASS, $compared cycles compared in $runs runs (seeds $seeds; $(echo $profiles | sed 's/ / and /g') configuration), ${valid_port[$partition]} high in $valids, $timing"
    fi
done

exit $status
