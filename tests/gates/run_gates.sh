#!/usr/bin/env bash
# Clock gate hold check runner

set -u

usage() {
    echo "usage: $0 [--bad FILE SED_EXPRESSION GATE_PATTERN]"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${GATE_BUILD:-$root/build/gates}
design=${DESIGN_JSON:-$root/design.json}
tree=${SOURCE_TREE:-$root}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
parallel=${GATE_JOBS:-4}
run_seconds=${GATE_RUN_SECONDS:-600}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
gate_line='^GATE ([^ ]+) open ([0-9]+) of ([0-9]+) cycles, ([0-9]+) misses$'

fail_setup() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

bad_file=""
bad_sed=""
bad_gate=""
if [ $# -gt 0 ]; then
    [ "$1" = "--bad" ] && [ $# -eq 4 ] || usage
    bad_file=$2
    bad_sed=$3
    bad_gate=$4
    if [ -z "$bad_file" ] || [ -z "$bad_sed" ] || [ -z "$bad_gate" ]; then
        fail_setup "the bad mode needs a file, a sed expression and a gate pattern, and one of them is empty"
    fi
fi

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
mapfile -t bench_runs < <(read_list bench plusargs) || fail_setup "cannot read $design"
[ ${#design_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] && [ ${#bench_runs[@]} -gt 0 ] || \
    fail_setup "$design lists no design files, bench files or bench runs"

# Relative paths of the design list start at the project root
place() {
    case $1 in
        /*) echo "$1" ;;
        *) echo "$root/$1" ;;
    esac
}

# Make the scratch copy for the bad mode. The bad file is named within the
# source tree, which holds rtl/ of the checked design.
replaced=""
copy=""
if [ -n "$bad_file" ]; then
    target=$(cd "$tree" && realpath -m "$bad_file") || fail_setup "no source tree $tree"
    for source in "${design_files[@]}"; do
        [ "$(realpath -m "$(place "$source")")" = "$target" ] && replaced=$source
    done
    [ -n "$replaced" ] || fail_setup "$bad_file is not a design file of $design"
    original=$(place "$replaced")
    mkdir -p "$build/bad"
    copy=$build/bad/$(basename "$replaced")
    sed -e "$bad_sed" "$original" > "$copy" || fail_setup "sed failed on $replaced"

    # Require one changed or removed line in one place
    removed=$(diff "$original" "$copy" | grep -c '^<')
    added=$(diff "$original" "$copy" | grep -c '^>')
    hunks=$(diff "$original" "$copy" | grep -c '^[0-9]')
    if [ "$removed" -ne 1 ] || [ "$added" -gt 1 ] || [ "$hunks" -ne 1 ]; then
        diff "$original" "$copy" | head -n 20
        fail_setup "the copy of $replaced must differ in exactly one line, not $removed removed and $added added"
    fi
    echo "bad copy of $replaced in $copy:"
    diff "$original" "$copy"
fi

# Collect the sources
sources=()
for source in "${bench_files[@]}"; do
    sources+=("$(place "$source")")
done
for source in "${design_files[@]}"; do
    if [ "$source" = "$replaced" ]; then
        sources+=("$copy")
    else
        sources+=("$(place "$source")")
    fi
done
checks=("$root"/tests/gates/*.sv)
sources+=("${checks[@]}")

required=("$root/tests/gates/acq_gate_hold.sv" "$root/tests/gates/corr_gates.sv" "$root/tests/gates/top_gates.sv")
[ -z "$bad_file" ] && required+=("$root/tests/gates/expected_corr.tsv" "$root/tests/gates/expected_top.tsv")
libraries=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
           "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
           "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for path in "${sources[@]}" "${required[@]}" "${libraries[@]}"; do
    [ -f "$path" ] || fail_setup "missing file $path"
done

# FUNCTIONAL selects the SRAM model's untimed branch. The level's defines
# come next, then the bench's own, such as its case folder.
mapfile -t bench_defines < <(python3 -c 'import json, sys
defines = json.load(open(sys.argv[1]))["bench"].get("defines") or {}
sys.stdout.write("".join(f"{name}={value}\n" for name, value in defines.items()))' "$design") || \
    fail_setup "cannot read the bench defines of $design"
options=(+define+FUNCTIONAL)
for define in ${GATE_DEFINES:-} "${bench_defines[@]}"; do
    options+=(-D "$define")
done
[ ${#options[@]} -eq 1 ] || echo "defines: ${options[*]:1}"
for library in "${libraries[@]}"; do
    options+=(-v "$library")
done

# Clear the logs of the last check
logs=$build/runs
[ -n "$bad_file" ] && logs=$build/bad
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status
[ -z "$bad_file" ] && rm -f "$build/table.rst" "$build/table.txt"

seconds_since() {
    local milliseconds=$(( ($(date +%s%N) - $1) / 1000000 ))
    printf '%d.%03d' $((milliseconds / 1000)) $((milliseconds % 1000))
}

# Run one bench run in the background
start_run() {
    local name=$1
    shift
    rm -f "$logs/$name.log" "$logs/$name.status"
    echo "run $name started: $*"
    (
        cd "$root" || exit 1
        begin=$(date +%s%N)
        timeout --kill-after=10 "$run_seconds" $simulate "${options[@]}" "${sources[@]}" "$@" \
            < /dev/null > "$logs/$name.log" 2>&1
        status=$?
        echo "$status" > "$logs/$name.status"
        echo "run $name finished in $(seconds_since "$begin") s, exit status $status"
    ) &
}

# Start a run once fewer than the allowed number are running
queue_run() {
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    start_run "$@"
}

# Judge a finished run, and print one line on it
passed=0
failed=0

judge_run() {
    local name=$1
    local log=$logs/$name.log
    local problems=()
    local status last errors gates unparsed misses
    read -r status < "$logs/$name.status" || status=missing
    [ "$status" = "0" ] || problems+=("exit status $status")
    last=$(grep -v '^GATE ' "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] || problems+=("last bench line '$last'")
    errors=$(grep -ciE '^%?error' "$log")
    [ "$errors" -eq 0 ] || problems+=("$errors error messages")
    gates=$(grep -cE "$gate_line" "$log")
    unparsed=$(grep '^GATE' "$log" | grep -cvE "$gate_line")
    [ "$unparsed" -eq 0 ] || problems+=("$unparsed unparsed GATE lines")
    [ "$gates" -gt 0 ] || problems+=("no GATE line")
    misses=$(grep -E "$gate_line" "$log" | awk '{ sum += $(NF - 1) } END { print sum + 0 }')
    [ "$misses" -eq 0 ] || problems+=("$misses misses")
    if [ ${#problems[@]} -eq 0 ]; then
        echo "  PASS $name: BENCH PASS, $gates gates, 0 misses"
        passed=$((passed + 1))
        return 0
    fi
    local text=${problems[0]}
    for problem in "${problems[@]:1}"; do
        text="$text, $problem"
    done
    echo "  FAIL $name: $text, log in $log"
    grep -E "$gate_line" "$log" | awk '$(NF - 1) > 0' | head -n 10 | sed 's/^/    /'
    failed=$((failed + 1))
    return 1
}

# Options that every bench run of the list shares, such as the case folder
# of a patched bench, go to the check's own runs as well, and stay out of
# the run names
shared=()
read -r -a shared < <(python3 -c 'import sys
runs = [set(run.split()) for run in sys.argv[1:]]
print(" ".join(sorted(word for word in set.intersection(*runs) if not word.startswith("+test="))))' "${bench_runs[@]}")
[ ${#shared[@]} -eq 0 ] || echo "options of every bench run: ${shared[*]}"

run_name() {
    local words=() kept=() word
    read -r -a words <<< "$*"
    for word in "${words[@]}"; do
        [[ " ${shared[*]} " == *" $word "* ]] || kept+=("$word")
    done
    echo "${kept[*]}" | sed -e 's/+test=//g' -e 's/^+//' -e 's/[^A-Za-z0-9]\+/_/g' -e 's/_$//'
}

figure() {
    sed -n "s/^FIGURE $1 \([0-9.]\+\)\$/\1/p" "$2" | tail -n 1
}

began=$(date +%s%N)

# Look for a miss at the named gate on the bad copy
if [ -n "$bad_file" ]; then
    bad_runs=("+test=workload" "+test=cases")
    echo "hold check on the bad copy, runs ${bad_runs[*]}, logs in $logs"

    # Run the first one alone, so that a simulator with a compile cache
    # compiles once.
    start_run "$(run_name "${bad_runs[0]}")" "${bad_runs[0]}" "${shared[@]}"
    wait
    for plusarg in "${bad_runs[@]:1}"; do
        queue_run "$(run_name "$plusarg")" "$plusarg" "${shared[@]}"
    done
    wait

    caught=0
    for plusarg in "${bad_runs[@]}"; do
        log=$logs/$(run_name "$plusarg").log
        gates=$(grep -cE "$gate_line" "$log")
        echo "run $(run_name "$plusarg"): $gates GATE lines, last bench line '$(grep -v '^GATE ' "$log" | tail -n 1)'"
        grep -E "$gate_line" "$log" | awk '$(NF - 1) > 0' | head -n 10 | sed 's/^/    /'
        matches=$(grep -E "$gate_line" "$log" | python3 -c '
import re, sys
pattern = re.compile(".*".join(re.escape(part).replace(r"\?", ".") for part in sys.argv[1].split("*")) + r"\Z")
matched = missed = 0
for line in sys.stdin:
    words = line.split()
    if pattern.match(words[1]):
        matched += 1
        missed += int(words[-2]) > 0
print(matched, missed)' "$bad_gate")
        read -r matched missed <<< "$matches"
        echo "  $matched gates match $bad_gate, $missed of them report misses"
        [ "$missed" -gt 0 ] && caught=1
    done
    if [ $caught -eq 1 ]; then
        echo "the bad copy of $replaced is caught at $bad_gate, in $(seconds_since "$began") s"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "the bad copy of $replaced was not caught at $bad_gate, in $(seconds_since "$began") s"
    echo "0 passed, 1 failed"
    exit 1
fi

# Find the power window in a run of its own, which also fills a compile cache
echo "hold check on the RTL, ${#sources[@]} sources, logs in $logs"
start_run workload_full_rate +test=workload +full_rate_only "${shared[@]}"
wait
from_ns=$(figure power_from_ns "$logs/workload_full_rate.log")
to_ns=$(figure power_to_ns "$logs/workload_full_rate.log")
window_run=()
if [ -n "$from_ns" ] && [ -n "$to_ns" ]; then
    echo "power window $from_ns ns to $to_ns ns"
    window_run=(workload_window +test=workload +full_rate_only +gate_from_ns="$from_ns" +gate_to_ns="$to_ns"
                "${shared[@]}")
    queue_run "${window_run[@]}"
else
    echo "the bench printed no power window"
fi

# Run the locked runs. An entry of the list may hold several options.
for plusarg in "${bench_runs[@]}"; do
    read -r -a words <<< "$plusarg"
    queue_run "$(run_name "$plusarg")" "${words[@]}"
done
wait
echo "simulation took $(seconds_since "$began") s with at most $parallel runs at once"

# Judge the runs
echo "runs:"
judge_run workload_full_rate
for plusarg in "${bench_runs[@]}"; do
    judge_run "$(run_name "$plusarg")"
done
if [ ${#window_run[@]} -eq 0 ]; then
    echo "  FAIL workload_window: no power window to run in"
    failed=$((failed + 1))
else
    judge_run workload_window

    # Check the window run's figures and its gate count
    again_from=$(figure power_from_ns "$logs/workload_window.log")
    again_to=$(figure power_to_ns "$logs/workload_window.log")
    if [ "$again_from" != "$from_ns" ] || [ "$again_to" != "$to_ns" ]; then
        echo "  FAIL workload_window: its window moved to ${again_from:-none} ns to ${again_to:-none} ns"
        failed=$((failed + 1))
    fi
    count=$(grep -cE "$gate_line" "$logs/workload_window.log")
    for plusarg in "${bench_runs[@]}"; do
        other=$(grep -cE "$gate_line" "$logs/$(run_name "$plusarg").log")
        if [ "$other" -ne "$count" ]; then
            echo "  FAIL $(run_name "$plusarg"): $other GATE lines against $count in the window run"
            failed=$((failed + 1))
        fi
    done
fi

# Build the enabled-cycle table. A partition's counts follow its lane count,
# the RTL's 32 where the design sets none.
lanes=32
for define in ${GATE_DEFINES:-}; do
    case $define in
        ACQ_LANES=*) lanes=${define#ACQ_LANES=} ;;
    esac
done
mkdir -p "$build"
table=$build/table.rst
echo "enabled-cycle table in $table, at $lanes lanes:"
python3 - "$logs/workload_window.log" "$table" "${from_ns:-none}" "${to_ns:-none}" "$lanes" \
    "$root/tests/gates/expected_corr.tsv" "$root/tests/gates/expected_top.tsv" > "$build/table.txt" <<'EOF'
import os
import re
import sys

log, table, from_ns, to_ns, lanes = sys.argv[1:6]
expected_files = sys.argv[6:]
gate_line = re.compile(r"GATE (\S+) open (\d+) of (\d+) cycles, (\d+) misses\Z")


def count(text):
    # A count is a whole number, or an expression of the partition's lanes
    if not re.fullmatch(r"[0-9lanes+*/() -]+", text) or "/" in text.replace("//", ""):
        raise ValueError
    try:
        value = eval(text, {"__builtins__": {}}, {"lanes": int(lanes)})
    except (NameError, SyntaxError, ZeroDivisionError):
        raise ValueError
    if not isinstance(value, int):
        raise ValueError
    return value


def glob(pattern):
    # Brackets match themselves, since generate blocks put them in many paths.
    parts = (re.escape(part).replace(r"\?", ".") for part in pattern.split("*"))
    return re.compile(".*".join(parts) + r"\Z")


# Read the gates of the window run
gates = {}
problems = []
failed = 0
if os.path.exists(log):
    for line in open(log):
        match = gate_line.match(line.rstrip("\n"))
        if match:
            name = match.group(1)
            if name in gates:
                problems.append(f"{name} reported twice")
                failed += 1
            gates[name] = (int(match.group(2)), int(match.group(3)))

# Read the expected rows
rows = []
for path in expected_files:
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if fields[1:3] == ["min_open", "max_open"]:
            continue
        try:
            if len(fields) != 4 or not fields[0] or not fields[3].strip():
                raise ValueError
            low, high = count(fields[1]), count(fields[2])
            if low < 0 or high < low:
                raise ValueError
        except ValueError:
            problems.append(f"{os.path.basename(path)} line {number} is no pattern, min, max and reason: {text!r}")
            failed += 1
            continue
        rows.append({"pattern": fields[0], "low": low, "high": high, "regex": glob(fields[0]), "gates": 0,
                     "where": f"{os.path.basename(path)} line {number}"})

# Judge each gate against its one row
lines = []
for name in sorted(gates):
    opened, cycles = gates[name]
    share = f"{100.0 * opened / cycles:.2f}" if cycles else "none"
    matching = [row for row in rows if row["regex"].match(name)]
    for row in matching:
        row["gates"] += 1
    if len(matching) == 1:
        row = matching[0]
        expected = f"{row['low']}..{row['high']}"
        if opened < row["low"]:
            verdict = "FAIL, below"
        elif opened > row["high"]:
            verdict = "FAIL, above"
        else:
            verdict = "pass"
    else:
        expected = "none" if not matching else f"{len(matching)} rows"
        verdict = "FAIL, no row" if not matching else "FAIL, several rows"
        if matching:
            problems.append(f"{name} matches {len(matching)} rows: " + ", ".join(row["where"] for row in matching))
        else:
            problems.append(f"{name} matches no row")
    lines.append((f"``{name}``", str(opened), str(cycles), share, expected, verdict))

for row in rows:
    if row["gates"] == 0:
        lines.append((f"``{row['pattern']}``", "none", "none", "none", f"{row['low']}..{row['high']}",
                      "FAIL, no gate"))
        problems.append(f"{row['where']} ({row['pattern']}) matches no gate")
if not gates:
    problems.append("the window run printed no GATE line")
    failed += 1

passed = sum(1 for line in lines if line[-1] == "pass")
failed += len(lines) - passed

# Write the table
heading = ("gate", "open cycles", "window cycles", "open %", "expected", "verdict")
widths = [max(len(cell) for cell in column) for column in zip(heading, *lines)]
rule = "  ".join("=" * width for width in widths)
with open(table, "w") as out:
    title = "Enabled cycles of the clock gates"
    out.write(f"{title}\n{'=' * len(title)}\n\n")
    out.write(f"The counts are taken in the power window of the bench run ``+test=workload +full_rate_only``, "
              f"from {from_ns} ns to {to_ns} ns.\n\n")
    out.write(rule + "\n")
    out.write("  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for line in lines:
        out.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    if problems:
        out.write("\nProblems:\n\n")
        for problem in problems:
            out.write(f"* {problem}\n")

for line in lines:
    print(f"  {'PASS' if line[-1] == 'pass' else 'FAIL'} {line[0].strip('`')}: open {line[1]} of {line[2]} cycles, "
          f"expected {line[4]}")
for problem in problems:
    print(f"  problem: {problem}")
print(f"table: {passed} passed, {failed} failed")
EOF
table_status=$?
cat "$build/table.txt"
summary=$(tail -n 1 "$build/table.txt")
if [ $table_status -ne 0 ] || ! [[ $summary =~ ^table:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "  FAIL table: it could not be built"
    failed=$((failed + 1))
else
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
fi

echo "gate check took $(seconds_since "$began") s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
