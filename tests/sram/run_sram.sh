#!/usr/bin/env bash
# SRAM wrapper test runner

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SRAM_BUILD:-$root/build/sram}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
models=${SRAM_MODELS:?SRAM_MODELS must name the folder of the SRAM models}
source=$root/rtl/common/acq_sram.sv
bench=$root/tests/sram/sram_tb.sv

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

bad_name=""
bad_sed=""
if [ $# -gt 0 ] && [ "$1" = "--bad" ]; then
    [ $# -ge 3 ] || fail_setup "usage: $0 [--bad NAME SED_EXPRESSION]"
    bad_name=$2
    bad_sed=$3
fi
for path in "$source" "$bench" "$models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done

# Make the bad copy, one line changed
design=$source
logs=$build/good
if [ -n "$bad_name" ]; then
    logs=$build/bad_$bad_name
    mkdir -p "$logs"
    design=$logs/acq_sram.sv
    sed -e "$bad_sed" "$source" > "$design" || fail_setup "sed failed on $source"
    removed=$(diff "$source" "$design" | grep -c '^<')
    added=$(diff "$source" "$design" | grep -c '^>')
    if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ]; then
        fail_setup "the bad copy $bad_name must differ in one line, not $removed removed and $added added"
    fi
    echo "bad copy $bad_name:"
    diff "$source" "$design" | grep '^[<>]'
fi
mkdir -p "$logs"

# Run the bench on the wrapper and the kit's model
log=$logs/sram.log
$simulate "$bench" "$design" "$models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$log" 2>&1
status=$?
summary=$(grep -m1 '^sram: [0-9]* checks' "$log")
grep '^FAIL' "$log" | head -5
if [ -z "$summary" ]; then
    echo "sram: no summary in $log"
    status=1
else
    echo "$summary"
fi

# A bad copy must fail, and the wrapper itself must pass
if [ -n "$bad_name" ]; then
    if [ $status -ne 0 ] && [ -n "$summary" ]; then
        echo "bad copy $bad_name: caught"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "bad copy $bad_name: not caught"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ $status -eq 0 ]; then
    echo "1 passed, 0 failed"
    exit 0
fi
echo "0 passed, 1 failed"
exit 1
