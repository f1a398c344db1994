# ----------------------------------------------------------------------------
# clock_report.tcl  Clock tree cells, arrivals, SRAM offsets and power
# ----------------------------------------------------------------------------
# CLOCK_DB=... [CLOCK_SPEF="SS.spef FF.spef TT.spef"] [CLOCK_POWER_JSON=...] [CLOCK_OUT=...] openroad -no_init -threads 4 -exit scripts/clock_report.tcl

source flow/settings.tcl
source flow/corners.tcl

proc stop {message} {
  puts "FAIL  $message"
  puts "clock report: FAIL"
  exit 1
}

if {![info exists ::env(CLOCK_DB)] || $::env(CLOCK_DB) eq ""} {
  stop "CLOCK_DB is not set"
}
set database $::env(CLOCK_DB)
if {![file readable $database]} {
  stop "database $database is missing"
}

# One SPEF per corner, named after it
set spefs [dict create]
foreach file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}] {
  set lib_corner [file rootname [file tail $file]]
  if {$lib_corner ni {SS FF TT} || [dict exists $spefs $lib_corner]} {
    stop "parasitics $file name no corner of SS, FF and TT, or one named twice"
  }
  if {![file readable $file]} {
    stop "parasitics $file are missing"
  }
  dict set spefs $lib_corner $file
}
if {[dict size $spefs] && !([dict exists $spefs SS] && [dict exists $spefs FF])} {
  stop "parasitics [dict values $spefs] lack SS or FF"
}
set power_json [expr {[info exists ::env(CLOCK_POWER_JSON)] ? $::env(CLOCK_POWER_JSON) : ""}]
if {$power_json ne "" && ![file readable $power_json]} {
  stop "sign-off report $power_json is missing"
}
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/checks/clock_report"}]
file mkdir $out

if {![info exists sram_clock_plan] || ![info exists sram_clock_window]} {
  stop "no SRAM clock plan (sram_clock_plan, sram_clock_window) in flow/corners.tcl"
}

set started [clock seconds]

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------------------
# Scenes slow, fast and typical, for SS, FF and TT
read_corner_libraries {SS FF TT}
if {[catch {read_db $database} message]} {
  stop "$database does not read: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}

# Parasitics go in ahead of the constraints, as in the routed stages,
# because the SDC takes the port budgets from the clock arrival. Without
# a TT SPEF the typical scene takes the SS one.
if {[dict size $spefs]} {
  set parasitics {}
  foreach scene $stage_corners lib_corner {SS FF TT} {
    set file [expr {[dict exists $spefs $lib_corner] ? [dict get $spefs $lib_corner] : [dict get $spefs SS]}]
    read_spef -corner $scene $file
    lappend parasitics "$scene $file"
  }
  set parasitics "read from [join $parasitics {, }]"
} elseif {$routed} {
  write_parasitics $out/extracted.spef
  foreach scene $stage_corners {
    read_spef -corner $scene $out/extracted.spef
  }
  set parasitics "extracted to $out/extracted.spef"
}

set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {![dict size $spefs] && !$routed} {
  set_wire_rc -clock -layer M5
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Each clock is traced from its port through buffers, inverters, clock
# gates and any other cell, up to the register and SRAM clock pins. The
# level of a cell is the number of buffers and inverters ahead of it.
set clock_names {}
set clock_nets  {}
set tree_cells  [dict create]
set sinks       [dict create]
set leaf_loads  [dict create]
set clock_data  [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    stop "clock $clock_name has [llength $sources] sources"
  }
  set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock port of $clock_name missing or unconnected"
  }
  lappend clock_names $clock_name

  set pending [list [list [$bterm getNet] 0 ""]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level gate
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend clock_nets $net
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver [$inst getName]
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set name   [$inst getName]
      set master [$inst getMaster]
      set master_name [$master getName]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        dict set sinks $name [list $clock_name sram $level $gate]
        incr loads
        continue
      }
      if {[string match ICG* $master_name]} {
        dict set tree_cells $name [list $clock_name gate $master_name $level $area]
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $level [string map {\\ {}} [$output getName]]]
        }
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set sinks $name [list $clock_name register $level $gate]
          incr loads
        } else {
          dict incr clock_data $clock_name
        }
        continue
      }
      set kind [expr {[regexp {^(BUF|INV|CKINV|HB)} $master_name] ? "buffer" : "other"}]
      dict set tree_cells $name [list $clock_name $kind $master_name $level $area]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$kind eq "buffer" ? $level + 1 : $level}] $gate]
        }
      }
    }
    if {$loads && [dict exists $tree_cells $driver] && [lindex [dict get $tree_cells $driver] 1] eq "buffer"} {
      dict lappend leaf_loads $clock_name $loads
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A SPEF of another database only draws warnings and leaves nets without
# parasitics, so no net may be annotated in part and every clock net must
# be annotated.
if {[dict size $spefs]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated} $annotation -> bare]
      || ![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} {
    stop "no parasitic annotation report for [dict values $spefs]"
  }
  set unannotated [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s*$} $line -> pin]} {
      dict set unannotated $pin 1
    }
  }
  set bare_clock 0
  foreach net $clock_nets {
    foreach bterm [$net getBTerms] {
      if {[dict exists $unannotated [$bterm getName]]} {
        incr bare_clock
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $unannotated $pin]} {
          incr bare_clock
        }
      }
    }
  }
  if {$partial || $bare_clock} {
    stop "[dict values $spefs] do not match $database: $bare_clock clock nets without parasitics, $partial nets in part"
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival at SS or early arrival at FF of one clock pin, in ps, picked
# out of the path tags by scene
proc scene_arrival {pin scene side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_scene]
        || $path_scene ne $scene} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [median $sorted] [lindex $sorted end]]
}

