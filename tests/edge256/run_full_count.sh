#!/usr/bin/env bash
# Full-count and past-end runs of the top's testbench

set -u

usage() {
    echo "usage: $0 [--test RUN] [--cases FOLDER] [--source RTL_FILE --bad NAME SED_EXPRESSION | --expect-fail NAME]" \
        "[--expect FAILURE_TEXT]"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
options=${SIM_OPTIONS:-}
define_option=${DEFINE_OPTION:?DEFINE_OPTION must hold the simulator option that sets a define}
libraries=${LIBRARIES:-}
design=${DESIGN_JSON:-$root/designs/burwell_acq_l40.json}
build=${FULL_COUNT_BUILD:-$root/build/full_count}
run_seconds=${FULL_COUNT_RUN_SECONDS:-300}

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

bad_source=""
bad_name=""
bad_sed=""
cases=""
test_run=full_count
expect=""
while [ $# -gt 0 ]; do
    case $1 in
        --test)
            [ $# -ge 2 ] || usage
            test_run=$2
            shift 2
            ;;
        --expect)
            [ $# -ge 2 ] || usage
            expect=$2
            shift 2
            ;;
        --cases)
            [ $# -ge 2 ] || usage
            cases=$2
            shift 2
            ;;
        --expect-fail)
            [ $# -ge 2 ] || usage
            bad_name=$2
            shift 2
            ;;
        --source)
            [ $# -ge 2 ] || usage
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
            usage
            ;;
    esac
done
if [ -n "$bad_source" ] && [ -z "$bad_sed" ]; then usage; fi
if [ -n "$expect" ] && [ -z "$bad_name" ]; then usage; fi
case $test_run in
    full_count|past_end) ;;
    *) usage ;;
esac
cd "$root" || fail_setup "cannot enter $root"
[ -f "$design" ] || fail_setup "missing design description $design"
plusargs=("+test=$test_run")
if [ -n "$cases" ]; then
    [ -d "$cases" ] || fail_setup "missing case folder $cases"
    plusargs+=("+cases=$cases")
fi

# Read the design and bench lists, and the defines of both, and add the
# bench's probe of the sequencer's passes
read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "files":
    print("\n".join(design["files"] + bench["files"]))
else:
    for table in (design, bench):
        for name, value in (table.get("defines") or {}).items():
            print(f"{name}={value}")' "$design" "$1"
}
mapfile -t sources < <(read_design files) || fail_setup "cannot read $design"
mapfile -t defines < <(read_design defines) || fail_setup "cannot read the defines of $design"
[ ${#sources[@]} -gt 1 ] || fail_setup "$design lists no design or bench files"
for path in "${sources[@]}"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done
defines+=(ACQ_PASS_PROBE)
define_words=()
for define in "${defines[@]}"; do
    define_words+=("$define_option$define")
done
echo "design $design, defines ${defines[*]:-none}"

# Swap in the bad copy of one RTL file, one line changed
logs=$build/good
[ -n "$bad_name" ] && logs=$build/bad_$bad_name
if [ -n "$bad_source" ]; then
    [ -f "$bad_source" ] || fail_setup "missing file $bad_source"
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

# Run the bench
log=$logs/$test_run.log
echo "$test_run run ${plusargs[*]}, log in $log"
begin=$(date +%s%N)
# shellcheck disable=SC2086
timeout --kill-after=10 "$run_seconds" $simulate $options "${define_words[@]}" $libraries "${sources[@]}" \
    "${plusargs[@]}" < /dev/null > "$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - begin) / 1000000 ))
echo "finished in $((milliseconds / 1000)).$(printf '%03d' $((milliseconds % 1000))) s, exit status $status"
grep -E '^(full count|past end) ' "$log" | sed 's/^/  /'
last=$(tail -n 1 "$log")
bench_fail=$(grep -m 1 'BENCH FAIL' "$log" | sed 's/^.*BENCH FAIL //')
if [ "$test_run" = full_count ]; then
    figures=$(grep -c -E '^full count (full_rate|reduced_power) [0-9]+ passes ' "$log")
    cycle_figures=$(grep -c -E '^full count (full_rate|reduced_power) cycles: ' "$log")
    [ "$figures" -eq 2 ] && [ "$cycle_figures" -eq 2 ]
else
    figures=$(grep -c -E '^past end (full_rate|reduced_power) [0-9]+ passes,' "$log")
    cycle_figures=0
    [ "$figures" -eq 1 ]
fi
figures_ok=$?

# A good run prints its figures and passes
if [ -z "$bad_name" ]; then
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ $figures_ok -eq 0 ]; then
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "  FAIL: exit status $status, ${bench_fail:-last line '$last'}, $figures latency and $cycle_figures cycle figures"
    echo "0 passed, 1 failed"
    exit 1
fi

# A bad copy or case of the full-count run must be caught by the full
# search's own checks, not by a packet or a crash. With --expect, the first
# failure must hold the text given.
caught=1
if [ -n "$expect" ]; then
    case $bench_fail in
        *"$expect"*) ;;
        *) caught=0 ;;
    esac
elif [ "$test_run" != full_count ] || [ "${bench_fail#full search }" = "$bench_fail" ]; then
    caught=0
fi
if [ $caught -eq 1 ]; then
    echo "  caught: $bench_fail"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "  $bad_name was not caught as expected${expect:+ (\"$expect\")}: ${bench_fail:-last line '$last'}"
echo "0 passed, 1 failed"
exit 1
