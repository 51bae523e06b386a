#!/bin/bash
# Protocol model checks
set -uo pipefail
cd "$(dirname "$0")/.."

models=model/murphi
work=build/model
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
passed=0
failed=0
mkdir -p "$work"

# Find rumur, installing it if this is a Debian machine run as root
if ! command -v rumur >/dev/null 2>&1; then
  if [ "$(id -u)" = 0 ] && command -v apt-get >/dev/null 2>&1; then
    echo "model: installing rumur"
    apt-get install -y rumur >"$work/apt.log" 2>&1 || apt-get update >>"$work/apt.log" 2>&1
    command -v rumur >/dev/null 2>&1 || apt-get install -y rumur >>"$work/apt.log" 2>&1
  fi
fi
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: FAIL rumur not found (apt-get install -y rumur)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "model: $(rumur --version 2>&1 | head -n 1), $threads threads, limit $limit s"

# Generate, compile and run one checker, leaving its log in $work/NAME.log
check() {
  local name=$1
  local source=$2
  echo "model: $name: generating the verifier"
  if ! rumur --threads "$threads" --deadlock-detection off --output "$work/$name.c" "$source" >"$work/$name.gen.log" 2>&1; then
    cat "$work/$name.gen.log"
    return 2
  fi
  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/$name.cc.log" 2>&1; then
    cat "$work/$name.cc.log"
    return 2
  fi
  echo "model: $name: checking (log in $work/$name.log)"
  timeout "$limit" "$work/$name" >"$work/$name.log" 2>&1
  local status=$?
  if [ "$status" = 124 ]; then
    echo "model: $name: did not finish within $limit s"
    return 3
  fi
  if grep -q 'No error found' "$work/$name.log" && [ "$status" = 0 ]; then
    return 0
  fi
  if grep -q 'error(s) found' "$work/$name.log"; then
    return 1
  fi
  echo "model: $name: verifier stopped with status $status"
  return 2
}

# Print the state count of a finished run
states() {
  grep -E '^\s*[0-9]+ states' "$1" | tail -n 1 | sed -E 's/^\s*//'
}

# Run a model as written, which must pass
clean_run() {
  local name=$1
  check "$name" "$models/$name.m"
  local status=$?
  if [ "$status" = 0 ]; then
    echo "model: $name: PASS ($(states "$work/$name.log"))"
    passed=$((passed + 1))
  else
    grep -m 3 -E 'failed|violated|undefined' "$work/$name.log"
    echo "model: $name: FAIL"
    failed=$((failed + 1))
  fi
}

# Run a model with one fault switched on, which must be rejected with its message
fault_run() {
  local name=$1
  local fault=$2
  local message=$3
  local variant="${name}_fault$fault"
  sed -E "s/^  FAULT: [0-9]+;/  FAULT: $fault;/" "$models/$name.m" >"$work/$variant.m"
  if ! grep -q "^  FAULT: $fault;" "$work/$variant.m"; then
    echo "model: $variant: FAIL the fault switch was not found"
    failed=$((failed + 1))
    return
  fi
  check "$variant" "$work/$variant.m"
  local status=$?
  if [ "$status" = 1 ] && grep -q "$message" "$work/$variant.log"; then
    echo "model: $variant: PASS rejected with \"$message\""
    passed=$((passed + 1))
  else
    echo "model: $variant: FAIL the checker did not reject it with \"$message\""
    failed=$((failed + 1))
  fi
}

# Message protocol
clean_run wla_protocol
fault_run wla_protocol 1 "stale unit from a boundary stripe"
fault_run wla_protocol 2 "waiting request bypassed too often"
fault_run wla_protocol 3 "waiting request bypassed too often"
fault_run wla_protocol 4 "payload while the lane expects a descriptor"

# Tail-LSN loop
clean_run wla_tail_loop
fault_run wla_tail_loop 1 "grant beyond buffer room"
fault_run wla_tail_loop 2 "gap in the granted LSNs"

echo "model: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
