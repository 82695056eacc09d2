#!/usr/bin/env bash
# Partition unit test runner

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
cases=${UNIT_CASES:-$root/tests/cases/corr}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v"

mkdir -p "$build"

# Fail when there is nothing to run
folders=$(find -L "$cases" -mindepth 1 -maxdepth 1 -type d -name '*_L*' 2>/dev/null | sort)
if [ -z "$folders" ]; then
    echo "no case folders in $cases"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
total_start=$(date +%s%N)

for folder in $folders; do
    name=$(basename "$folder")
    lanes=${name##*_L}
    log=$build/$name.log
    echo "running $name (LANES=$lanes)"

    # Run the case and read its summary line
    start=$(date +%s%N)
    $simulate -GLANES="$lanes" -F "$root/tests/unit/unit.f" $models +case="$folder" +searches=2 > "$log" 2>&1
    status=$?
    seconds=$(( ($(date +%s%N) - start) / 1000000 ))
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)

    if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary##*, }" = "0 failed" ]; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        verdict=FAIL
        grep -E 'FAIL|rror|atal' "$log" | head -n 5
    fi
    printf '%s %-32s LANES=%-3s %6d ms  %s\n' "$verdict" "$name" "$lanes" "$seconds" "${summary:-no summary, see $log}"
done

seconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
echo "unit test took $seconds ms"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
