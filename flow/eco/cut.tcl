# ----------------------------------------------------------------------------
# cut.tcl  Gates of the late change, cut at the kept nets
# ----------------------------------------------------------------------------
# Run by yosys -c. Each bank's copy of the patched counter_bank is reduced
# to what drives the new registers and decrement_allowed, with op_apply and
# decrement_enable cut into inputs, and mapped with the closed design's
# cells. A full synthesis maps the same logic through op_apply's and
# decrement_enable's own fan-in (about 220 gates a bank), which an ECO on
# the closed database cannot take.
source flow/eco/settings.tcl

foreach variable {ECO_RTL ECO_CUT} {
  if {![info exists ::env($variable)]} {
    error "eco cut: $variable is not set"
  }
}
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libraries {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
set flop_library [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*]] 0]
set macros {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256}

set sources [list $::env(ECO_RTL)/tiering_pkg.sv]
foreach file [lsort [glob $::env(ECO_RTL)/*.sv]] {
  if {[file tail $file] ne "tiering_pkg.sv"} {
    lappend sources $file
  }
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $pattern
}
set abc_libraries {}
foreach library $libraries {
  lappend abc_libraries -liberty $library
}
file mkdir $::env(ECO_CUT)

# Cells and macros as black boxes, read once
foreach library $libraries {
  yosys read_liberty -lib -overwrite $library
}
foreach macro $macros {
  yosys read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}
yosys design -save cells

for {set bank 0} {$bank < $eco_banks} {incr bank} {
  yosys design -load cells
  set blackboxes {}
  foreach macro $macros {
    lappend blackboxes --blackboxed-module $macro
  }
  yosys read_slang -D SYNTHESIS --compat=vcs --ignore-assertions \
    --top counter_bank -G BANK=$bank {*}$blackboxes {*}$sources
  yosys hierarchy -top counter_bank
  yosys proc
  yosys flatten
  yosys opt_clean

  # Cut points and the only outputs left. Memories and macros are taken
  # out, since they have no outputs to lose and would keep their fan-in.
  yosys expose -cut w:op_apply w:decrement_enable w:bank_clk
  yosys delete -output
  yosys delete {t:$mem*} {*}[lmap macro $macros {string cat t: $macro}]
  yosys expose w:decrement_lfsr w:decrement_allowed
  yosys select -set cone o:* %ci*
  yosys delete c:* @cone %d
  yosys opt_clean -purge
  yosys opt -full

  # Mapping as in the closed design's synthesis: one flop per bit, named
  # by its bit, on the kit's QN-only flop
  yosys techmap
  yosys opt
  yosys splitnets
  yosys dfflegalize -cell {$_DFF_P_} 01
  yosys rename -wire {t:$_DFF_P_}
  yosys dfflibmap -liberty $flop_library {*}$dont_use
  yosys abc {*}$abc_libraries {*}$dont_use -D 1000
  yosys opt_clean -purge
  yosys stat
  yosys write_blif -gates -impltf $::env(ECO_CUT)/bank$bank.blif
}