proc sram_pattern {name} {
  global sram_clock_plan
  foreach {pattern offset} $sram_clock_plan {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

sta::worst_slack_cmd max

# Group of each pin: registers by clock gate, SRAMs by plan pattern
set groups    [dict create]
set registers {}
set sram_pins [dict create]
set untraced  {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {![dict exists $sinks $name]} {
    lappend untraced [get_full_name $pin]
    continue
  }
  lassign [dict get $sinks $name] clock_name kind level gate
  set late  [scene_arrival $pin slow max]
  set early [scene_arrival $pin fast min]
  if {$late eq "" || $early eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$kind eq "sram"} {
    set sram_name [string map {\\ {}} $name]
    dict set sram_pins $sram_name [list $pin $late $early]
    set pattern [sram_pattern $sram_name]
    set label [expr {$pattern eq "" ? "SRAMs under no plan pattern" : "SRAMs $pattern"}]
  } else {
    lappend registers $pin
    set label [expr {$gate eq "" ? "registers, ungated" : "registers behind $gate"}]
  }
  dict lappend groups [list $clock_name $label] [list $late $early]
}

# ----------------------------------------------------------------------------
# SRAM offsets
# ----------------------------------------------------------------------------
# The shortest path at FF into each SRAM input names one launching
# register, so ports are left out by the -from. The offset is the SRAM
# clock pin's early arrival at FF less the median of those registers', and
# the same with late arrivals at SS.
set inputs {}
set input_count [dict create]
dict for {sram_name entry} $sram_pins {
  set cell [get_cells -of_objects [lindex $entry 0]]
  set data_pins [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  dict set input_count $sram_name [llength $data_pins]
  lappend inputs {*}$data_pins
}
set launch [dict create]
if {[llength $inputs] && [llength $registers]} {
  foreach path_end [find_timing_paths -scenes fast -path_delay min -from $registers -to $inputs \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_property $path_end startpoint]
    set start_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    if {[llength $start_clock] != 1} {
      stop "launch [get_full_name $start] into $end has no single clock pin"
    }
    dict lappend launch [file dirname $end] $start_clock
  }
}
set offsets [dict create]
set cache [dict create]
dict for {sram_name entry} $sram_pins {
  lassign $entry clock_pin late early
  if {![dict exists $launch $sram_name]} {
    stop "no register launches a path into any input of $sram_name"
  }
  set launch_late {}
  set launch_early {}
  foreach pin [dict get $launch $sram_name] {
    set pin_name [get_full_name $pin]
    if {![dict exists $cache $pin_name]} {
      dict set cache $pin_name [list [scene_arrival $pin slow max] [scene_arrival $pin fast min]]
    }
    lassign [dict get $cache $pin_name] launch_ss launch_ff
    if {$launch_ss eq "" || $launch_ff eq ""} {
      stop "launching clock pin $pin_name of $sram_name has no arrival"
    }
    lappend launch_late $launch_ss
    lappend launch_early $launch_ff
  }
  dict set offsets $sram_name [list [expr {$early - [median $launch_early]}] \
    [expr {$late - [median $launch_late]}] [llength $launch_early]]
}

# ----------------------------------------------------------------------------
# Clock power
# ----------------------------------------------------------------------------
# The estimate takes the default activity, so it serves only to compare
# trees. Sign-off's figure comes from its workload's activity.
sta::redirect_string_begin
report_power -scene typical
set power_report [sta::redirect_string_end]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> clock_watts]} {
  stop "no clock group in report_power"
}
set estimate_mw [expr {1000.0 * $clock_watts}]

