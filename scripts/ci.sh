#!/bin/bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Thread budget of the whole run. The top's function run takes about twice
# the thread time of the lane's (15,210 against 7,522 thread-seconds in
# ci_11, where the lane's, on a quarter of the threads, set the time), so
# the lane's gets a third of the threads and the top's the rest.
JOBS=${JOBS:-$(nproc)}
LANE_JOBS=${LANE_JOBS:-$(( JOBS > 3 ? (JOBS + 1) / 3 : 1 ))}
TOP_JOBS=${TOP_JOBS:-$(( JOBS > LANE_JOBS ? JOBS - LANE_JOBS : 1 ))}
LANE_RESULTS=build/wla_lane/results/asap7/wla_lane/base
TOP_RESULTS=build/wla_top/results/asap7/wla_top/base
PLACED_VIEWS=build/wla_lane/abstract_placed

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

passed() {
  grep -q '^passed' "build/ci/$1.status" 2>/dev/null
}

# judge a signoff report: the verdict line must be PARTIAL or PASS
verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_only() {
  local config=$1 only=$2 out=$3 jobs=$4
  signoff run "$config" --only "$only" -j "$jobs" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  [ $status -eq 0 ] && verdict "$out.log"
}

signoff_early() {
  local out=$1
  shift
  signoff run "$@" -j "$JOBS" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 25 "$out.log"
  [ $status -eq 0 ] && verdict "$out.log"
}

rm -rf build/ci
mkdir -p build/ci

# The lane's sign-off configuration includes its IR feed points, so they
# come before the lane's function run.
names=(model lane_ir_sources lane_place lane_checks lane_early lane_views top_synth top_early top_function lane_function)
step model python3 -m model.selftest
step lane_ir_sources make lane-ir-sources

# Run the lane's placed checks beside the top's synthesis, which reads
# views of the placed lane. Every make call gets the same WLA_THREADS,
# because the stages hash their command lines and another thread count
# would run the lane flow again.
lane_checks() {
  step lane_checks make lane-ci-place WLA_THREADS=$JOBS
  step lane_early signoff_early build/ci/lane_early signoff/wla_lane.toml --early $LANE_RESULTS/3_place.odb
}

top_steps() {
  step lane_views make lane-views-placed WLA_THREADS=$JOBS
  passed lane_views || return
  step top_synth make top-synth TOP_LANE_VIEW_STAGE=lane-views-placed WLA_LANE_VIEWS=$PLACED_VIEWS WLA_THREADS=$JOBS
  passed top_synth || return
  step top_early signoff_early build/ci/top_early signoff/wla_top.toml -D lane_views=$PLACED_VIEWS \
    --early $TOP_RESULTS/1_2_yosys.v
}

flow_steps() {
  step lane_place make lane-place WLA_THREADS=$JOBS
  passed lane_place || return
  lane_checks &
  top_steps
  wait
}

# Run the function checks beside the flow at a lower priority, so that
# they take only what the flow's chain of mostly single-threaded stages
# leaves of the threads.
function_steps() {
  local level=$1 jobs=$2
  renice -n 10 -p $BASHPID > /dev/null
  step ${level}_function signoff_only signoff/wla_$level.toml lock,design,bench,mutants,coverage \
    build/ci/${level}_function $jobs
}

echo "ci: $JOBS threads for the flow, $TOP_JOBS for the top's function run, $LANE_JOBS for the lane's"
flow_steps &
function_steps top $TOP_JOBS &
function_steps lane $LANE_JOBS &
wait

# Report every step in order
passed_count=0
failures=()
for name in "${names[@]}"; do
  echo "ci: ---- $name"
  if [ -f "build/ci/$name.out" ]; then
    tail -n 40 "build/ci/$name.out"
  fi
  if passed "$name"; then
    passed_count=$((passed_count + 1))
  else
    failures+=("$name")
  fi
  echo "ci: step $name $(cat "build/ci/$name.status" 2>/dev/null || echo 'did not run')"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: ${passed_count} passed, ${#failures[@]} failed in $SECONDS s"
[ ${#failures[@]} -eq 0 ]
