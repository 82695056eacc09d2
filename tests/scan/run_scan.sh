#!/usr/bin/env bash
# Scan shift check runner

set -u

usage() {
    echo "usage: $0 [--expect-fail CHAIN] [--partition-netlist FILE] partition|top..."
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
python=${PYTHON:-python3}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
cell_model=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sram_model=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
models=(-v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$cell_model"
        -v "$sram_model" -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

levels=${LEVEL_BUILD:-$root/build}

# The levels, their modules, chain counts and defines, and the copies of the
# partition in the top, in the order of their chains
partition_level=${SCAN_PARTITION_LEVEL:?SCAN_PARTITION_LEVEL must name the partition level}
top_level=${SCAN_TOP_LEVEL:?SCAN_TOP_LEVEL must name the top level}
partition_cell=${SCAN_PARTITION_CELL:?SCAN_PARTITION_CELL must name the partition module}
top_cell=${SCAN_TOP_CELL:?SCAN_TOP_CELL must name the top module}
partition_chains=${SCAN_PARTITION_CHAINS:?SCAN_PARTITION_CHAINS must give the partition chains}
top_chains=${SCAN_TOP_CHAINS:?SCAN_TOP_CHAINS must give the top chains}
read -r -a copies <<< "${SCAN_COPIES:?SCAN_COPIES must list the partition copies}"
read -r -a partition_defines <<< "${SCAN_PARTITION_DEFINES:-}"
read -r -a top_defines <<< "${SCAN_TOP_DEFINES:-}"

results() {
    echo "$levels/$1/orfs/results/ihp-sg13g2/$1/base"
}
stitch_log() {
    echo "$levels/$1/orfs/logs/ihp-sg13g2/$1/base/3_3_place_gp.log"
}
partition_netlist=${SCAN_PARTITION_NETLIST:-$(results "$partition_level")/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-$(results "$top_level")/6_final.v}

expect=""
while [ $# -gt 1 ] && [ "${1#--}" != "$1" ]; do
    case $1 in
        --expect-fail) expect=$2; shift 2 ;;
        --partition-netlist) partition_netlist=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ $# -ge 1 ] || usage
mkdir -p "$build"
total_passed=0
total_failed=0
bad_caught=0

run_level() {
    local level=$1 top chains netlists logs defines name log expect_file start trace_status sim_status summary shifted
    local define chain_options=()

    # Pick the netlists, the stitch logs by module and the defines of the level
    case $level in
        partition)
            top=$partition_cell
            chains=$partition_chains
            netlists=("$partition_netlist")
            logs=("$partition_cell=$(stitch_log "$partition_level")")
            defines=(+define+SCAN_PARTITION)
            for define in "${partition_defines[@]}"; do
                defines+=(-D "$define")
            done
            ;;
        top)
            top=$top_cell
            chains=$top_chains
            netlists=("$partition_netlist" "$top_netlist")
            logs=("$partition_cell=$(stitch_log "$partition_level")" "$top_cell=$(stitch_log "$top_level")")
            defines=()
            for define in "${top_defines[@]}"; do
                defines+=(-D "$define")
            done
            chain_options=(--block-chains "$partition_chains")
            for copy in "${copies[@]}"; do
                chain_options+=(--copy "$copy")
            done
            ;;
        *)
            usage
            ;;
    esac
    for path in "${netlists[@]}" "${logs[@]#*=}"; do
        if [ ! -f "$path" ]; then
            echo "missing $path"
            total_failed=$((total_failed + 1))
            return
        fi
    done
    name=$level
    [ -n "$expect" ] && name=$level-bad
    log=$build/$name.log
    expect_file=$build/$name.expect
    start=$(date +%s)

    # Trace the chains in the netlists
    local trace_options=(--top "$top" --chains "$chains" "${chain_options[@]}" --expect "$expect_file"
                         --cells "$cell_model" --cells "$sram_model")
    for item in "${logs[@]}"; do
        trace_options+=(--stitch-log "$item")
    done
    for path in "${netlists[@]}"; do
        trace_options+=(--netlist "$path")
    done
    echo "scan chain trace of the $level, $chains chains"
    $python "$root/tests/scan/trace_chains.py" "${trace_options[@]}" | tee "$build/$name.trace"
    trace_status=${PIPESTATUS[0]}
    if [ ! -s "$expect_file" ]; then
        echo "the trace wrote no chain lengths"
        total_failed=$((total_failed + 1))
        return
    fi

    # Shift the patterns through the netlists
    echo "scan shift on the $level, log in $log"
    rm -f "$log"
    $simulate "${defines[@]}" "+expect=$expect_file" "$root/tests/scan/scan_tb.sv" "${netlists[@]}" "${models[@]}" 2>&1 \
        | tee "$log" | grep --line-buffered -E '^(shifting|cycle|chain)'
    sim_status=${PIPESTATUS[0]}
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    echo "$level: trace exit $trace_status, simulation exit $sim_status, ${summary:-no summary}, $(( $(date +%s) - start )) s"
    if [ -z "$summary" ]; then
        grep -E 'rror|atal' "$log" | head -n 10
        total_failed=$((total_failed + 1))
        return
    fi

    # The bench must have shifted every chain of the level
    shifted=$(sed -n 's/^shifting \([0-9]*\) chains .*/\1/p' "$log" | head -n 1)
    if [ "$shifted" != "$chains" ]; then
        echo "$level: the testbench shifted ${shifted:-no} chains, the level has $chains"
        total_failed=$((total_failed + 1))
    fi
    total_passed=$((total_passed + ${summary%% *}))
    total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
    if [ $trace_status -ne 0 ] && [ "${summary##*, }" = "0 failed" ]; then
        total_failed=$((total_failed + 1))
    fi
    if [ $sim_status -ne 0 ] && [ "${summary##*, }" = "0 failed" ]; then
        total_failed=$((total_failed + 1))
    fi

    # A broken chain must fail in the simulation, and no other chain
    if [ -n "$expect" ] && [ "$(grep -cE '^chain [0-9]+: .*FAIL$' "$log")" -eq 1 ] &&
        grep -qE "^chain $expect: measured none, .*FAIL$" "$log"; then
        bad_caught=1
    fi
}

for level in "$@"; do
    run_level "$level"
done

if [ -z "$expect" ]; then
    echo "$total_passed passed, $total_failed failed"
    [ $total_failed -eq 0 ]
    exit
fi
if [ $bad_caught -eq 1 ]; then
    echo "chain $expect fails on the broken netlist, and no other chain, as expected"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "the broken chain $expect was not caught alone"
echo "0 passed, 1 failed"
exit 1
