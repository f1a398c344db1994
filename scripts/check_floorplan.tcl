# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_SETTINGS, CHECK_FLOORPLAN_DB and CHECK_DB replace the default inputs.

set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  puts "floorplan check: FAIL"
  exit 1
}

proc input {variable default} {
  if {[info exists ::env($variable)]} {
    set path $::env($variable)
  } else {
    set path $default
  }
  if {![file readable $path]} {
    stop "input $path is missing"
  }
  return $path
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set settings_file [input CHECK_SETTINGS flow/settings.tcl]
set floorplan_db  [input CHECK_FLOORPLAN_DB build/flow/2_1_floorplan.odb]
set placed_db     [input CHECK_DB build/flow/3_2_detail_place.odb]

if {[catch {source $settings_file} message]} {
  stop "$settings_file does not parse: $message"
}
foreach name {
  utilization aspect_ratio keepout_size keepout_centre keepout_layers
  min_routing_layer max_routing_layer supply_pin_layers pin_sides
  unscanned_pattern core_chains management_chain
} {
  if {![info exists $name]} {
    stop "$settings_file does not set $name"
  }
}

set floorplan [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan $floorplan_db} message]} {
  stop "$floorplan_db does not read: $message"
}
if {[catch {read_db $placed_db} message]} {
  stop "$placed_db does not read: $message"
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings against the targets
# ----------------------------------------------------------------------------
check {$utilization == 0.52}  "utilization setting $utilization is 0.52"
check {$aspect_ratio == 1.5}  "height to width setting $aspect_ratio is 3:2"
check {$keepout_size == 30.0} "keep-out size setting $keepout_size um is 30 um"
check {[lindex $keepout_centre 0] == 0.40 && [lindex $keepout_centre 1] == 0.50} \
  "keep-out centre setting $keepout_centre is 40% across and halfway up"
check {$keepout_layers eq {M1 M2 M3 M4 M5}} "keep-out layers $keepout_layers are M1 to M5"
check {$max_routing_layer eq "M7"} "top signal layer $max_routing_layer is M7"
check {$supply_pin_layers eq {M8 M9}} "supply pin layers $supply_pin_layers are M8 and M9"
check {$core_chains == 8 && $management_chain == 8} "eight core chains and management chain 8"

set target_sides {
  west  {host_req_*}
  east  {fab_req_* copy_*}
  north {mgmt_* scan_* core_clk mgmt_clk core_rst_n mgmt_rst_n}
}
check {$pin_sides eq $target_sides} "pin sides setting is the plan's"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set start_block [[$floorplan getChip] getBlock]
set die  [$block getDieArea]
set core [$block getCoreArea]
set start_core [$start_block getCoreArea]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

check {[near [expr {$die_height / $die_width}] 1.5 0.001]} \
  [format "die %.3f x %.3f um is 2:3" $die_width $die_height]
check {[$core xMin] == [$start_core xMin] && [$core yMin] == [$start_core yMin]
       && [$core xMax] == [$start_core xMax] && [$core yMax] == [$start_core yMax]} \
  "core outline unchanged since the floorplan"

# Starting utilization from the synthesized netlist in the floorplan database
set start_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set start_utilization [expr {$start_area / $core_area}]
check {[near $start_utilization 0.52 0.005]} \
  [format "starting utilization %.1f%% is 52%%" [expr {100 * $start_utilization}]]

# Fillers and decaps of the routed design are left out
set placed_area 0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set placed_area [expr {$placed_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
puts [format "note  placed utilization %.1f%%, macros %.0f um2" \
  [expr {100 * $placed_area / $core_area}] $macro_area]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set half [expr {$keepout_size / 2.0 * $dbu}]
set kx1 [expr {round(0.40 * [$die dx] - $half)}]
set kx2 [expr {round(0.40 * [$die dx] + $half)}]
set ky1 [expr {round(0.50 * [$die dy] - $half)}]
set ky2 [expr {round(0.50 * [$die dy] + $half)}]

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx1 && [$box yMin] <= $ky1
      && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    set covered 1
  }
}
check {$covered} "placement blockage covers the keep-out"

foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx1 && [$box yMin] <= $ky1
        && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
      set covered 1
    }
  }
  check {$covered} "routing blockage on $layer covers the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [$inst getBBox] $kx1 $ky1 $kx2 $ky2] > 0} {
    lappend intruders [$inst getName]
  }
}
check {![llength $intruders]} "no cell or macro in the keep-out [lrange $intruders 0 4]"

