#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Checks run on every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status build/ci/times.txt
passed=0
failed=0

# Run one named step, log it, time it, and leave its status
run_step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo "$name $(( $(date +%s) - start ))" >> build/ci/times.txt
  echo $status > "build/ci/$name.status"
  return $status
}

# Judge a step by the status that it left
verdict() {
  local name=$1
  echo "=== $name"
  if [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/ci/$name.log follow)"
    tail -30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Function checks and simulations beside the flow
# The flow takes 8 threads and each design's bench and mutants 4.
run_step function make function &
{ run_step eco_sources make eco-sources && run_step function_eco make function-eco; } &
{ run_step unit make unit; run_step reset_simulation make check-reset; } &

# The flow through detailed placement, and the checks on its database
# Global placement runs without its timing-driven mode, which takes most of
# its time, and which no check that CI makes on the placement needs. Every
# make below must see the same script, or it would place again. Global
# placement leaves cells across the sensor keep-out until the detailed placer
# legalizes them, so the floorplan targets are judged on the detailed
# placement.
export GLOBAL_PLACE_TCL=flow/global_place_untimed.tcl
if run_step place make place; then
  run_step floorplan_targets make check-floorplan
  run_step early make early-place
  run_step physical_targets make check-physical
fi
wait

for name in unit place floorplan_targets early physical_targets reset_simulation \
    function eco_sources function_eco; do
  verdict $name
done
grep -h -E '^SIGNOFF|FIGURE|mutants' build/ci/function.log build/ci/function_eco.log 2>/dev/null | tail -20

echo "Step times (s):"
sort -k2 -n -r build/ci/times.txt
echo "$passed passed, $failed failed"
test "$failed" -eq 0
