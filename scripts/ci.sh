#!/bin/bash
# checks run on every landing; prints one line per step and a closing count
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# signoff ends a run with SIGNOFF PASS, OPEN or PARTIAL on success; FAIL and ERROR exit non-zero
verdict() {
    local out=$1
    shift
    signoff run "$@" --out "$out" -j 4 || return 1
}

step model python3 -m unittest discover -s model -p 'test_*.py'
step lane_unit make lane-unit
step coverage scripts/coverage.sh
step lane_function verdict build/signoff/ci_lane signoff/ilkn_lane.toml --only lock,design,bench,mutants
step top_function verdict build/signoff/ci_rx signoff/ilkn_rx.toml --only lock,design,bench,mutants
step lane_place make lane-place
step lane_place_checks make check-place-lane
step lane_early verdict build/signoff/ci_lane_early signoff/ilkn_lane.toml --early build/ilkn_lane/4_place.odb
step top_netlist make top-netlist
step top_early verdict build/signoff/ci_rx_early signoff/ilkn_rx.toml --early build/ilkn_rx/orfs/results/asap7/ilkn_rx/base/1_2_yosys.v
step floorplan_lane make check-floorplan-lane
step floorplan_demo make check-floorplan-demo
step place_demo make check-place-demo
step scan_shift_lane make scan-shift-lane SCAN_LANE_ODB=build/ilkn_lane/4_place.odb
step scan_shift_demo make scan-shift-demo SCAN_LANE_ODB=build/ilkn_lane/4_place.odb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
