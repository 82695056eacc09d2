#!/usr/bin/env bash
# Detector pin comparison with release 1.3

set -u

usage() {
    echo "usage: $0 [--bad SED_EXPRESSION]"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${DETECT_BUILD:-$root/build/detect}/compare
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
parallel=${DETECT_JOBS:-4}
run_seconds=${DETECT_RUN_SECONDS:-600}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
detector=rtl/corr/corr_detect.sv
reference=$root/tests/detect/corr_detect_1_3.sv

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

bad_sed=""
case $# in
    0) ;;
    2) [ "$1" = "--bad" ] && [ -n "$2" ] || usage; bad_sed=$2 ;;
    *) usage ;;
esac

# Read the design and bench lists
read_list() {
    python3 -c 'import json, sys
data = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    data = data[key]
print("\n".join(data))' "$root/design.json" "$@"
}

mapfile -t design_files < <(read_list files) || fail_setup "cannot read design.json"
mapfile -t bench_files < <(read_list bench files) || fail_setup "cannot read design.json"
mapfile -t bench_runs < <(read_list bench plusargs) || fail_setup "cannot read design.json"
[ ${#design_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] && [ ${#bench_runs[@]} -gt 0 ] || \
    fail_setup "design.json lists no design files, bench files or bench runs"
listed=0
for source in "${design_files[@]}"; do
    [ "$source" = "$detector" ] && listed=1
done
[ $listed -eq 1 ] || fail_setup "$detector is not a design file of design.json"

# Make the bad detector, one line changed
candidate=$root/$detector
side=design
if [ -n "$bad_sed" ]; then
    side=bad
    mkdir -p "$build/bad"
    candidate=$build/bad/corr_detect.sv
    sed -e "$bad_sed" "$root/$detector" > "$candidate" || fail_setup "sed failed on $detector"
    removed=$(diff "$root/$detector" "$candidate" | grep -c '^<')
    added=$(diff "$root/$detector" "$candidate" | grep -c '^>')
    if [ "$removed" -ne 1 ] || [ "$added" -gt 1 ]; then
        diff "$root/$detector" "$candidate" | head -n 20
        fail_setup "the copy of $detector must differ in one line, not $removed removed and $added added"
    fi
    echo "bad copy of $detector in $candidate:"
    diff "$root/$detector" "$candidate" | grep '^[<>]'
fi

# Collect the sources of both sides
libraries=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
           "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
           "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
release_sources=()
side_sources=()
for source in "${bench_files[@]}"; do
    release_sources+=("$root/$source")
    side_sources+=("$root/$source")
done
for source in "${design_files[@]}"; do
    if [ "$source" = "$detector" ]; then
        release_sources+=("$reference")
        side_sources+=("$candidate")
    else
        release_sources+=("$root/$source")
        side_sources+=("$root/$source")
    fi
done
release_sources+=("$root/tests/detect/pin_monitor.sv")
side_sources+=("$root/tests/detect/pin_monitor.sv")
for path in "${release_sources[@]}" "${side_sources[@]}" "${libraries[@]}"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done

# FUNCTIONAL selects the SRAM model's untimed branch.
options=(+define+FUNCTIONAL)
for library in "${libraries[@]}"; do
    options+=(-v "$library")
done

seconds_since() {
    local milliseconds=$(( ($(date +%s%N) - $1) / 1000000 ))
    printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000))
}

run_name() {
    echo "$*" | sed -e 's/+test=//g' -e 's/^+//' -e 's/[^A-Za-z0-9]\+/_/g' -e 's/_$//'
}

# Run one bench run of one side in the background
start_run() {
    local folder=$1
    local name=$2
    local plusarg=$3
    shift 3
    local sources=("$@")
    rm -f "$folder/$name.log" "$folder/$name.status" "$folder/$name.pins"
    echo "run $(basename "$folder") $name started: $plusarg"
    (
        cd "$root" || exit 1
        begin=$(date +%s%N)
        timeout --kill-after=10 "$run_seconds" $simulate "${options[@]}" "${sources[@]}" "$plusarg" \
            +pin_file="$folder/$name.pins" < /dev/null > "$folder/$name.log" 2>&1
        status=$?
        echo "$status" > "$folder/$name.status"
        echo "run $(basename "$folder") $name finished in $(seconds_since "$begin") s, exit status $status"
    ) &
}

queue_run() {
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    start_run "$@"
}

