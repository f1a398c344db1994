# ----------------------------------------------------------------------------
# macro_place.tcl  Remap, counter and staging SRAM placement
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 2_1_floorplan]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Instances of one macro, in index order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width    [um [$die dx]]
set die_height   [um [$die dy]]
set core_left    [um [$core xMin]]
set core_bottom  [um [$core yMin]]
set core_right   [um [$core xMax]]
set core_top     [um [$core yMax]]

set keepout_left   [expr {[lindex $keepout_centre 0] * $die_width - $keepout_size / 2.0}]
set keepout_right  [expr {$keepout_left + $keepout_size}]
set keepout_top    [expr {[lindex $keepout_centre 1] * $die_height + $keepout_size / 2.0}]

# ----------------------------------------------------------------------------
# Remap ways
# ----------------------------------------------------------------------------
# Two facing pairs, one each side of the lookup column. MY turns the pins of
# the outer way east, so each pair shares one channel for its pins.
set ways [macros_of fakeram7_2048x39]
if {[llength $ways] != 4} {
  error "expected 4 fakeram7_2048x39 instances, found [llength $ways]"
}
set way_width  [um [[[lindex $ways 0] getMaster] getWidth]]
set way_height [um [[[lindex $ways 0] getMaster] getHeight]]
set way_bottom [expr {$core_bottom + $macro_spacing}]

set west_inner [expr {$keepout_left - $lookup_column_margin - $way_width}]
set west_outer [expr {$west_inner - $way_channel - $way_width}]
set east_inner [expr {$keepout_right + $lookup_column_margin}]
set east_outer [expr {$east_inner + $way_width + $way_channel}]

place [lindex $ways 0] $west_outer $way_bottom MY
place [lindex $ways 1] $west_inner $way_bottom R0
place [lindex $ways 2] $east_inner $way_bottom MY
place [lindex $ways 3] $east_outer $way_bottom R0

# ----------------------------------------------------------------------------
# Staging SRAMs
# ----------------------------------------------------------------------------
# Stacked against the east ways with their pins facing the copy pins. The
# upper one ends level with the ways.
set staging [macros_of fakeram7_64x256]
if {[llength $staging] != 2} {
  error "expected 2 fakeram7_64x256 instances, found [llength $staging]"
}

# True when a port of this name lies within a few cells of the net
proc reaches_port {net port_name} {
  set pending [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

# The SRAM that holds the low half of each line goes below, beside the
# pins of copy_wr_data[255:0].
set low [lindex $staging 0]
if {![reaches_port [[$low findITerm rd_out\[0\]] getNet] copy_wr_data\[0\]]} {
  set staging [lreverse $staging]
}
set staging_height [um [[[lindex $staging 0] getMaster] getHeight]]
set staging_left   [expr {$east_outer + $way_width + $macro_spacing}]
set staging_upper  [expr {$way_bottom + $way_height - $staging_height}]
set staging_lower  [expr {$staging_upper - $staging_gap - $staging_height}]

place [lindex $staging 0] $staging_left $staging_lower MY
place [lindex $staging 1] $staging_left $staging_upper MY

# ----------------------------------------------------------------------------
# Counter banks
# ----------------------------------------------------------------------------
# Six columns across the full width, as three facing pairs whose channels
# hold the update loops. The middle pair holds two banks a column, which
# leaves room above the keep-out for the sample fan-out and the collector.
# Banks stacked in a column stand bank_stack_gap apart.
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 16} {
  error "expected 16 fakeram_256x64 instances, found [llength $banks]"
}
set bank_width  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set band_bottom [expr {$keepout_top + $bank_band_gap}]
set band_top    [expr {$band_bottom + 3 * $bank_height + 2 * $bank_stack_gap}]
if {$band_top > $core_top} {
  error "counter banks end at $band_top um, above the core at $core_top um"
}
set pair_width [expr {($core_right - $core_left) / 3.0}]

set column_banks        {3 3 2 2 3 3}
set column_orientations {MY R0 MY R0 MY R0}
set next 0
for {set column 0} {$column < 6} {incr column} {
  set pair [expr {$column / 2}]
  if {$column % 2 == 0} {
    set x [expr {$core_left + $pair * $pair_width}]
  } else {
    set x [expr {$core_left + ($pair + 1) * $pair_width - $bank_width}]
  }
  set count [lindex $column_banks $column]
  for {set row 0} {$row < $count} {incr row} {
    set y [expr {$band_top - ($row + 1) * $bank_height - $row * $bank_stack_gap}]
    place [lindex $banks $next] $x $y [lindex $column_orientations $column]
    incr next
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

save_stage 2_2_macro_place
