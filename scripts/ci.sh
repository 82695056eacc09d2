#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
started=$(date +%s)

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "ci: $name ..."
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name PASS ($(( $(date +%s) - begin )) s)"
  else
    failed=$((failed + 1))
    echo "ci: $name FAIL ($(( $(date +%s) - begin )) s), see build/ci/$name.log"
    tail -15 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Reference model self-checks, with the default thresholds flag
step model python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/default_thresh/test_default_thresh.py

# The cases generated again by the model, and one changed expected word
step cases make cases
step cases-bad make cases-bad

# Record checks of the hand-off GDS on small synthetic files
step views-gds python3 -m pytest -q tests/test_views_gds.py

# Power split by group, the merge of clock gate copies and the cell classes,
# on small files
step power-groups python3 -m pytest -q -p no:cacheprovider tests/test_power_groups.py
step gate-copies python3 -m pytest -q -p no:cacheprovider tests/test_merge_gate_copies.py
step cell-classes python3 -m pytest -q -p no:cacheprovider tests/test_cell_classes.py
step unit-area python3 -m pytest -q -p no:cacheprovider tests/test_unit_area.py

# Lay out the 40-lane partition and synthesize its top in the background,
# for the derivative top's early check below
make abstract-acq_corr_l40 synth-burwell_acq_l40 THREADS=4 > build/ci/derivative-layout.log 2>&1 &
derivative_layout=$!

# Sign-off lock, design, testbench, coverage and mutants of each level
checks=lock,design,bench,coverage,mutants
step signoff-acq_corr signoff run signoff/acq_corr.toml --only $checks -j 12
step signoff-burwell_acq signoff run signoff/burwell_acq.toml --only $checks -j 12

# Lock, design and testbench of the 40-lane derivative's levels
step signoff-acq_corr_l40 signoff run signoff/acq_corr_l40.toml --only lock,design,bench -j 12 --out build/signoff/ci_acq_corr_l40
step signoff-burwell_acq_l40 signoff run signoff/burwell_acq_l40.toml --only lock,design,bench -j 12 --out build/signoff/ci_burwell_acq_l40

# Search edge flags at every lane count, their bad copies, and the top's
# 256-hypothesis searches with the peak at the end of the code
step edge-unit make edge-unit
step edge-unit-bad make edge-unit-bad
step bench-edge256 make bench-edge256
step bench-edge256-bad make bench-edge256-bad

# Searches on the ratio threshold, and the multiply with bit 0 read inverted
step bench-ratio make bench-ratio
step bench-ratio-bad make bench-ratio-bad

# The 40-lane derivative's 256-hypothesis searches, ratio case and full
# searches through the top, each with its bad inputs
step bench-edge256-l40 make bench-edge256-l40
step bench-edge256-l40-bad make bench-edge256-l40-bad
step bench-ratio-l40 make bench-ratio-l40
step bench-ratio-l40-bad make bench-ratio-l40-bad
step bench-full-count-l40 make bench-full-count-l40
step bench-full-count-l40-bad make bench-full-count-l40-bad
step bench-past-end-l40 make bench-past-end-l40
step bench-past-end-l40-bad make bench-past-end-l40-bad

# Full searches at 32 lanes, and the reset runs of both products with their
# bad copies of the FIFO link and the configuration port's reset
step bench-full-count make bench-full-count
step bench-full-count-bad make bench-full-count-bad
step bench-resets make bench-resets
step bench-resets-bad make bench-resets-bad
step bench-resets-l40 make bench-resets-l40
step bench-resets-l40-bad make bench-resets-l40-bad

# The FIFO link rules over every reset and clock edge order, and release
# 1.8's rules, which must deadlock
step link-model make link-model
step link-model-bad make link-model-bad

# The strict antenna deck on a wire far over the ratio limit
step antenna-strict-bad make antenna-strict-bad DECK_THREADS=2

# Partition unit test
step unit make unit

# SRAM wrapper's read data held over writes, and a read enable held high
step sram-unit make sram-unit
step sram-unit-bad make sram-unit-bad

# Clock gate hold checks in every locked bench run, and a dropped enable term
step gate-check make gate-check
step gate-check-bad make gate-check-bad
step gate-check-test-enable make gate-check-test-enable

# Squarer over every stored sum, magnitudes through the detector, and the
# detector's pins against release 1.3's detector, each with its bad case
step detect-square make detect-square
step detect-square-bad make detect-square-bad
step detect-compare make detect-compare
step detect-compare-bad make detect-compare-bad

# Capture after an idle gap against the model, and the frozen delay line
step capture make capture
step capture-bad make capture-bad

# Clock mux duty and switches, and its bad copies
step mux make mux
step mux-bad make mux-bad

# Partition through placement, with its checks
step place-acq_corr make place-acq_corr
step equiv-acq_corr make equiv-acq_corr
step floorplan-acq_corr make check-floorplan-acq_corr
step floorplan-bad make check-floorplan-bad
step spares-acq_corr make check-spares SPARE_STAGE=placed SPARE_LEVELS=acq_corr
step spares-bad-acq_corr make check-spares-bad SPARE_STAGE=placed SPARE_LEVELS=acq_corr

# Constraints of every level before routing
step early-acq_corr make early-acq_corr
step early-burwell_acq make early-burwell_acq

# The derivative's levels on their synthesized netlists, once the background
# layout of its partition is done, and that partition's floorplan
step derivative-layout wait $derivative_layout
step early-acq_corr_l40 make early-acq_corr_l40
step early-burwell_acq_l40 make early-burwell_acq_l40
step floorplan-acq_corr_l40 make check-floorplan-acq_corr_l40

# Four-state reset on the RTL and the synthesized netlists
step reset-x make reset-x
step reset-x-bad make reset-x-bad

echo "ci: $(( $(date +%s) - started )) s in all"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