# Run every bench run on both sides
began=$(date +%s%N)
for folder in "$build/release" "$build/$side"; do
    mkdir -p "$folder"
done
echo "pin comparison of release 1.3's detector with the $side detector, ${#bench_runs[@]} runs, logs in $build"
for plusarg in "${bench_runs[@]}"; do
    name=$(run_name "$plusarg")
    queue_run "$build/release" "$name" "$plusarg" "${release_sources[@]}"
    queue_run "$build/$side" "$name" "$plusarg" "${side_sources[@]}"
done
wait
echo "simulation took $(seconds_since "$began") s with at most $parallel runs at once"

# Report how a run of one side ended
run_end() {
    local folder=$1
    local name=$2
    local status last
    read -r status < "$folder/$name.status" 2>/dev/null || status=missing
    last=$(tail -n 1 "$folder/$name.log" 2>/dev/null)
    if [ "$status" = "0" ] && [ "$last" = "BENCH PASS" ]; then
        echo "ok"
    else
        echo "exit status $status, last bench line '$last'"
    fi
}

# Count the logged changes of one pin
changes() {
    awk -v pin="$2" '$4 == pin && $5 !~ /x/ { count++ } END { print count + 0 }' "$1"
}

# Compare each run's pin files
passed=0
failed=0
caught=0
echo "runs:"
for plusarg in "${bench_runs[@]}"; do
    name=$(run_name "$plusarg")
    release_pins=$build/release/$name.pins
    side_pins=$build/$side/$name.pins
    problems=()
    release_end=$(run_end "$build/release" "$name")
    side_end=$(run_end "$build/$side" "$name")
    [ "$release_end" = "ok" ] || problems+=("release run: $release_end")
    [ -z "$bad_sed" ] && [ "$side_end" != "ok" ] && problems+=("$side run: $side_end")
    [ -s "$release_pins" ] || problems+=("no pin file of the release run")
    [ -s "$side_pins" ] || problems+=("no pin file of the $side run")

    different=0
    if [ -s "$release_pins" ] && [ -s "$side_pins" ]; then
        LC_ALL=C sort -k1,1n -k3,3 -k4,4 "$release_pins" > "$release_pins.sorted"
        LC_ALL=C sort -k1,1n -k3,3 -k4,4 "$side_pins" > "$side_pins.sorted"
        cmp -s "$release_pins.sorted" "$side_pins.sorted" || different=1
    fi
    lines=$(wc -l 2>/dev/null < "$release_pins" || echo 0)
    peak=$(changes "$release_pins" det_peak_mag 2>/dev/null || echo 0)
    runner=$(changes "$release_pins" det_runner_mag 2>/dev/null || echo 0)
    counts="$lines changes, $peak of det_peak_mag, $runner of det_runner_mag"

    # Judge the design, which must match at every pin and cycle
    if [ -z "$bad_sed" ]; then
        [ $different -eq 0 ] || problems+=("the pin files differ")
        [ "$peak" -gt 1 ] || problems+=("det_peak_mag never changes")
        [ "$runner" -gt 1 ] || problems+=("det_runner_mag never changes")
        if [ ${#problems[@]} -eq 0 ]; then
            echo "  PASS $name: equal, $counts"
            passed=$((passed + 1))
        else
            text=${problems[0]}
            for problem in "${problems[@]:1}"; do
                text="$text, $problem"
            done
            echo "  FAIL $name: $text ($counts)"
            failed=$((failed + 1))
        fi
    else
        if [ ${#problems[@]} -eq 0 ] && [ $different -eq 1 ]; then
            [ "$side_end" = "ok" ] && side_end="BENCH PASS"
            echo "  differ $name: $counts, $side run: $side_end"
            caught=1
        elif [ ${#problems[@]} -eq 0 ]; then
            echo "  equal $name: $counts"
        else
            echo "  not compared $name: ${problems[*]}"
        fi
    fi
    if [ $different -eq 1 ]; then
        echo "    first differences (cycle, ns, instance, pin, value), release < and $side >:"
        diff "$release_pins.sorted" "$side_pins.sorted" | grep '^[<>]' | LC_ALL=C sort -s -k2,2n | head -n 6 | \
            sed 's/^/    /'
    fi
done

echo "comparison took $(seconds_since "$began") s"
if [ -n "$bad_sed" ]; then
    if [ $caught -eq 1 ]; then
        echo "the bad copy of $detector is caught at the pins"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "the bad copy of $detector was not caught at the pins"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
