#!/usr/bin/env bash
# Testbench runs of an ECO's design description

set -u

usage() {
    echo "usage: $0 [--netlist FILE]... [--run PLUSARGS]... [--expect-flag-fail | --expect-fail] DESIGN_JSON"
    exit 2
}

simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
options=${SIM_OPTIONS:-}
libraries=${LIBRARIES:-}
logs=${BENCH_LOGS:?BENCH_LOGS must name the log folder}
parallel=${BENCH_JOBS:-4}
run_seconds=${BENCH_RUN_SECONDS:-900}

# The flag's own failures begin with this
flag_words="default thresholds "

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

netlists=()
chosen=()
expect=none
while [ $# -gt 1 ]; do
    case $1 in
        --netlist) netlists+=("$2"); shift 2 ;;
        --run) chosen+=("$2"); shift 2 ;;
        --expect-flag-fail) expect=flag; shift ;;
        --expect-fail) expect=any; shift ;;
        *) usage ;;
    esac
done
[ $# -eq 1 ] || usage
design=$1
[ -f "$design" ] || fail_setup "missing design description $design"

# Read the design and bench lists
read_list() {
    python3 -c 'import json, sys
data = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    data = data[key]
print("\n".join(data))' "$design" "$@"
}

mapfile -t design_files < <(read_list files) || fail_setup "cannot read $design"
mapfile -t bench_files < <(read_list bench files) || fail_setup "cannot read $design"
mapfile -t all_runs < <(read_list bench plusargs) || fail_setup "cannot read $design"
[ ${#design_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] && [ ${#all_runs[@]} -gt 0 ] || \
    fail_setup "$design lists no design files, bench files or bench runs"

# Keep the chosen runs, each of which must be in the design
bench_runs=()
if [ ${#chosen[@]} -eq 0 ]; then
    bench_runs=("${all_runs[@]}")
else
    for prefix in "${chosen[@]}"; do
        found=0
        for plusargs in "${all_runs[@]}"; do
            if [ "${plusargs#"$prefix "}" != "$plusargs" ] || [ "$plusargs" = "$prefix" ]; then
                bench_runs+=("$plusargs")
                found=1
            fi
        done
        [ $found -eq 1 ] || fail_setup "no bench run of $design begins with $prefix"
    done
fi

# Take the netlists in place of the RTL when given
sources=("${bench_files[@]}")
if [ ${#netlists[@]} -gt 0 ]; then
    sources+=("${netlists[@]}")
    side="netlists ${netlists[*]}"
else
    sources+=("${design_files[@]}")
    side="RTL of $design"
fi
for path in "${sources[@]}"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done

seconds_since() {
    local milliseconds=$(( ($(date +%s%N) - $1) / 1000000 ))
    printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000))
}

run_name() {
    echo "$*" | sed -e 's/ +cases=[^ ]*//' -e 's/+test=//g' -e 's/^+//' -e 's/[^A-Za-z0-9]\+/_/g' -e 's/_$//'
}

# Run one bench run in the background
start_run() {
    local name=$1
    local plusargs=$2
    rm -f "$logs/$name.log" "$logs/$name.status"
    (
        begin=$(date +%s%N)
        # shellcheck disable=SC2086
        timeout --kill-after=10 "$run_seconds" $simulate $options $libraries "${sources[@]}" $plusargs \
            < /dev/null > "$logs/$name.log" 2>&1
        status=$?
        echo "$status" > "$logs/$name.status"
        echo "run $name finished in $(seconds_since "$begin") s, exit status $status"
    ) &
}

# Run every chosen bench run, a few at once
mkdir -p "$logs"
began=$(date +%s%N)
echo "bench on the $side, ${#bench_runs[@]} runs, logs in $logs"
for plusargs in "${bench_runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    start_run "$(run_name "$plusargs")" "$plusargs"
done
wait
echo "simulation took $(seconds_since "$began") s with at most $parallel runs at once"

# Judge each run by its last line
passed=0
failed=0
flag_fails=0
bench_fails=0
for plusargs in "${bench_runs[@]}"; do
    name=$(run_name "$plusargs")
    read -r status < "$logs/$name.status" 2>/dev/null || status=missing
    last=$(tail -n 1 "$logs/$name.log" 2>/dev/null)
    bench_fail=$(grep -m 1 'BENCH FAIL' "$logs/$name.log" 2>/dev/null | sed 's/^.*BENCH FAIL //')
    counts=$(grep -oE '[0-9]+ packets, [0-9]+ aborted' "$logs/$name.log" 2>/dev/null | tail -n 1)
    if [ "$status" = "0" ] && [ "$last" = "BENCH PASS" ]; then
        echo "  PASS $name: ${counts:-no packet count}"
        passed=$((passed + 1))
    elif [ $expect = flag ] && [ "${bench_fail#"$flag_words"}" != "$bench_fail" ]; then
        echo "  FAIL on the flag $name: $bench_fail"
        flag_fails=$((flag_fails + 1))
    else
        echo "  FAIL $name: exit status $status, ${bench_fail:-last line '$last'}"
        failed=$((failed + 1))
        [ -n "$bench_fail" ] && bench_fails=$((bench_fails + 1))
    fi
done
echo "bench took $(seconds_since "$began") s"

# A bench that must fail on the flag passes when some run does and every other run passes
case $expect in
    flag)
        if [ $failed -eq 0 ] && [ $flag_fails -gt 0 ]; then
            echo "$flag_fails runs fail on the default thresholds flag alone and $passed pass, as they must"
            echo "1 passed, 0 failed"
            exit 0
        fi
        echo "expected runs that fail on the default thresholds flag alone: $flag_fails on the flag, $failed otherwise"
        echo "0 passed, 1 failed"
        exit 1
        ;;
    any)
        if [ $bench_fails -gt 0 ]; then
            echo "the bench fails $bench_fails runs on the bad copy, as it must"
            echo "1 passed, 0 failed"
            exit 0
        fi
        echo "the bench failed no run on the bad copy by a check of its own"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
