#!/usr/bin/env bash
# Four-state reset check runner

set -u

usage() {
    echo "usage: $0 [--expect-fail OUTPUT] [--replace FILE]... rtl|netlist"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_BUILD:-$root/build/reset}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
design=${DESIGN_JSON:-$root/design.json}
netlists=${RESET_NETLISTS:-$root/build/burwell_acq/synth.v $root/build/acq_corr/synth.v}
rtl_options=${RTL_OPTIONS:-}
netlist_options=${NETLIST_OPTIONS:-}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
cells="-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

expect=""
replacements=()
while [ $# -gt 1 ]; do
    case $1 in
        --expect-fail) expect=$2; shift 2 ;;
        --replace) replacements+=("$2"); shift 2 ;;
        *) usage ;;
    esac
done
[ $# -eq 1 ] || usage
level=$1

# Collect the sources of the level. Relative paths of the design list start
# at the project root.
case $level in
    rtl)
        sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                  "$design") || { echo "cannot read $design"; echo "0 passed, 1 failed"; exit 1; }
        files=()
        for source in $sources; do
            case $source in
                /*) path=$source ;;
                *) path=$root/$source ;;
            esac
            for replacement in "${replacements[@]}"; do
                if [ "$(basename "$replacement")" = "$(basename "$source")" ]; then
                    echo "using $replacement in place of $source"
                    path=$replacement
                fi
            done
            files+=("$path")
        done
        options=$rtl_options
        ;;
    netlist)
        read -r -a files <<< "$netlists"
        options=$netlist_options
        ;;
    *)
        usage
        ;;
esac

# Fail when a source is missing
for path in "${files[@]}"; do
    if [ ! -f "$path" ]; then
        echo "missing source $path"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

name=$level
[ -n "$expect" ] && name=$level-bad
log=$build/$name.log
mkdir -p "$build"

# Run the testbench
echo "reset check on the $level, $((${#files[@]})) design files, log in $log"
start=$(date +%s%N)
$simulate $options "$root/tests/reset/reset_tb.sv" "${files[@]}" $cells $srams > "$log" 2>&1
status=$?
seconds=$(( ($(date +%s%N) - start) / 1000000 ))
grep -E '^\[|^  (PASS|FAIL)' "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
echo "simulation took $seconds ms, exit status $status, summary: ${summary:-none}"

# Judge the run
clean=0
if [ $status -eq 0 ] && [ -n "$summary" ] && [ "${summary##*, }" = "0 failed" ]; then
    clean=1
fi

if [ -z "$expect" ]; then
    if [ $clean -eq 1 ]; then
        echo "1 passed, 0 failed"
        exit 0
    fi
    grep -E 'rror|atal' "$log" | head -n 10
    echo "0 passed, 1 failed"
    exit 1
fi

# A bad design must fail, and on the named output
if [ $clean -eq 0 ] && [ -n "$summary" ] && grep -qE "^  FAIL $expect " "$log"; then
    echo "the bad design fails on $expect as expected"
    echo "1 passed, 0 failed"
    exit 0
fi
echo "the bad design was not caught on $expect"
echo "0 passed, 1 failed"
exit 1