# Low layers and the vias between them, supply and signal wires alike
set low_levels {}
foreach layer $keepout_layers {
  lappend low_levels [[$tech findLayer $layer] getRoutingLevel]
}
set top_low [tcl::mathfunc::max {*}$low_levels]
proc low_shape {box} {
  global top_low
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [expr {[[$via getBottomLayer] getRoutingLevel] < $top_low}]
  }
  set level [[$box getTechLayer] getRoutingLevel]
  return [expr {$level > 0 && $level <= $top_low}]
}
set wires 0
set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[low_shape $box] && [overlap $box $kx1 $ky1 $kx2 $ky2] > 0} {
        incr wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        set layer [$piece cget -layer]
        if {[overlap [$shape getBox] $kx1 $ky1 $kx2 $ky2] > 0
            && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= $top_low} {
          incr wires
        }
      }
    }
  }
}
check {$wires == 0} "no M1 to M5 wire or via in the keep-out ($wires found)"

set rows 0
foreach row [$block getRows] {
  if {[overlap [$row getBBox] $kx1 $ky1 $kx2 $ky2] > 0} {
    incr rows
  }
}
check {$rows == 0} "no row in the keep-out ($rows found)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set wrong {}
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $target_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || ![llength $pins]} {
    lappend wrong "$name unplaced or unassigned"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      switch $expected {
        west  { set ok [expr {[$box xMin] == [$die xMin] && [$layer getDirection] eq "HORIZONTAL"}] }
        east  { set ok [expr {[$box xMax] == [$die xMax] && [$layer getDirection] eq "HORIZONTAL"}] }
        north { set ok [expr {[$box yMax] == [$die yMax] && [$layer getDirection] eq "VERTICAL"}] }
      }
      if {!$ok || [$layer getRoutingLevel] > $max_level} {
        lappend wrong "$name on [$layer getName]"
      }
    }
  }
}
check {![llength $wrong]} "every port on its edge and a layer up to $max_routing_layer [lrange $wrong 0 4]"

foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check {$layers eq $supply_pin_layers} "$net pins on [join $layers {, }]"
}

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        if {[[$piece cget -layer] getRoutingLevel] > $max_level} {
          incr high_wires
        }
      }
    }
  }
}
check {$high_wires == 0} "no signal wire above $max_routing_layer"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Side of a macro that holds its signal pins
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
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}

set ways {}
set banks {}
set staging {}
set turned {}
set outside {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [pin_side $inst] [$inst getName]]
  switch $master {
    fakeram7_2048x39 { lappend ways $entry }
    fakeram_256x64   { lappend banks $entry }
    fakeram7_64x256  { lappend staging $entry }
  }
}
check {![llength $turned]} "every macro in R0, MX, MY or R180 [lrange $turned 0 4]"
check {![llength $outside]} "every macro inside the core [lrange $outside 0 4]"

set overlapping {}
set macros [concat $ways $banks $staging]
for {set first 0} {$first < [llength $macros]} {incr first} {
  lassign [lindex $macros $first] x1 y1 x2 y2 side name
  foreach other [lrange $macros [expr {$first + 1}] end] {
    lassign $other ox1 oy1 ox2 oy2
    if {min($x2, $ox2) > max($x1, $ox1) && min($y2, $oy2) > max($y1, $oy1)} {
      lappend overlapping "$name [lindex $other 5]"
    }
  }
}
check {![llength $overlapping]} "no macro overlaps another [lrange $overlapping 0 2]"
check {[llength $ways] == 4 && [llength $banks] == 16 && [llength $staging] == 2} \
  "4 remap ways, 16 counter banks and 2 staging SRAMs"

# Columns of macros that share an x, west to east
proc columns {entries} {
  set found {}
  foreach entry [lsort -integer -index 0 $entries] {
    set x [lindex $entry 0]
    if {[llength $found] && [lindex $found end 0] == $x} {
      lset found end 1 [concat [lindex $found end 1] [list $entry]]
    } else {
      lappend found [list $x [list $entry]]
    }
  }
  set result {}
  foreach column $found {
    lappend result [lindex $column 1]
  }
  return $result
}

# Facing pairs: the west column of a pair has its pins east, the other west
proc facing {columns} {
  for {set index 0} {$index < [llength $columns]} {incr index} {
    set expected [expr {$index % 2 ? "west" : "east"}]
    foreach entry [lindex $columns $index] {
      if {[lindex $entry 4] ne $expected} {
        return 0
      }
    }
  }
  return 1
}

set way_columns [columns $ways]
set west_ways {}
set east_ways {}
foreach entry $ways {
  if {[lindex $entry 2] <= $kx1} {
    lappend west_ways $entry
  } elseif {[lindex $entry 0] >= $kx2} {
    lappend east_ways $entry
  }
}
check {[llength $west_ways] == 2 && [llength $east_ways] == 2} "two remap ways each side of the keep-out column"
check {[llength $way_columns] == 4 && [facing $way_columns]} "remap ways in two facing pairs"
set south 1
foreach entry $ways {
  if {[lindex $entry 3] > $ky2} {
    set south 0
  }
}
check {$south} "remap ways below the top of the keep-out"

