#!/usr/bin/env bash
# Squarer and magnitude test runner

set -u

usage() {
    echo "usage: $0 [--bad SED_EXPRESSION]"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${DETECT_BUILD:-$root/build/detect}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
run_seconds=${DETECT_RUN_SECONDS:-600}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
summary_line='^([0-9]+) passed, ([0-9]+) failed$'

bad_sed=""
case $# in
    0) ;;
    2) [ "$1" = "--bad" ] && [ -n "$2" ] || usage; bad_sed=$2 ;;
    *) usage ;;
esac

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

name=rtl
[ -n "$bad_sed" ] && name=bad
mkdir -p "$build/$name"
squarer=$root/rtl/corr/corr_square.sv

# Make the wrong squarer, one line changed
if [ -n "$bad_sed" ]; then
    copy=$build/bad/corr_square.sv
    sed -e "$bad_sed" "$squarer" > "$copy" || fail_setup "sed failed on $squarer"
    removed=$(diff "$squarer" "$copy" | grep -c '^<')
    added=$(diff "$squarer" "$copy" | grep -c '^>')
    if [ "$removed" -ne 1 ] || [ "$added" -gt 1 ]; then
        diff "$squarer" "$copy" | head -n 20
        fail_setup "the copy of the squarer must differ in one line, not $removed removed and $added added"
    fi
    echo "bad copy of the squarer in $copy:"
    diff "$squarer" "$copy" | grep '^[<>]'
    squarer=$copy
fi

# Collect the sources
sources=("$root/tests/detect/square_tb.sv" "$root/rtl/common/acq_clock_gate.sv" "$squarer"
         "$root/rtl/corr/corr_detect.sv")
libraries=("$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v")
for path in "${sources[@]}" "${libraries[@]}"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done
options=()
for library in "${libraries[@]}"; do
    options+=(-v "$library")
done

# Run the testbench
log=$build/$name/square.log
echo "squarer and magnitude test on the $name squarer, log in $log"
start=$(date +%s%N)
timeout --kill-after=10 "$run_seconds" $simulate "${options[@]}" "${sources[@]}" < /dev/null > "$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
grep -E '^(squares|magnitudes|MISMATCH)' "$log"
summary=$(grep -E "$summary_line" "$log" | tail -n 1)
planned=$(sed -n 's/^checks planned: \([0-9]\+\)$/\1/p' "$log" | tail -n 1)
echo "simulation took $milliseconds ms, exit status $status"

# Read the summary
passed=-1
failed=-1
if [[ $summary =~ $summary_line ]]; then
    passed=${BASH_REMATCH[1]}
    failed=${BASH_REMATCH[2]}
fi

# Judge the run
if [ -z "$bad_sed" ]; then
    if [ $status -eq 0 ] && [ "$failed" -eq 0 ] && [ -n "$planned" ] && [ "$passed" -eq "$planned" ]; then
        echo "testbench: $summary of $planned planned"
        echo "1 passed, 0 failed"
        exit 0
    fi
    grep -E 'rror|atal' "$log" | head -n 10
    echo "testbench: ${summary:-no summary}, ${planned:-no} checks planned"
    echo "0 passed, 1 failed"
    exit 1
fi

# The wrong squarer must fail the testbench
echo "testbench: ${summary:-no summary}"
if [ $status -ne 0 ] && [ "$failed" -gt 0 ]; then
    echo "the bad squarer fails $failed checks, as it must"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "the bad squarer was not caught"
echo "0 passed, 1 failed"
exit 1
