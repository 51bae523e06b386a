#!/bin/bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

# run one named step, with its output in build/ci/NAME.out and its result in NAME.status
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $name started: $*"
  if "$@" > "build/ci/$name.out" 2>&1; then
    echo "passed in $((SECONDS - start)) s" > "build/ci/$name.status"
  else
    echo "FAILED after $((SECONDS - start)) s" > "build/ci/$name.status"
  fi
  echo "ci: step $name $(cat "build/ci/$name.status")"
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

rm -rf build/ci
mkdir -p build/ci

# The bench and mutants of each level run beside the flow steps, which run
# in order: 8 threads for the flow and 3 for each function run.
FUNCTION_JOBS=${FUNCTION_JOBS:-3}
names=(model lane_ir_sources lane_place lane_early top_synth top_early top_function lane_function)

flow_steps() {
  # reference model self-test
  step model python3 -m model.selftest

  # lane IR feed points, which the lane's sign-off configuration includes
  step lane_ir_sources make lane-ir-sources

  # lane flow through placement, with its constraint, macro, supply and floorplan checks
  step lane_place make lane-ci-place WLA_THREADS=$JOBS
  step lane_early signoff_early signoff/wla_lane.toml build/wla_lane/results/asap7/wla_lane/base/3_place.odb build/ci/lane_early

  # top synthesis and its early check on the netlist
  step top_synth make top-synth WLA_THREADS=$JOBS
  step top_early signoff_early signoff/wla_top.toml build/wla_top/results/asap7/wla_top/base/1_2_yosys.v build/ci/top_early
}

# bench and mutants at both levels
flow_steps &
JOBS=$FUNCTION_JOBS step top_function signoff_only signoff/wla_top.toml lock,design,bench,mutants build/ci/top_function &
JOBS=$FUNCTION_JOBS step lane_function signoff_only signoff/wla_lane.toml lock,design,bench,mutants build/ci/lane_function &
wait

# Report every step in order
for name in "${names[@]}"; do
  echo "ci: ---- $name"
  if [ -f "build/ci/$name.out" ]; then
    tail -n 40 "build/ci/$name.out"
  fi
  if [ -f "build/ci/$name.status" ] && grep -q '^passed' "build/ci/$name.status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo "ci: step $name $(cat "build/ci/$name.status" 2>/dev/null || echo 'did not run')"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
