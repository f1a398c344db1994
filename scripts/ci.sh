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
# The flow uses 8 threads and the bench and mutants 4, within 15 cores. The
# ECO design's checks follow the closed design's on the same 4 threads.
function_checks() {
  make function > build/ci/function.log 2>&1
  echo $? > build/ci/function.status
  { make eco-sources && make function-eco; } > build/ci/function_eco.log 2>&1
  echo $? > build/ci/function_eco.status
}

rm -f build/ci/function.status build/ci/function_eco.status
function_checks &
function_pid=$!

step unit make unit
step place make place
step floorplan_targets make check-floorplan
step early make early-place
step reset_simulation make check-reset
step physical_targets make check-physical

# Background steps, judged by the status each one left
background_step() {
  local name=$1
  echo "=== $name: $2"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
  grep -E '^SIGNOFF|FIGURE|mutants' "build/ci/$name.log" | tail -20
}

wait "$function_pid"
background_step function "make function"
background_step function_eco "make eco-sources function-eco"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