set signoff_line ""
if {$power_json ne ""} {
  package require json
  set handle [open $power_json]
  set signoff_report [json::json2dict [read $handle]]
  close $handle
  if {[catch {dict get $signoff_report checks power figures clock_power_mw value} signoff_mw]} {
    stop "no checks.power.figures.clock_power_mw in $power_json"
  }
  set workload ""
  foreach item [dict get $signoff_report checks power items] {
    if {[dict get $item name] eq "total" && [regexp {on the run (.*)$} [dict get $item text] -> workload]} {
      set workload " on $workload"
    }
  }

  # The figure is of the database that sign-off read, which is named by
  # its hash among the report's inputs.
  set hash [lindex [exec sha256sum $database] 0]
  set same 0
  dict for {input input_hash} [dict get $signoff_report inputs] {
    if {[string match *.odb $input] && $input_hash eq $hash} {
      set same 1
    }
  }
  set signoff_line [format "%-44s %8.2f mW  (%s%s, %s)" "Sign-off power check (clock)" $signoff_mw \
    $power_json $workload [expr {$same ? "of this database" : "of another database than this one"}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $out/clock_report.txt w]
proc emit {{line ""}} {
  global report
  puts $line
  puts $report $line
}

emit "Clock network of $database"
emit "Mode func (flow constraints), SS late and FF early arrivals, parasitics $parasitics"
emit ""

foreach clock_name $clock_names {
  # Cells by master and level
  set depth 0
  set counts [dict create]
  set areas  [dict create]
  set placed [dict create]
  dict for {name entry} $tree_cells {
    lassign $entry cell_clock kind master level cell_area
    if {$cell_clock ne $clock_name} {
      continue
    }
    set depth [expr {max($depth, $level + 1)}]
    set key [list $kind $master]
    dict incr counts $key
    dict set areas $key [expr {([dict exists $areas $key] ? [dict get $areas $key] : 0.0) + $cell_area}]
    dict lappend placed $key $level
  }
  emit "$clock_name tree cells"
  set header [format "  %-8s %-24s %6s %10s  " Kind Master Count "Area (um2)"]
  for {set level 0} {$level < $depth} {incr level} {
    append header [format " %5s" L$level]
  }
  emit $header
  set kind_count [dict create buffer 0 gate 0 other 0]
  set kind_area  [dict create buffer 0.0 gate 0.0 other 0.0]
  foreach key [lsort -index 0 [lsort -index 1 [dict keys $counts]]] {
    lassign $key kind master
    set line [format "  %-8s %-24s %6d %10.2f  " $kind $master [dict get $counts $key] [dict get $areas $key]]
    for {set level 0} {$level < $depth} {incr level} {
      append line [format " %5d" [llength [lsearch -all -exact [dict get $placed $key] $level]]]
    }
    emit $line
    dict incr kind_count $kind [dict get $counts $key]
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + [dict get $areas $key]}]
  }
  emit [format "  buffers and inverters %d (%.2f um2), clock gates %d (%.2f um2), other cells %d" \
    [dict get $kind_count buffer] [dict get $kind_area buffer] \
    [dict get $kind_count gate] [dict get $kind_area gate] [dict get $kind_count other]]
  if {[dict exists $leaf_loads $clock_name]} {
    lassign [spread [dict get $leaf_loads $clock_name]] least middle most
    emit [format "  sinks per leaf buffer: min %d, median %.1f, max %d over %d leaf buffers" \
      $least $middle $most [llength [dict get $leaf_loads $clock_name]]]
  } else {
    emit "  sinks per leaf buffer: no buffer drives a sink"
  }
  if {[dict exists $clock_data $clock_name]} {
    emit "  register data pins on the clock: [dict get $clock_data $clock_name]"
  }
  emit ""
}

