#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

# Run one named step, log it, and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Function checks beside the flow
# The flow uses 8 threads and the bench and mutants 4, within 15 cores.
make function > build/ci/function.log 2>&1 &
function_pid=$!

step unit make unit
step place make place
step floorplan_targets make check-floorplan
step early make early-place
step reset_simulation make check-reset
step physical_targets make check-physical

echo "=== function: make function"
if wait "$function_pid"; then
  echo "PASS function"
  passed=$((passed + 1))
else
  echo "FAIL function (last lines of build/ci/function.log follow)"
  tail -30 build/ci/function.log
  failed=$((failed + 1))
fi
grep -E '^SIGNOFF|FIGURE|mutants' build/ci/function.log | tail -20

echo "$passed passed, $failed failed"
test "$failed" -eq 0
