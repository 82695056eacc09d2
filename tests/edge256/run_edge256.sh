#!/usr/bin/env bash
# Case folders through the top

set -u

usage() {
    echo "usage: $0 [--source RTL_FILE] [--bad NAME SED_EXPRESSION] CASES_FOLDER"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
options=${SIM_OPTIONS:-}
define_option=${DEFINE_OPTION:-}
libraries=${LIBRARIES:-}
design=${DESIGN_JSON:-$root/design.json}
build=${EDGE256_BUILD:-$root/build/edge256}
parallel=${EDGE256_JOBS:-2}
run_seconds=${EDGE256_RUN_SECONDS:-300}
bench=$root/tests/edge256/edge256_tb.sv

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

bad_source=rtl/top/acq_edge_flags.sv
bad_name=""
bad_sed=""
while [ $# -gt 1 ]; do
    case $1 in
        --source)
            bad_source=$2
            shift 2
            ;;
        --bad)
            [ $# -ge 3 ] || usage
            bad_name=$2
            bad_sed=$3
            shift 3
            ;;
        *)
            break
            ;;
    esac
done
[ $# -eq 1 ] || usage
cases=$1
cd "$root" || fail_setup "cannot enter $root"
[ -f "$design" ] || fail_setup "missing design description $design"
[ -f "$bench" ] || fail_setup "missing testbench $bench"
[ -d "$cases" ] || fail_setup "missing case folder $cases"

# List the cases
mapfile -t names < <(find "$cases" -mindepth 1 -maxdepth 1 -type d -printf '%f\n' | sort)
[ ${#names[@]} -gt 0 ] || fail_setup "no cases in $cases"
for name in "${names[@]}"; do
    for file in cfg.hex res.hex; do
        [ -f "$cases/$name/$file" ] || fail_setup "missing $cases/$name/$file"
    done
done

# Read the RTL list
mapfile -t sources < <(python3 -c 'import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") || fail_setup "cannot read $design"
[ ${#sources[@]} -gt 0 ] || fail_setup "$design lists no design files"
for path in "${sources[@]}"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done

# Read the design's defines, each given to the simulator behind DEFINE_OPTION
defines=$(python3 "$root/scripts/design_defines.py" "$design") || fail_setup "cannot read the defines of $design"
define_words=()
for define in $defines; do
    [ -n "$define_option" ] || fail_setup "$design sets $define, and DEFINE_OPTION is not given"
    define_words+=("$define_option$define")
done
echo "design $design${defines:+, defines $(echo $defines)}"

# Swap in the bad copy of one RTL file, one line changed
logs=$build/good
if [ -n "$bad_name" ]; then
    [ -f "$bad_source" ] || fail_setup "missing file $bad_source"
    logs=$build/bad_$bad_name
    mkdir -p "$logs"
    copy=$logs/$(basename "$bad_source")
    sed -e "$bad_sed" "$bad_source" > "$copy" || fail_setup "sed failed on $bad_source"
    removed=$(diff "$bad_source" "$copy" | grep -c '^<')
    added=$(diff "$bad_source" "$copy" | grep -c '^>')
    if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ]; then
        fail_setup "the bad copy $bad_name must differ in one line, not $removed removed and $added added"
    fi
    echo "bad copy $bad_name:"
    diff "$bad_source" "$copy" | grep '^[<>]'
    swapped=0
    for index in "${!sources[@]}"; do
        if [ "${sources[$index]}" = "$bad_source" ]; then
            sources[$index]=$copy
            swapped=1
        fi
    done
    [ $swapped -eq 1 ] || fail_setup "$design does not list $bad_source"
fi
mkdir -p "$logs"

seconds_since() {
    local milliseconds=$(( ($(date +%s%N) - $1) / 1000000 ))
    printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000))
}

# Run one case in the background
start_case() {
    local name=$1
    rm -f "$logs/$name.log" "$logs/$name.status"
    (
        begin=$(date +%s%N)
        # shellcheck disable=SC2086
        timeout --kill-after=10 "$run_seconds" $simulate $options "${define_words[@]}" $libraries "$bench" \
            "${sources[@]}" "+case=$cases/$name" < /dev/null > "$logs/$name.log" 2>&1
        status=$?
        echo "$status" > "$logs/$name.status"
        echo "case $name finished in $(seconds_since "$begin") s, exit status $status"
    ) &
}

# Run every case, a few at once
began=$(date +%s%N)
echo "${#names[@]} cases from $cases, logs in $logs"
for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    start_case "$name"
done
wait

# Judge each case by its last line
passed=0
failed=0
caught=0
for name in "${names[@]}"; do
    log=$logs/$name.log
    read -r status < "$logs/$name.status" 2>/dev/null || status=missing
    last=$(tail -n 1 "$log" 2>/dev/null)
    bench_fail=$(grep -m 1 'BENCH FAIL' "$log" 2>/dev/null | sed 's/^.*BENCH FAIL //')
    matched=$(grep -c 'matches, peak hypothesis' "$log" 2>/dev/null)
    if [ "$status" = "0" ] && [ "$last" = "BENCH PASS" ]; then
        echo "  PASS $name: $matched packets match"
        passed=$((passed + 1))
    elif [ -n "$bad_name" ] && { [ "${bench_fail#edge flags }" != "$bench_fail" ] ||
                                 [ "${bench_fail#result packet }" != "$bench_fail" ]; }; then
        echo "  caught in $name after $matched matching packets: ${bench_fail:0:120}"
        caught=$((caught + 1))
    else
        echo "  FAIL $name: exit status $status, ${bench_fail:-last line '$last'}"
        failed=$((failed + 1))
    fi
done
echo "took $(seconds_since "$began") s"

# A bad copy passes when a case catches it and no case fails otherwise
if [ -n "$bad_name" ]; then
    if [ $caught -gt 0 ] && [ $failed -eq 0 ]; then
        echo "bad copy $bad_name caught in $caught of ${#names[@]} cases"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "bad copy $bad_name not caught: $caught cases caught it, $passed passed, $failed failed otherwise"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
