#!/usr/bin/env bash
# Clock mux check

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MUX_BUILD:-$root/build/mux}
tree=${SOURCE_TREE:-$root}
synthesize=${SYNTHESIZE:?SYNTHESIZE must hold the synthesis command up to the netlist name}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
timing=${TIMING:-sta -no_init -exit}
seed=${MUX_SEED:-1}
switches=${MUX_SWITCHES:-200}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell
corners="slow_1p08V_125C fast_1p32V_m40C"

# Read the variant to check, and the routed loads if given
usage="usage: run_mux.sh [--expect-fail] [--loads LOAD_FILE] NAME CLOCK_MUX_SOURCE"
expect=pass
loads=""
while [ $# -gt 0 ]; do
    case $1 in
        --expect-fail) expect=fail; shift ;;
        --loads) loads=${2:?$usage}; shift 2 ;;
        *) break ;;
    esac
done
if [ -n "$loads" ] && [ ! -s "$loads" ]; then
    echo "FAIL no load file $loads"
    echo "0 passed, 1 failed"
    exit 1
fi
name=${1:?$usage}
mux_source=${2:?$usage}
work=$build/$name
mkdir -p "$work"
rm -f "$work/synth.v" "$work"/*.sdf
sources="$mux_source $tree/rtl/common/acq_scan_clock_mux.sv $root/tests/mux/mux_top.sv"

passed=0
failed=0
caught=""
total_start=$(date +%s)

# Count one step, and note a measurement that failed
record() {
    local step=$1 status=$2 log=$3 pattern=$4
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name $step"
    else
        failed=$((failed + 1))
        echo "FAIL $name $step (see $log)"
        grep -E 'FAIL|rror' "$log" | head -n 5
        if [ -n "$pattern" ] && grep -qE "$pattern" "$log"; then
            caught="$caught $step"
        fi
    fi
}

# Synthesize the wrapper
echo "synthesis of $name from $mux_source"
$synthesize "$work/synth.v" $sources > "$work/synth.log" 2>&1
status=$?
[ -s "$work/synth.v" ] || status=1
record synthesis $status "$work/synth.log" ""
if [ $status -ne 0 ]; then
    tail -n 20 "$work/synth.log"
    echo "$passed passed, $((failed + 6)) failed"
    exit 1
fi

# Write SDF and check the duty distortion at each corner
for corner in $corners; do
    echo "static timing of $name at $corner"
    log=$work/duty_$corner.log
    MUX_CORNER=$corner MUX_LIB=$kit/lib/sg13g2_stdcell_$corner.lib MUX_NETLIST=$work/synth.v \
        MUX_SDC=$root/tests/mux/mux.sdc MUX_SDF=$work/$corner.sdf MUX_LOADS=$loads \
        $timing "$root/tests/mux/mux_duty.tcl" > "$log" 2>&1
    status=$?
    grep -E '^MUX (load|path delay|duty distortion [A-Za-z0-9_]+ (ns|with))' "$log"
    grep -q "^MUX duty distortion $corner PASS" "$log" || status=1
    record "duty_$corner" $status "$log" '^MUX duty distortion .* FAIL'
done

# Simulate the netlist with SDF at each corner, and judge phases and switch times
for corner in $corners; do
    echo "simulation of $name at $corner, seed $seed"
    log=$work/sim_$corner.log
    if [ -s "$work/$corner.sdf" ]; then
        $simulate "$root/tests/mux/tb_mux.sv" "$work/synth.v" "$kit/verilog/sg13g2_stdcell.v" "$kit/verilog/sg13g2_udp.v" \
            +sdf="$work/$corner.sdf" +corner="$corner" +seed="$seed" +switches="$switches" > "$log" 2>&1
        run_status=$?
    else
        echo "no SDF for $corner" > "$log"
        run_status=1
    fi
    grep -E '^MUX (corner|path delay|shortest|[0-9]+ phases|switch to)' "$log"
    status=$run_status
    grep -q "^MUX PASS $corner" "$log" || status=1
    record "sim_$corner" $status "$log" '^MUX FAIL (short|glitch)'
    status=$run_status
    grep -q "^MUX switch time PASS $corner" "$log" || status=1
    record "switch_$corner" $status "$log" '^MUX FAIL switch time'
done

echo "mux check of $name took $(( $(date +%s) - total_start )) s"

# Turn the count around for a bad input, which must fail a measurement
if [ $expect = fail ]; then
    if [ -n "$caught" ]; then
        echo "PASS $name is rejected by:$caught"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "FAIL $name passed every measurement"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
