#!/bin/bash
# checks of every landing; each step's verdict is counted and the last line
# gives the totals
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 15 "$log"
  fi
}


# a constraint that matches no object is an error, in every layout stage
no_unmatched_constraints() {
  ! grep -H -E "not found" build/ofb_lane/[0-9]_*.log
}

step function signoff run signoff/ofb_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/function_top
step unit_tests make -s unit-tests
step short_edge_cases make -s short-edges-test
step lane_placed make -s place-ofb_lane
step lane_constraints no_unmatched_constraints
step lane_equivalence make -s eqcheck-lane-placed
step lane_layout make -s check-layout-ofb_lane
step lane_early signoff run signoff/ofb_lane.toml --early build/ofb_lane/6_global_place.def --out build/ci/early_lane
step top_synthesis make -s synth-top
step top_early signoff run signoff/ofb_top.toml --early build/ofb_top/synth.v --out build/ci/early_top

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
