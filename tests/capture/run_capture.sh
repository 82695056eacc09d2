#!/usr/bin/env bash
# Capture check after an idle gap

set -u

usage() {
    echo "usage: $0 [--bad]"
    exit 2
}

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CAPTURE_BUILD:-$root/build/capture}
simulate=${SIMULATE:?SIMULATE must hold the simulator command line}
python=${PYTHON:-python3}
design=${DESIGN_JSON:-$root/design.json}
# FUNCTIONAL selects the SRAM model's untimed branch.
options=${CAPTURE_OPTIONS:-+define+FUNCTIONAL}
kit=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref
cells="-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="-v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

bad=0
case $# in
    0) ;;
    1) [ "$1" = "--bad" ] || usage; bad=1 ;;
    *) usage ;;
esac

name=rtl
[ $bad -eq 1 ] && name=bad
mkdir -p "$build/$name"

# Generate the pin samples and the model's words
echo "generating the vectors in $build/vectors"
if ! "$python" "$root/tests/capture/gen_capture.py" "$build/vectors" > "$build/vectors.log" 2>&1; then
    cat "$build/vectors.log"
    echo "CAPTURE FAIL: no vectors"
    exit 1
fi
tail -n 1 "$build/vectors.log"

# Collect the RTL sources. Relative paths of the design list start at the
# project root.
sources=$("$python" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
          "$design") || { echo "cannot read $design"; echo "CAPTURE FAIL: no sources"; exit 1; }
files=()
for source in $sources; do
    case $source in
        /*) files+=("$source") ;;
        *) files+=("$root/$source") ;;
    esac
done

# Freeze the delay line outside a capture in a scratch copy of the sample input
if [ $bad -eq 1 ]; then
    original=""
    for path in "${files[@]}"; do
        [ "$(basename "$path")" = acq_sample_input.sv ] && original=$path
    done
    if [ -z "$original" ]; then
        echo "$design lists no acq_sample_input.sv"
        echo "CAPTURE FAIL: no bad copy"
        exit 1
    fi
    copy=$build/bad/acq_sample_input.sv
    perl -0pe 's/end else begin(\s+history_i\[0\] <= pin_i;)/end else if (capturing || capture_start) begin$1/' \
        "$original" > "$copy"
    if [ "$(diff "$original" "$copy" | grep -c '^<')" -ne 1 ]; then
        echo "could not freeze the delay line in $original"
        echo "CAPTURE FAIL: no bad copy"
        exit 1
    fi
    echo "the delay line of $copy shifts only while capturing:"
    diff "$original" "$copy" | grep '^[<>]'
    for index in "${!files[@]}"; do
        [ "$(basename "${files[$index]}")" = acq_sample_input.sv ] && files[$index]=$copy
    done
fi

# Fail when a source is missing
for path in "${files[@]}"; do
    if [ ! -f "$path" ]; then
        echo "missing source $path"
        echo "CAPTURE FAIL: missing source"
        exit 1
    fi
done

# Run the testbench
log=$build/$name/capture.log
echo "capture check on the $name design, ${#files[@]} design files, log in $log"
start=$(date +%s%N)
$simulate $options "$root/tests/capture/capture_tb.sv" "${files[@]}" $cells $srams "+vectors=$build/vectors" \
    > "$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
grep -E '^\[' "$log"
summary=$(grep -E '^CAPTURE (PASS|FAIL)' "$log" | tail -n 1)
echo "simulation took $milliseconds ms, exit status $status"

# Judge the run
if [ $bad -eq 0 ]; then
    if [ $status -eq 0 ] && [ "${summary%%:*}" = "CAPTURE PASS" ]; then
        echo "$summary"
        exit 0
    fi
    grep -E 'rror|atal' "$log" | head -n 10
    echo "${summary:-CAPTURE FAIL: no summary from the testbench}"
    exit 1
fi

# The bad copy must fail on word 0 of the second capture
echo "testbench: ${summary:-no summary}"
if [ $status -ne 0 ] && [ "${summary%%:*}" = "CAPTURE FAIL" ] && grep -q '^\[.*MISMATCH capture 2 word 0:' "$log"; then
    echo "the bad copy fails on word 0 of the second capture, as it must"
    exit 0
fi
echo "the bad copy was not caught"
exit 1
