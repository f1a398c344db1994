# ----------------------------------------------------------------------------
# keepout.tcl  Thermal sensor keep-out
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 2_3_pin_place]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Keep-out box in um and in database units
set centre_x [expr {[lindex $keepout_centre 0] * [$die dx] / $dbu}]
set centre_y [expr {[lindex $keepout_centre 1] * [$die dy] / $dbu}]
set left     [expr {$centre_x - $keepout_size / 2.0}]
set bottom   [expr {$centre_y - $keepout_size / 2.0}]
set right    [expr {$centre_x + $keepout_size / 2.0}]
set top      [expr {$centre_y + $keepout_size / 2.0}]

# The top and bottom are moved out to the middle of a row. A rail that ran
# closer than its spacing to the blockage would otherwise be cut there and
# leave the cells beside it unpowered.
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set bottom [expr {$core_bottom + (floor(($bottom - $core_bottom) / $row_height - 0.5) + 0.5) * $row_height}]
set top    [expr {$core_bottom + (ceil(($top - $core_bottom) / $row_height - 0.5) + 0.5) * $row_height}]
set box [list \
  [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
lassign $box x1 y1 x2 y2

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    error "macro [$inst getName] lies in the keep-out"
  }
}

# No cells
create_blockage -region [list $left $bottom $right $top]

# No wires or vias on M1 to M5
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows are split around the keep-out, so that no rail, tap or filler is
# drawn inside it.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {![overlaps $row_box $x1 $y1 $x2 $y2]} {
    continue
  }
  set name     [$row getName]
  set site     [$row getSite]
  set orient   [$row getOrient]
  set spacing  [$row getSpacing]
  set row_left [$row_box xMin]
  set row_y    [$row_box yMin]
  set sites_left  [expr {($x1 - $row_left) / $spacing}]
  set right_start [expr {$row_left + (($x2 - $row_left + $spacing - 1) / $spacing) * $spacing}]
  set sites_right [expr {([$row_box xMax] - $right_start) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites_left > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL $sites_left $spacing
  }
  if {$sites_right > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $sites_right $spacing
  }
}

save_stage 2_4_keepout
