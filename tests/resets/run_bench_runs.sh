#!/usr/bin/env bash
# Runs of the top's testbench

set -u

usage() {
    echo "usage: $0 [--label NAME] [--replace RTL_FILE COPY]... [--bad NAME RTL_FILE SED_EXPRESSION --expect TEXT]"
    echo "       [PLUSARGS]..."
    echo "Without PLUSARGS every run of the design file's bench is run."
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
options=${SIM_OPTIONS:-}
define_option=${DEFINE_OPTION:?DEFINE_OPTION must hold the simulator option that sets a define}
libraries=${LIBRARIES:-}
design=${DESIGN_JSON:-$root/design.json}
build=${BENCH_BUILD:-$root/build/bench_runs}
parallel=${BENCH_JOBS:-2}
run_seconds=${BENCH_RUN_SECONDS:-300}

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

label=""
bad_name=""
bad_source=""
bad_sed=""
expect=""
replaced=()
copies=()
runs=()
while [ $# -gt 0 ]; do
    case $1 in
        --label)
            [ $# -ge 2 ] || usage
            label=$2
            shift 2
            ;;
        --replace)
            [ $# -ge 3 ] || usage
            replaced+=("$2")
            copies+=("$(realpath -m "$3")")
            shift 3
            ;;
        --bad)
            [ $# -ge 4 ] || usage
            bad_name=$2
            bad_source=$3
            bad_sed=$4
            shift 4
            ;;
        --expect)
            [ $# -ge 2 ] || usage
            expect=$2
            shift 2
            ;;
        +*)
            runs+=("$1")
            shift
            ;;
        *)
            usage
            ;;
    esac
done
if [ -n "$bad_name" ] && [ -z "$expect" ]; then usage; fi
if [ -z "$bad_name" ] && [ -n "$expect" ]; then usage; fi
cd "$root" || fail_setup "cannot enter $root"
[ -f "$design" ] || fail_setup "missing design description $design"
[ "$parallel" -ge 1 ] && [ "$parallel" -le 4 ] || fail_setup "BENCH_JOBS must be 1 to 4, not $parallel"

# Read the design and bench lists, the defines of both and the bench's runs
read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if sys.argv[2] == "files":
    print("\n".join(design["files"] + bench["files"]))
elif sys.argv[2] == "runs":
    print("\n".join(bench["plusargs"]))
