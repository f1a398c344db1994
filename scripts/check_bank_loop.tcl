# ----------------------------------------------------------------------------
# check_bank_loop.tcl  Bank update loop slack and channel density
# ----------------------------------------------------------------------------
# LOOP_DB=... LOOP_SPEF=... [LOOP_OUT=...] [LOOP_SLACK=...] openroad -no_init -exit scripts/check_bank_loop.tcl

source flow/settings.tcl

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
  puts "bank loop check: FAIL"
  exit 1
}

foreach name {LOOP_DB LOOP_SPEF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "$::env($name) is missing"
  }
}
set database $::env(LOOP_DB)
set spef     $::env(LOOP_SPEF)
set out      [expr {[info exists ::env(LOOP_OUT)] ? $::env(LOOP_OUT) : "build/checks/bank_loop"}]
file mkdir $out

# Bars: the slack kept for the late change's gate in ps, and the channel
# density
set slack_limit   [expr {[info exists ::env(LOOP_SLACK)] ? $::env(LOOP_SLACK) : 60.0}]
set density_limit 0.60
set banks         16

# ----------------------------------------------------------------------------
# Slow corner, functional mode, extracted
# ----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
foreach file [corner_libraries SS] {
  read_liberty $file
}
if {[catch {read_db $database} message]} {
  stop "$database does not read: $message"
}
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
if {[catch {read_spef $spef} message]} {
  stop "$spef does not read: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Loop slack by start, for each bank
# ----------------------------------------------------------------------------
# Ends: the held word's data pins and the SRAM's inputs. Starts: the SRAM
# (its read data), the held word, the operation registers, and the rest.
proc worst {from to} {
  set arguments [list -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend arguments -from $from
  }
  lappend arguments -to $to
  set paths [sta::find_timing_paths {*}$arguments]
  if {![llength $paths]} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc format_slack {slack} {
  if {$slack eq ""} {
    return "      -"
  }
  return [format "%7.1f" $slack]
}

proc start_name {path} {
  return [get_full_name [get_property $path startpoint]]
}

proc worst_slack {arguments} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1 \
    -endpoint_path_count 1 {*}$arguments]
  if {![llength $paths]} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [expr {[$path slack] * 1e12}] [start_name $path]]
}

set table [open $out/bank_loop.txt w]
proc emit {line} {
  global table
  puts $line
  puts $table $line
}
emit [format "%-4s  %-9s  %7s %7s %7s %7s  %7s  %s" bank end sram held op other gate "worst start"]
set results {}

for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "banks?$bank?.counters"
  set macro  [get_cells -quiet "$prefix.ram.macro"]
  set held   [get_cells -quiet "$prefix.held_data*"]
  set ops    {}
  foreach pattern {op_valid* op_word* op_slot* op_tag* op_slow* loading*} {
    lappend ops {*}[get_cells -quiet "$prefix.$pattern"]
  }
  if {[llength $macro] != 1 || [llength $held] != 64 || [llength $ops] < 18} {
    stop "bank $bank: expected one SRAM, 64 held_data and 18 operation registers,\
      found [llength $macro], [llength $held] and [llength $ops]"
  }

  set ends(held_data) [get_pins -of_objects $held -filter "name == D"]
  set ends(sram_in)   {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] ne "clk"} {
      lappend ends(sram_in) $pin
    }
  }
  if {[llength $ends(held_data)] != 64 || ![llength $ends(sram_in)]} {
    stop "bank $bank: loop ends not found"
  }

  # The late change's gate goes on decrement_enable: the slack through it
  # is the room that the gate has.
  set hook [get_nets -quiet "$prefix.decrement_enable"]
  if {[llength $hook] == 1} {
    set gate [lindex [worst_slack [list -through $hook]] 0]
  } else {
    set gate ""
  }

  foreach end {held_data sram_in} {
    set figures {}
    foreach start [list $macro $held $ops] {
      lappend figures [lindex [worst_slack [list -from $start -to $ends($end)]] 0]
    }
    lassign [worst_slack [list -to $ends($end)]] worst start
    if {$worst eq ""} {
      stop "bank $bank: no timed path into $end"
    }
    # The rest: the worst path if it starts at none of the three
    set other ""
    if {$worst < [tcl::mathfunc::min {*}[lmap figure $figures {expr {$figure eq "" ? 1e9 : $figure}}]]} {
      set other $worst
    }
    emit [format "%-4d  %-9s  %7s %7s %7s %7s  %7s  %s" $bank $end \
      {*}[lmap figure [concat $figures [list $other]] {format_slack $figure}] \
      [format_slack [expr {$end eq "held_data" ? $gate : ""}]] $start]
    lappend results [list $bank $end $worst $start]
  }
  if {$gate eq ""} {
    lappend results [list $bank hook "" ""]
  }
}

