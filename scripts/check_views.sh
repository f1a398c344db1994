#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_views.sh  Timing models against the block's flat timing
# ----------------------------------------------------------------------------
# Usage: check_views.sh VIEWS_DIR [CORNER...]   (corners ss tt ff by default)
set -u
cd "$(dirname "$0")/.."

views=${1:?usage: check_views.sh VIEWS_DIR [CORNER...]}
shift
corners=${*:-ss tt ff}
name=${CHECK_VIEWS_NAME:-tiering_engine}
out=${CHECK_VIEWS_OUT:-build/checks/views}
jobs=${CHECK_VIEWS_JOBS:-2}
sdc=$views/constraints/func_model.sdc

# A port's slack on the model may differ from the flat timing by at most
# this many ps. The model holds the block's own arcs at one corner, so only
# table interpolation and rounding are left. 5 ps lies below the 10 ps hold
# uncertainty and far below the errors looked for, such as the 25 ps of a
# driving cell counted into the clock or a model written at the wrong corner.
bar=${CHECK_VIEWS_BAR:-5}

# The resets are bounded by set_max_delay -ignore_clock_latency, which a
# model cannot carry, because its setup arc on a reset pin counts from the
# clock pin and so gains the block's clock latency. They are left out here
# and bounded at the chip top, as the integration notes say.
exempt="core_rst_n mgmt_rst_n"

mkdir -p "$out"
status=0

for file in "$views/$name.v" "$sdc"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  $file is missing"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Each writes OUT/SIDE_CORNER.txt; a session that fails leaves no table.
run_side() {
  local side=$1 corner=$2
  rm -f "$out/${side}_$corner.txt"
  CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_VIEWS=$views CHECK_NAME=$name \
    CHECK_SDC=$sdc CHECK_OUTPUT="$out/${side}_$corner.txt" \
    timeout 1800 sta -no_init -no_splash -exit scripts/check_views.tcl \
    > "$out/${side}_$corner.log" 2>&1
}

for corner in $corners; do
  for file in "$views/${name}_$corner.lib" "$views/${name}_${corner}_early.lib" "$views/${name}_$corner.spef"; do
    if [ ! -s "$file" ]; then
      echo "FAIL  $file is missing"
      exit 1
    fi
  done
  for side in flat model; do
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_side $side $corner &
  done
done
wait

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
for corner in $corners; do
  label=$(echo "$corner" | tr a-z A-Z)
  missing=0
  for side in flat model; do
    if [ ! -s "$out/${side}_$corner.txt" ]; then
      echo "FAIL  $label $side session wrote no slacks (see $out/${side}_$corner.log)"
      tail -5 "$out/${side}_$corner.log"
      missing=1
    fi
  done
  if [ "$missing" -ne 0 ]; then
    status=1
    continue
  fi

  awk -v bar="$bar" -v corner="$label" -v exempt="$exempt" '
    BEGIN {
      split("setup_rise setup_fall hold_rise hold_fall", kinds, " ")
      split(exempt, names, " ")
      for (i in names) skipped[names[i]] = 1
    }
    FNR == NR { flat[$1] = $0; next }
    {
      port = $1
      if (port in skipped) { left_out++; next }
      if (!(port in flat)) { printf "FAIL  %s %s is on the model only\n", corner, port; failed++; next }
      split(flat[port], reference, " ")
      seen[port] = 1
      compared++
      for (i = 1; i <= 4; i++) {
        model = $(i + 2)
        block = reference[i + 2]
        if (model == "-" && block == "-") continue
        if (model == "-" || block == "-") {
          if (++failed <= 20) {
            printf "FAIL  %s %s %s constrained on one side only: model %s, flat %s\n", corner, port, kinds[i], model, block
          }
          continue
        }
        difference = model - block
        size = difference < 0 ? -difference : difference
        if (size > worst) { worst = size; worst_at = port " " kinds[i] }
        kind = substr(kinds[i], 1, index(kinds[i], "_") - 1)
        if (!(kind in low_model) || model < low_model[kind]) low_model[kind] = model
        if (!(kind in low_flat) || block < low_flat[kind]) low_flat[kind] = block
        if (size > bar) {
          if (++failed <= 20) {
            printf "FAIL  %s %s %s slack: model %.2f ps, flat %.2f ps, %+.2f ps apart (bar %s ps)\n", \
              corner, port, kinds[i], model, block, difference, bar
          }
        }
      }
    }
    END {
      for (port in flat) if (!(port in seen) && !(port in skipped)) {
        printf "FAIL  %s %s is on the flat side only\n", corner, port
        failed++
      }
      printf "note  %s worst setup slack against the clock pin: model %.2f ps, flat %.2f ps\n", corner, low_model["setup"], low_flat["setup"]
      printf "note  %s worst hold slack against the clock pin: model %.2f ps, flat %.2f ps\n", corner, low_model["hold"], low_flat["hold"]
      printf "note  %s %d ports left out: %s\n", corner, left_out, exempt
      if (compared == 0) {
        printf "FAIL  %s no port compared\n", corner
        exit 1
      }
      if (failed) {
        printf "FAIL  %s %d port slacks differ from the flat timing by more than %s ps\n", corner, failed, bar
        exit 1
      }
      printf "pass  %s %d ports within %s ps of the flat timing, largest difference %.2f ps (%s)\n", \
        corner, compared, bar, worst, worst_at
    }
  ' "$out/flat_$corner.txt" "$out/model_$corner.txt" || status=1
done

exit $status
