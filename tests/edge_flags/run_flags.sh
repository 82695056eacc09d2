#!/usr/bin/env bash
# Edge flag unit test runner

set -u

usage() {
    echo "usage: $0 [--bad NAME SED_EXPRESSION] LANES..."
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FLAGS_BUILD:-$root/build/edge_flags}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
source=$root/rtl/top/acq_edge_flags.sv
bench=$root/tests/edge_flags/edge_flags_tb.sv

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

bad_name=""
bad_sed=""
if [ $# -gt 0 ] && [ "$1" = "--bad" ]; then
    [ $# -ge 3 ] || usage
    bad_name=$2
    bad_sed=$3
    shift 3
fi
[ $# -gt 0 ] || usage
for path in "$source" "$bench"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done

# Make the bad copy, one line changed
design=$source
logs=$build/good
if [ -n "$bad_name" ]; then
    logs=$build/bad_$bad_name
    mkdir -p "$logs"
    design=$logs/acq_edge_flags.sv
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

# Run the bench at each lane count
passed=0
failed=0
for lanes in "$@"; do
    log=$logs/lanes_$lanes.log
    begin=$(date +%s%N)
    $simulate -G LANES="$lanes" "$bench" "$design" > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - begin) / 1000000 ))
    summary=$(grep -E '^edge flags at LANES=[0-9]+: [0-9]+ checks' "$log" | tail -n 1)
    verdict=$(grep -E '^UNIT (PASS|FAIL)$' "$log" | tail -n 1)
    echo "${summary:-LANES=$lanes: no summary}, exit status $status, $milliseconds ms"
    grep -E '^  (MISMATCH|FAIL)' "$log" | head -n 3

    # Judge the run. A bad copy must be caught by a mismatch, not by a crash.
    if [ -z "$bad_name" ]; then
        if [ $status -eq 0 ] && [ "$verdict" = "UNIT PASS" ]; then
            passed=$((passed + 1))
        else
            echo "  FAIL at LANES=$lanes, log in $log"
            failed=$((failed + 1))
        fi
    else
        if [ "$verdict" = "UNIT FAIL" ] && grep -q '^  MISMATCH' "$log"; then
            echo "  caught at LANES=$lanes"
            passed=$((passed + 1))
        else
            echo "  the bad copy $bad_name was not caught at LANES=$lanes, log in $log"
            failed=$((failed + 1))
        fi
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