else:
    for table in (design, bench):
        for name, value in (table.get("defines") or {}).items():
            print(f"{name}={value}")' "$design" "$1"
}
mapfile -t sources < <(read_design files) || fail_setup "cannot read $design"
mapfile -t defines < <(read_design defines) || fail_setup "cannot read the defines of $design"
[ ${#sources[@]} -gt 1 ] || fail_setup "$design lists no design or bench files"
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(read_design runs) || fail_setup "cannot read the bench runs of $design"
    [ ${#runs[@]} -gt 0 ] || fail_setup "$design lists no bench runs"
fi
define_words=()
for define in "${defines[@]}"; do
    define_words+=("$define_option$define")
done
echo "design $design, defines ${defines[*]:-none}"

# Swap in whole copies of design files
swap() {
    local found=0
    local place
    for place in "${!sources[@]}"; do
        if [ "${sources[$place]}" = "$1" ]; then
            sources[$place]=$2
            found=1
        fi
    done
    [ $found -eq 1 ] || fail_setup "$design does not list $1"
}
for index in "${!replaced[@]}"; do
    [ -f "${copies[$index]}" ] || fail_setup "missing file ${copies[$index]}"
    swap "${replaced[$index]}" "${copies[$index]}"
    echo "${replaced[$index]} replaced by ${copies[$index]}"
done
[ -z "$label" ] && [ ${#replaced[@]} -gt 0 ] && label=replaced
[ -z "$label" ] && [ -n "$bad_name" ] && label=bad_$bad_name
[ -z "$label" ] && label=good
logs=$build/$label
mkdir -p "$logs" || fail_setup "cannot make $logs"

# Make the bad copy of one RTL file, one line changed
if [ -n "$bad_name" ]; then
    [ -f "$bad_source" ] || fail_setup "missing file $bad_source"
    copy=$logs/$(basename "$bad_source")
    sed -e "$bad_sed" "$bad_source" > "$copy" || fail_setup "sed failed on $bad_source"
    removed=$(diff "$bad_source" "$copy" | grep -c '^<')
    added=$(diff "$bad_source" "$copy" | grep -c '^>')
    if [ "$removed" -ne 1 ] || [ "$added" -ne 1 ]; then
        fail_setup "the bad copy $bad_name must differ in one line, not $removed removed and $added added"
    fi
    echo "bad copy $bad_name:"
    diff "$bad_source" "$copy" | grep '^[<>]'
    swap "$bad_source" "$copy"
fi
for path in "${sources[@]}"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done

seconds_since() {
    local milliseconds=$(( ($(date +%s%N) - $1) / 1000000 ))
    printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000))
}

run_name() {
    echo "$*" | sed -e 's/+test=//g' -e 's/^+//' -e 's/[^A-Za-z0-9]\+/_/g' -e 's/_$//'
}

# Run one bench run in the background. An entry may hold several plusargs.
start_run() {
    local name
    local words
    name=$(run_name "$1")
    read -r -a words <<< "$1"
    rm -f "$logs/$name.log" "$logs/$name.status" "$logs/$name.seconds"
    echo "run $name started: $1"
    (
        begin=$(date +%s%N)
        # shellcheck disable=SC2086
        timeout --kill-after=10 "$run_seconds" $simulate $options "${define_words[@]}" $libraries "${sources[@]}" \
            "${words[@]}" < /dev/null > "$logs/$name.log" 2>&1
        status=$?
        seconds_since "$begin" > "$logs/$name.seconds"
        echo "$status" > "$logs/$name.status"
        echo "run $name finished in $(cat "$logs/$name.seconds") s, exit status $status"
    ) &
}

queue_run() {
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    start_run "$1"
}

# Run the first one alone, so that a simulator with a compile cache compiles once
began=$(date +%s%N)
echo "${#runs[@]} runs, at most $parallel at once, logs in $logs"
start_run "${runs[0]}"
wait
for plusarg in "${runs[@]:1}"; do
    queue_run "$plusarg"
done
wait
echo "simulation took $(seconds_since "$began") s"

# Judge each run. A good run ends in BENCH PASS. On a bad copy each run must end in a bench failure
# that names the expected check.
passed=0
failed=0
for plusarg in "${runs[@]}"; do
    name=$(run_name "$plusarg")
    log=$logs/$name.log
    status=missing
    [ -f "$logs/$name.status" ] && read -r status < "$logs/$name.status"
    seconds=$(cat "$logs/$name.seconds" 2>/dev/null || echo unknown)
    last=$(tail -n 1 "$log" 2>/dev/null)
    bench_fail=$(grep -m 1 'BENCH FAIL' "$log" 2>/dev/null | sed 's/^.*BENCH FAIL //')
    grep -E '^(FIGURE|reset pairs|full count|deadline) ' "$log" 2>/dev/null | sed 's/^/  /'
    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
        verdict="time-out after $run_seconds s"
    elif [ -z "$bad_name" ]; then
        if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$bench_fail" ]; then
            verdict=PASS
        else
            verdict="FAIL, exit status $status, ${bench_fail:-last line '$last'}"
        fi
    elif [ -n "$bench_fail" ] && [[ $bench_fail == *"$expect"* ]]; then
        verdict="PASS, $bad_name caught: $bench_fail"
    else
        verdict="FAIL, $bad_name not caught by '$expect': exit status $status, ${bench_fail:-last line '$last'}"
    fi
    echo "run $name ($seconds s): $verdict"
    if [ "${verdict%%,*}" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
