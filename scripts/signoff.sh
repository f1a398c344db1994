#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Rebuild to GDS, sign off, and run the own checks
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

steps=build/signoff_steps
rm -rf $steps
mkdir -p $steps

# Each step's verdict is a line in results.txt, so that the two levels below
# can run as separate processes and still be counted together.
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "$steps/$name.log" 2>&1; then
    echo "PASS $name"
    echo "PASS $name" >> $steps/results.txt
  else
    echo "FAIL $name (last lines of $steps/$name.log follow)"
    tail -30 "$steps/$name.log"
    echo "FAIL $name" >> $steps/results.txt
  fi
}

summary() {
  local passed failed
  passed=$(grep -c '^PASS ' $steps/results.txt)
  failed=$(grep -c '^FAIL ' $steps/results.txt)
  echo "$passed passed, $failed failed"
  test "$failed" -eq 0
}

# The design to GDS. Nothing after it can run without it.
step layout make gds final-report
if grep -q '^FAIL ' $steps/results.txt; then
  summary
  exit 1
fi

# ----------------------------------------------------------------------------
# Closed design
# ----------------------------------------------------------------------------
# Each level's sign-off takes seven threads, so that the late change's flow
# or sign-off beside it keeps the machine's 15 cores busy. The own checks
# beside them take one or two threads more while make eco runs.
closed_level() {
  # Sign-off runs beside the own checks and views, none of which reads its
  # output but the bank loop check, which comes after it.
  step signoff signoff run signoff/tiering_engine.toml -j 7 ${SIGNOFF_ARGS:-} &
  local signoff_pid=$!

  final="CHECKS_DB=build/flow/6_final.odb CHECKS_TREE=required"
  step scan_shift make check-scan $final
  step reset_simulation make check-reset
  step floorplan_targets env CHECK_DB=build/flow/6_final.odb \
    CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
  step physical_targets make check-physical $final

  # check-bad-inputs and views renew the flow's content stamps, as make eco
  # does, and two make processes must not write them at once: they wait
  # for the late change's layout to end.
  while [ ! -e $steps/eco_layout.done ]; do
    sleep 20
  done
  step bad_inputs make check-bad-inputs $final
  step views make views
  step views_check make check-views
  touch $steps/closed_views.done

  wait $signoff_pid
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF|^figures' $steps/signoff.log
  step bank_loop make check-bank-loop $final
}

# ----------------------------------------------------------------------------
# Late change, as an ECO on the closed database
# ----------------------------------------------------------------------------
eco_level() {
  step eco_layout make eco
  touch $steps/eco_layout.done
  if grep -q '^FAIL eco_layout' $steps/results.txt; then
    return
  fi
  # Sign-off runs beside the own checks and views, none of which reads its
  # output but the bank loop check, which comes after it.
  step eco_signoff signoff run signoff/tiering_engine_eco.toml -j 7 ${SIGNOFF_ARGS:-} &
  local signoff_pid=$!

  eco="CHECKS_DB=build/eco/6_final.odb CHECKS_TREE=required CHECKS_BUILD=build/checks_eco"
  eco="$eco CHECKS_CHAINS=build/eco/reports/scan_chains.txt"
  step eco_scan_shift make check-scan $eco
  step eco_reset_simulation env RESET_SIM_DESIGN=eco/design.json make check-reset CHECKS_BUILD=build/checks_eco
  step eco_floorplan_targets env CHECK_DB=build/eco/6_final.odb \
    CHECK_FLOORPLAN_DB=build/flow/2_1_floorplan.odb \
    openroad -no_init -exit scripts/check_floorplan.tcl
  step eco_physical_targets make check-physical $eco

  # make views and views-eco both renew the flow's content stamps, which two
  # make processes must not write at once: the ECO's views wait for the
  # closed design's.
  while [ ! -e $steps/closed_views.done ]; do
    sleep 20
  done
  step eco_views make views-eco
  step eco_views_check make check-views-eco

  wait $signoff_pid
  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF|^figures' $steps/eco_signoff.log
  # The change's gate takes the 60 ps kept for it, so the loop is held at
  # 0 ps here (specification, Bank Loop Room)
  step eco_bank_loop env LOOP_SLACK=0 make check-bank-loop $eco \
    CHECKS_LOOP_SPEF=build/signoff/tiering_engine-eco/parasitics/SS.spef
}

# The two levels share only the closed database, which neither writes. The
# late change's output is printed once its level ends.
eco_level > $steps/eco_level.out 2>&1 &
eco_pid=$!
closed_level
wait $eco_pid
cat $steps/eco_level.out
summary
