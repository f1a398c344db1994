# ----------------------------------------------------------------------------
# floorplan.tcl  Die outline from the synthesized netlist
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage $synth_results/1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area, macros by their LEF outlines
set cell_area   0.0
set macro_area  0.0
set cells       0
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp {^(BUF|HB|TIE)} [$master getName]]} {
    incr logic_cells
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

# Outline at 2:3 whose core holds the synthesized area at the target
# utilization. The width is kept on a 0.108 um grid, so that 1.5 times it
# stays on the manufacturing grid. It is recomputed here for the report;
# the die takes the outline fixed at RTL freeze, which an ECO keeps.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect_ratio
set m $core_margin
set b [expr {2.0 * $m * (1.0 + $a)}]
set c [expr {4.0 * $m * $m - $core_target}]
set width  [expr {(($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a))}]
set width  [expr {round($width / 0.108) * 0.108}]
set height [expr {$width * $a}]
set outline_computed [format "%.3f x %.3f" $width $height]

set width  $die_width
set height $die_height
initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# One tie cell per load
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set cell [lindex [split $tie /] 0]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie
}

# The late change's hooks in each counter bank keep their names to the
# end, so that its ECO finds them. Repair would otherwise buffer and rename
# them. Each has about ten loads in one bank's loop.
set hooks 0
foreach net [$block getNets] {
  if {[string match {*counters.op_apply} [$net getName]] ||
      [string match {*counters.decrement_enable} [$net getName]]} {
    $net setDoNotTouch 1
    incr hooks
  }
}
if {$hooks != 32} {
  error "expected op_apply and decrement_enable in 16 banks, found $hooks nets"
}
# The hook buffer stays while the nets on both its sides are dont-touch.
# The cell itself is left free, since a dont-touch cell gets no supply
# connection.
set hook_cells 0
foreach inst [$block getInsts] {
  if {[string match {*counters.decrement_hook.buffer} [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 1
    incr hook_cells
  }
}
if {$hook_cells != 16} {
  error "expected a decrement_enable hook buffer in 16 banks, found $hook_cells"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "cells              %10d" $cells]
puts $report [format "logic_cells        %10d" $logic_cells]
puts $report [format "slvt_pct           %10.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "cell_area_um2      %10.1f" $cell_area]
puts $report [format "macro_area_um2     %10.1f" $macro_area]
puts $report [format "die_um             %10.3f x %.3f" $width $height]
puts $report [format "outline_52pct_um   %18s" $outline_computed]
puts $report [format "core_area_um2      %10.1f" $core_area]
puts $report [format "utilization_pct    %10.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

save_stage 2_1_floorplan
