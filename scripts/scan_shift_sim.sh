#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim.sh  Scan shift simulation of a gate-level netlist
# ----------------------------------------------------------------------------
# scripts/scan_shift_sim.sh DESIGN [CHAIN_REPORT]
# DESIGN is a netlist (.v) or a database (.odb) to write one from.
# SCAN_SIM_OUT sets the work folder.
set -u
cd "$(dirname "$0")/.."

design=${1:-}
chain_report=${2:-}
out=${SCAN_SIM_OUT:-build/checks/scan}
libraries=/opt/orfs/flow/platforms/asap7/lib/NLDM
mkdir -p "$out"

fail() {
  echo "scan sim: FAIL ($*)"
  exit 1
}

[ -n "$design" ] || fail "no netlist or database given"
[ -r "$design" ] || fail "$design is missing"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
netlist=$design
if [ "${design##*.}" = odb ]; then
  netlist=$out/netlist.v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
  openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
  [ -s "$netlist" ] || { tail -5 "$out/write_netlist.log"; fail "no netlist written from $design"; }
fi

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
export SCAN_NETLIST=$netlist
export SCAN_WORK=$out
if [ -n "$chain_report" ]; then
  export SCAN_CHAIN_REPORT=$chain_report
fi
openroad -no_init -exit scripts/scan_shift_sim.tcl > "$out/trace.log" 2>&1
grep -E '^(pass|FAIL|note|scan trace)' "$out/trace.log"
grep -q '^scan trace: PASS' "$out/trace.log" || fail "chains do not trace, see $out/trace.log"

# ----------------------------------------------------------------------------
# Cell models from the Liberty files
# ----------------------------------------------------------------------------
# The flops come out as nonblocking processes, so a clock that reaches
# one flop a few delta cycles after another cannot shift a bit twice.
# The clock gate has a state table, which Yosys skips, and has its own model.
commands=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    library=$(ls $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no TT Liberty file for $group $vt"
    commands="$commands read_liberty -ignore_miss_func $library;"
  done
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -5 "$out/cells.log"; fail "cell models not built"; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$out/scan_shift_sim.vvp" -s scan_shift_sim \
  scripts/scan_shift_sim.sv "$netlist" "$out/cells.v" "$out/physical_cells.v" \
  scripts/ICGx1_ASAP7_75t_R.sv models/*.sv \
  > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | tail -20; fail "compile error"; }

vvp -n "$out/scan_shift_sim.vvp" $(cat "$out/plusargs.txt") > "$out/scan_shift_sim.log" 2>&1
status=$?
grep -E '^(pass|FAIL|note|scan sim)' "$out/scan_shift_sim.log"

if [ $status -ne 0 ]; then
  grep -q '^scan sim: FAIL' "$out/scan_shift_sim.log" || { tail -5 "$out/scan_shift_sim.log"; fail "simulation stopped without a verdict"; }
  exit 1
fi
grep -q -x 'scan sim: PASS' "$out/scan_shift_sim.log" || fail "no verdict in $out/scan_shift_sim.log"
