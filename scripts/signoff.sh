#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Rebuild to GDS, sign off, and run the own checks
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff_steps
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/signoff_steps/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of build/signoff_steps/$name.log follow)"
    tail -30 "build/signoff_steps/$name.log"
    failed=$((failed + 1))
  fi
}

# The design to GDS. Nothing after it can run without it.
step layout make gds final-report
if [ "$failed" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# Sign-off, every check in both modes and at every corner
step signoff signoff run signoff/tiering_engine.toml -j 8 ${SIGNOFF_ARGS:-}
grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF|^figures' build/signoff_steps/signoff.log

# Own checks on the final database
final="CHECKS_DB=build/flow/6_final.odb CHECKS_TREE=required"
step scan_shift make check-scan $final
step reset_simulation make check-reset
step floorplan_targets env CHECK_DB=build/flow/6_final.odb \
  CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
  openroad -no_init -exit scripts/check_floorplan.tcl
step physical_targets make check-physical $final
step bank_loop make check-bank-loop $final
step bad_inputs make check-bad-inputs $final

# Hand-off views
step views make views
step views_check make check-views

# ----------------------------------------------------------------------------
# Late change, as an ECO on the closed database
# ----------------------------------------------------------------------------
closed_failed=$failed
step eco_layout make eco
if [ "$failed" -eq "$closed_failed" ]; then
  step eco_signoff signoff run signoff/tiering_engine_eco.toml -j 8 ${SIGNOFF_ARGS:-}
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF|^figures' build/signoff_steps/eco_signoff.log

  eco="CHECKS_DB=build/eco/6_final.odb CHECKS_TREE=required CHECKS_BUILD=build/checks_eco"
  eco="$eco CHECKS_CHAINS=build/eco/reports/scan_chains.txt"
  step eco_scan_shift make check-scan $eco
  step eco_reset_simulation env RESET_SIM_DESIGN=eco/design.json make check-reset CHECKS_BUILD=build/checks_eco
  step eco_floorplan_targets env CHECK_DB=build/eco/6_final.odb \
    CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
  step eco_physical_targets make check-physical $eco
  step eco_bank_loop make check-bank-loop $eco \
    CHECKS_LOOP_SPEF=build/signoff/tiering_engine-eco/parasitics/SS.spef
  step eco_views make views-eco
  step eco_views_check make check-views-eco
fi

echo "$passed passed, $failed failed"
test "$failed" -eq 0