emit "Insertion delay and skew (ps)"
emit [format "  %-8s %-56s %5s   %7s %7s %7s %6s   %7s %7s %7s %6s" Clock Group Pins \
  "SS min" median max skew "FF min" median max skew]
foreach key [lsort -dictionary [dict keys $groups]] {
  set arrivals [dict get $groups $key]
  lassign [spread [lmap pair $arrivals {lindex $pair 0}]] late_min late_median late_max
  lassign [spread [lmap pair $arrivals {lindex $pair 1}]] early_min early_median early_max
  emit [format "  %-8s %-56s %5d   %7.1f %7.1f %7.1f %6.1f   %7.1f %7.1f %7.1f %6.1f" {*}$key \
    [llength $arrivals] $late_min $late_median $late_max [expr {$late_max - $late_min}] \
    $early_min $early_median $early_max [expr {$early_max - $early_min}]]
}
emit ""

emit "SRAM clock offsets (ps), against the median launching register, plan window $sram_clock_window ps"
emit [format "  %-32s %-16s %6s %9s %9s %12s" SRAM Pattern Plan "FF early" "SS late" Startpoints]
foreach sram_name [lsort -dictionary [dict keys $offsets]] {
  lassign [dict get $offsets $sram_name] offset_ff offset_ss startpoints
  set pattern [sram_pattern $sram_name]
  set plan [expr {$pattern eq "" ? "-" : [dict get $sram_clock_plan $pattern]}]
  set verdict [expr {$pattern ne "" && abs($offset_ff - $plan) <= $sram_clock_window ? "in window" : "outside"}]
  emit [format "  %-32s %-16s %6s %9.1f %9.1f %6d of %3d  %s" $sram_name \
    [expr {$pattern eq "" ? "none" : $pattern}] $plan $offset_ff $offset_ss $startpoints \
    [dict get $input_count $sram_name] $verdict]
}
emit ""

emit "Clock power"
if {$signoff_line ne ""} {
  emit "  $signoff_line"
} else {
  emit "  Sign-off power check (clock): no sign-off report given"
}
emit [format "  %-44s %8.2f mW  (report_power, scene typical, default activity, only for comparing trees)" \
  "Estimate, clock group" $estimate_mw]
emit ""

set failed 0
if {[llength $untraced]} {
  emit "FAIL  [llength $untraced] register clock pins on no traced clock tree, first [lrange $untraced 0 2]"
  incr failed
}
if {[llength $unclocked]} {
  emit "FAIL  [llength $unclocked] register clock pins without an arrival, first [lrange $unclocked 0 2]"
  incr failed
}
close $report

puts "clock report: [expr {$failed ? "FAIL" : "done"}] in [expr {[clock seconds] - $started}] s, $out/clock_report.txt"
exit [expr {$failed ? 1 : 0}]
