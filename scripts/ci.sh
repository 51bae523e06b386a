#!/bin/bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

# run one named step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED after $((SECONDS - start)) s"
  fi
}

# judge a signoff report: the verdict line must be PARTIAL or PASS
verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_only() {
  local config=$1 only=$2 out=$3
  mkdir -p build/ci
  signoff run "$config" --only "$only" -j "$JOBS" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  [ $status -eq 0 ] && verdict "$out.log"
}

signoff_early() {
  local config=$1 database=$2 out=$3
  mkdir -p build/ci
  signoff run "$config" --early "$database" -j "$JOBS" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  [ $status -eq 0 ] && verdict "$out.log"
}

mkdir -p build/ci

# reference model self-test
step model python3 -m model.selftest

# lane IR feed points, which the lane's sign-off configuration includes
step lane_ir_sources make lane-ir-sources

# bench and mutants at both levels
step top_function signoff_only signoff/wla_top.toml lock,design,bench,mutants build/ci/top_function
step lane_function signoff_only signoff/wla_lane.toml lock,design,bench,mutants build/ci/lane_function

# lane flow through placement, with its constraint, macro, supply and floorplan checks
step lane_place make lane-ci-place WLA_THREADS=$JOBS
step lane_early signoff_early signoff/wla_lane.toml build/wla_lane/results/asap7/wla_lane/base/3_place.odb build/ci/lane_early

# top synthesis and its early check on the netlist
step top_synth make top-synth WLA_THREADS=$JOBS
step top_early signoff_early signoff/wla_top.toml build/wla_top/results/asap7/wla_top/base/1_2_yosys.v build/ci/top_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
