# ----------------------------------------------------------------------------
# picture_boxes.tcl  Macros, regions and cells for the layout picture
# ----------------------------------------------------------------------------
# Run as: PICTURE_DB=IN.odb PICTURE_BOXES=OUT.txt openroad -no_init -exit scripts/picture_boxes.tcl
# Called by make picture, which draws the boxes with scripts/picture_draw.py.
source flow/settings.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set out   [open $::env(PICTURE_BOXES) w]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc emit {kind x1 y1 x2 y2 args} {
  global out
  puts $out [join [list $kind [um $x1] [um $y1] [um $x2] [um $y2] {*}$args]]
}

proc macro_label {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {way_ram\[([0-9]+)\]} $name -> index]} {
    return "remap way $index"
  }
  if {[regexp {^banks\[([0-9]+)\]} $name -> index]} {
    return "bank $index"
  }
  if {[regexp {staging_([a-z]+)} $name -> half]} {
    return "staging $half"
  }
  return $name
}

# The side of the macro that holds its signal pins
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  return [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

# ----------------------------------------------------------------------------
# Outline, keep-out and macros
# ----------------------------------------------------------------------------
emit die [$die xMin] [$die yMin] [$die xMax] [$die yMax]

# The keep-out is the placement blockage over the centre set for it
set centre_x [expr {round([lindex $keepout_centre 0] * [$die dx])}]
set centre_y [expr {round([lindex $keepout_centre 1] * [$die dy])}]
set keepouts 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box xMin] > $centre_x || [$box xMax] < $centre_x
      || [$box yMin] > $centre_y || [$box yMax] < $centre_y} {
    continue
  }
  emit keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] sensor keep-out
  incr keepouts
}
if {!$keepouts} {
  puts "note  no placement blockage over the keep-out centre, so no keep-out is drawn"
}

set ways    {}
set banks   {}
set staging {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set side [pin_side $inst]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side]
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend ways $entry }
    fakeram_256x64   { lappend banks $entry }
    fakeram7_64x256  { lappend staging $entry }
  }
  emit macro {*}[lrange $entry 0 3] $side [macro_label [$inst getName]]
}
if {[llength $ways] != 4 || [llength $banks] != 16 || [llength $staging] != 2} {
  error "expected 4 remap ways, 16 counter banks and 2 staging SRAMs placed,\
    found [llength $ways], [llength $banks] and [llength $staging]"
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The flow places no region or group in the database. The boxes are the
# floorplan check's, which follow the placed macros.
proc columns {entries} {
  set found {}
  foreach entry [lsort -integer -index 0 $entries] {
    if {[llength $found] && [lindex $found end 0 0] == [lindex $entry 0]} {
      lset found end [concat [lindex $found end] [list $entry]]
    } else {
      lappend found [list $entry]
    }
  }
  return $found
}

proc column_edge {columns index side} {
  return [lindex $columns $index 0 [expr {$side eq "west" ? 0 : 2}]]
}

set way_columns  [columns $ways]
set bank_columns [columns $banks]
set staging      [lsort -integer -index 1 $staging]
set way_bottom   [tcl::mathfunc::min {*}[lmap entry $ways {lindex $entry 1}]]
set way_top      [tcl::mathfunc::max {*}[lmap entry $ways {lindex $entry 3}]]
set band_bottom  [tcl::mathfunc::min {*}[lmap entry $banks {lindex $entry 1}]]
set band_top     [tcl::mathfunc::max {*}[lmap entry $banks {lindex $entry 3}]]
set keepout_bottom [expr {round($centre_y - $keepout_size / 2.0 * $dbu)}]
if {[llength $way_columns] != 4 || [llength $bank_columns] != 6} {
  error "expected remap ways in 4 columns and banks in 6,\
    found [llength $way_columns] and [llength $bank_columns]"
}

set regions [list \
  host_input     [list [$core xMin] $way_bottom [column_edge $way_columns 0 west] $way_top] \
  west_ways      [list [column_edge $way_columns 0 east] $way_bottom [column_edge $way_columns 1 west] $way_top] \
  lookup_column  [list [column_edge $way_columns 1 east] [$core yMin] [column_edge $way_columns 2 west] $keepout_bottom] \
  east_ways      [list [column_edge $way_columns 2 east] $way_bottom [column_edge $way_columns 3 west] $way_top] \
  request_output [list [column_edge $way_columns 3 east] [$core yMin] [$core xMax] [lindex $staging 0 1]] \
  copy           [list [column_edge $way_columns 3 east] [lindex $staging 0 1] [$core xMax] [lindex $staging end 3]] \
  west_banks     [list [column_edge $bank_columns 0 east] $band_bottom [column_edge $bank_columns 1 west] $band_top] \
  middle_banks   [list [column_edge $bank_columns 2 east] $band_bottom [column_edge $bank_columns 3 west] $band_top] \
  east_banks     [list [column_edge $bank_columns 4 east] $band_bottom [column_edge $bank_columns 5 west] $band_top] \
  management     [list [$core xMin] $band_top [$core xMax] [$core yMax]]]
dict for {region box} $regions {
  emit region {*}$box [string map {_ " "} $region]
}

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------
# The unit is the first level of a cell's hierarchical name. Synthesis
# flattens most names, so a cell without one takes the commonest unit among
# the cells that share a small net with it, pass by pass. Nets of more than
# 16 pins (clocks, resets, scan enable) would spread one unit too far. Clock
# tree buffers are named after the net they drive, so their first level is
# no unit.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set id [$inst getId]
  lappend cells $id
  set box [$inst getBBox]
  set boxes($id) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set name [$inst getName]
  if {[string first . $name] > 0 && ![string match clkbuf_* $name]} {
    set unit($id) [regsub {\\?\[.*} [lindex [split $name .] 0] {}]
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set id [[$iterm getInst] getId]
    if {[info exists boxes($id)]} {
      lappend members $id
    }
  }
  foreach id $members {
    lappend neighbours($id) {*}$members
  }
}

set pending [lmap id $cells {if {[info exists unit($id)]} continue; set id}]
while {[llength $pending]} {
  set found {}
  foreach id $pending {
    if {![info exists neighbours($id)]} {
      continue
    }
    set counts [dict create]
    foreach other $neighbours($id) {
      if {[info exists unit($other)]} {
        dict incr counts $unit($other)
      }
    }
    if {[dict size $counts]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
      lappend found $id $best
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {id best} $found {
    set unit($id) $best
  }
  set pending [lmap id $pending {if {[info exists unit($id)]} continue; set id}]
}

foreach id $cells {
  emit cell {*}$boxes($id) [expr {[info exists unit($id)] ? $unit($id) : "other"}]
}
close $out
puts "picture boxes: [llength $cells] cells, [llength $pending] without a unit"