set bank_columns [columns $banks]
set north 1
foreach entry $banks {
  if {[lindex $entry 1] < $ky2} {
    set north 0
  }
}
check {$north} "counter banks above the keep-out"
check {[llength $bank_columns] == 6 && [facing $bank_columns]} "counter banks in six columns as three facing pairs"

set east_staging 1
set east_of_ways [tcl::mathfunc::max {*}[lmap entry $ways {lindex $entry 2}]]
foreach entry $staging {
  if {[lindex $entry 4] ne "east" || [lindex $entry 0] < $east_of_ways} {
    set east_staging 0
  }
}
check {$east_staging} "staging SRAMs east of the ways with pins facing east"

# ----------------------------------------------------------------------------
# Region densities
# ----------------------------------------------------------------------------
# Regions follow the placed macros. Cell area excludes taps, end caps,
# fillers and decaps.
# Every region is held below 60%, the bar that the bank channels must keep
# for the late change.
set way_columns   [lsort -integer -index {0 0} $way_columns]
set way_bottom    [tcl::mathfunc::min {*}[lmap entry $ways {lindex $entry 1}]]
set way_top       [tcl::mathfunc::max {*}[lmap entry $ways {lindex $entry 3}]]
set staging       [lsort -integer -index 1 $staging]
set band_bottom   [tcl::mathfunc::min {*}[lmap entry $banks {lindex $entry 1}]]
set band_top      [tcl::mathfunc::max {*}[lmap entry $banks {lindex $entry 3}]]
proc column_edge {columns index side} {
  return [lindex $columns $index 0 [expr {$side eq "west" ? 0 : 2}]]
}

set regions [list \
  host_input       [list [$core xMin] $way_bottom [column_edge $way_columns 0 west] $way_top] \
  west_ways        [list [column_edge $way_columns 0 east] $way_bottom [column_edge $way_columns 1 west] $way_top] \
  lookup_column    [list [column_edge $way_columns 1 east] [$core yMin] [column_edge $way_columns 2 west] $ky1] \
  east_ways        [list [column_edge $way_columns 2 east] $way_bottom [column_edge $way_columns 3 west] $way_top] \
  request_output   [list [column_edge $way_columns 3 east] [$core yMin] [$core xMax] [lindex $staging 0 1]] \
  copy             [list [column_edge $way_columns 3 east] [lindex $staging 0 1] [$core xMax] [lindex $staging end 3]] \
  west_banks       [list [column_edge $bank_columns 0 east] $band_bottom [column_edge $bank_columns 1 west] $band_top] \
  middle_banks     [list [column_edge $bank_columns 2 east] $band_bottom [column_edge $bank_columns 3 west] $band_top] \
  east_banks       [list [column_edge $bank_columns 4 east] $band_bottom [column_edge $bank_columns 5 west] $band_top] \
  management       [list [$core xMin] $band_top [$core xMax] [$core yMax]]]

dict for {region box} $regions {
  lassign $box x1 y1 x2 y2
  set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set keepout_overlap [expr {max(0, min($x2, $kx2) - max($x1, $kx1)) * max(0, min($y2, $ky2) - max($y1, $ky1))}]
  set free [expr {$area - $keepout_overlap}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free [expr {$free - [overlap [$inst getBBox] $x1 $y1 $x2 $y2]}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + [overlap [$inst getBBox] $x1 $y1 $x2 $y2]}]
    }
  }
  set density [expr {$free > 0 ? $cells / $free : 1.0}]
  check {$density < 0.60} [format "%-15s density %5.1f%% of %7.0f um2 free" \
    $region [expr {100 * $density}] [expr {$free / $dbu / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_flops {}
set plain_flops {}
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[string match $unscanned_pattern $name]} {
      lappend stray $name
    }
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    lappend plain_flops $inst
    if {![string match $unscanned_pattern $name]} {
      lappend stray $name
    }
  }
}
check {![llength $stray]} "every flop scanned but the synchronizer first stages [lrange $stray 0 4]"
puts "note  [llength $scan_flops] scan flops, [llength $plain_flops] unscanned first stages"

# Next scan flop or scan_out port from a net, through buffers and inverters
proc next_on_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set chained 0
set lengths {}
set broken {}
for {set chain 0} {$chain <= $management_chain} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  set length 0
  set step {}
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set step [next_on_chain [$port getNet]]
  }
  while {[lindex $step 0] eq "flop" && $length <= [llength $scan_flops]} {
    incr length
    set step [next_on_chain [[[lindex $step 1] findITerm QN] getNet]]
  }
  if {$step ne [list port scan_out\[$chain\]]} {
    lappend broken $chain
  }
  lappend lengths $length
  incr chained $length
}
check {![llength $broken]} "every chain runs from scan_in to scan_out of its index [join $broken {, }]"
check {$chained == [llength $scan_flops]} "chains hold all [llength $scan_flops] scan flops ($chained)"
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} \
  "core chains balanced: [join $lengths { }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