foreach entry $results {
  lassign $entry bank end worst start
  if {$end eq "hook"} {
    check {0} [format "bank %2d decrement_enable net found" $bank]
    continue
  }
  check {$worst >= $slack_limit} [format "bank %2d %-9s worst setup slack %6.1f ps, bar %.0f ps (from %s)" \
    $bank $end $worst $slack_limit $start]
}

# ----------------------------------------------------------------------------
# Channel density beside each bank
# ----------------------------------------------------------------------------
# A bank's channel runs from its pin edge to the facing bank of its pair,
# over the bank's own height. Cell area leaves out taps, fillers and decaps;
# the free area leaves out macros and the keep-out.
proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set bank_macros {}
set other_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend bank_macros $inst
  } else {
    lappend other_macros $inst
  }
}
if {[llength $bank_macros] != $banks} {
  stop "expected $banks counter bank SRAMs, found [llength $bank_macros]"
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells [$inst getBBox]
  }
}

emit ""
emit [format "%-4s  %-24s  %8s  %8s  %7s" bank channel "cells" "free" density]
set ordered {}
foreach inst $bank_macros {
  if {![regexp {banks\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    stop "no bank number in [$inst getName]"
  }
  lappend ordered [list $bank $inst]
}
foreach entry [lsort -integer -index 0 $ordered] {
  lassign $entry bank inst
  set box [$inst getBBox]
  # Pins face east when the bank is mirrored about the y axis
  set east [expr {[$inst getOrient] in {MY R180}}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {$east} {
    set x1 [$box xMax]
    set x2 [[$block getCoreArea] xMax]
  } else {
    set x1 [[$block getCoreArea] xMin]
    set x2 [$box xMin]
  }
  foreach other $bank_macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= $y1 || [$other_box yMin] >= $y2} {
      continue
    }
    if {$east && [$other_box xMin] >= $x1} {
      set x2 [expr {min($x2, [$other_box xMin])}]
    } elseif {!$east && [$other_box xMax] <= $x2} {
      set x1 [expr {max($x1, [$other_box xMax])}]
    }
  }
  set free [expr {double($x2 - $x1) * ($y2 - $y1)}]
  foreach other [concat $bank_macros $other_macros] {
    set free [expr {$free - [overlap [$other getBBox] $x1 $y1 $x2 $y2]}]
  }
  set used 0.0
  foreach cell $cells {
    set used [expr {$used + [overlap $cell $x1 $y1 $x2 $y2]}]
  }
  set density [expr {$free > 0 ? $used / $free : 1.0}]
  set span [format "x %.1f-%.1f y %.1f-%.1f" [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] \
    [expr {double($y1) / $dbu}] [expr {double($y2) / $dbu}]]
  emit [format "%-4s  %-24s  %8.0f  %8.0f  %6.1f%%" $bank $span [expr {$used / $dbu / $dbu}] \
    [expr {$free / $dbu / $dbu}] [expr {100 * $density}]]
  lappend densities [list $bank $density]
}
close $table

foreach entry $densities {
  lassign $entry bank density
  check {$density < $density_limit} [format "bank %2d channel density %5.1f%%, bar 60%%" \
    $bank [expr {100 * $density}]]
}

puts "bank loop check: [expr {$failures ? "FAIL ($failures)" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
