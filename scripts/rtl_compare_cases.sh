#!/usr/bin/env bash
# ==============================================================================
# rtl_compare_cases.sh : the RTL comparison against patched partitions
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=${RTL_COMPARE_CASES_OUT:-build/rtl_compare_cases}
mkdir -p "$out"
out=$(cd "$out" && pwd)
status=0

declare -A partition_of=([reference]=reference_path [slice]=canceller_slice)

# Each patch changes one register of one partition, so that partition alone
# must fail, with a mismatch that repeats from zero and from one power-up.
for patch in tests/cases/rtl_compare/*.patch; do
    name=$(basename "$patch" .patch)
    folder=$(sed -n 's#^+++ rtl/\([a-z]*\)/.*#\1#p' "$patch" | sort -u)
    partition=${partition_of[$folder]:-}
    if [ -z "$partition" ] || [ "$(echo "$folder" | wc -l)" -ne 1 ]; then
        echo "rtl-compare-cases: $name: ERROR, the patch must change one partition"
        status=1
        continue
    fi

    rm -rf "$out/$name"
    mkdir -p "$out/$name"
    cp -r rtl "$out/$name/rtl"
    if ! (cd "$out/$name" && patch -p0 --quiet) < "$patch" > "$out/$name/patch.log" 2>&1; then
        echo "rtl-compare-cases: $name: ERROR, patch did not apply, see $out/$name/patch.log"
        status=1
        continue
    fi

    make --no-print-directory rtl-compare RTL_COMPARE_NEW_ROOT="$out/$name" RTL_COMPARE_PARTITIONS=$partition \
        RTL_COMPARE_OUT="$out/$name/compare" > "$out/$name/compare.log" 2>&1
    result=$?
    summary=$(grep -m 1 "^rtl-compare: $partition:" "$out/$name/compare.log")
    echo "rtl-compare-cases: $name: ${summary#rtl-compare: }"
    if [ $result -ne 0 ] && echo "$summary" | grep -q "FAIL, MISMATCH.*(function change"; then
        echo "rtl-compare-cases: $name: PASS, the comparison fails with a mismatch"
    else
        echo "rtl-compare-cases: $name: FAIL, expected a mismatch from a function change, see $out/$name/compare.log"
        status=1
    fi
done

exit $status
