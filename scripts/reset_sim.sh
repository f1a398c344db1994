#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_sim.sh  Four-state reset simulation in Icarus
# ----------------------------------------------------------------------------
# scripts/reset_sim.sh [file.sv ...]
# Each file given replaces the RTL file that defines the same module.
# RESET_SIM_OUT sets the work folder, RESET_SIM_DESIGN the design
# description (design.json by default).
set -u
cd "$(dirname "$0")/.."

out=${RESET_SIM_OUT:-build/checks/reset}
mkdir -p "$out"

fail() {
  echo "reset sim: FAIL ($*)"
  exit 1
}

# RTL in the order of the design description
design=${RESET_SIM_DESIGN:-design.json}
[ -r "$design" ] || fail "$design is missing"
sources=$(sed -n 's/^ *"\([^"]*rtl\/[^"]*\.sv\)",\{0,1\}$/\1/p' "$design")
[ -n "$sources" ] || fail "no RTL files listed in $design"
for file in $sources models/*.sv scripts/ICGx1_ASAP7_75t_R.sv scripts/BUFx2_ASAP7_75t_R.sv "$@"; do
  [ -r "$file" ] || fail "$file is missing"
done

# Replacement modules
for replacement in "$@"; do
  for module in $(sed -n 's/^ *module \+\([A-Za-z_0-9]\+\).*/\1/p' "$replacement"); do
    replaced=$(grep -l "^ *module \+$module\b" $sources)
    [ -n "$replaced" ] || fail "$replacement defines $module, which no RTL file does"
    sources=$(echo "$sources" | grep -v -x -F "$replaced")
    echo "reset sim: $replaced replaced by $replacement"
  done
done

# Compile and run
iverilog -g2012 -o "$out/reset_sim.vvp" -s reset_sim \
  scripts/reset_sim.sv $sources "$@" models/*.sv scripts/ICGx1_ASAP7_75t_R.sv scripts/BUFx2_ASAP7_75t_R.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile error"; }

vvp -n "$out/reset_sim.vvp" > "$out/reset_sim.log" 2>&1
status=$?
grep -E '^(pass|FAIL|note|reset sim)' "$out/reset_sim.log"

if [ $status -ne 0 ]; then
  grep -q '^reset sim: FAIL' "$out/reset_sim.log" || { tail -5 "$out/reset_sim.log"; fail "simulation stopped without a verdict"; }
  exit 1
fi
grep -q -x 'reset sim: PASS' "$out/reset_sim.log" || fail "no verdict in $out/reset_sim.log"
