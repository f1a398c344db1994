# ----------------------------------------------------------------------------
# route_eco.tcl  Hold trim by Vt swaps on the repaired, routed database
# ----------------------------------------------------------------------------
# The routed repair leaves a few endpoints within a few ps of the hold bar.
# In run 15 sign-off read hold -0.15 ps at FF at one staging SRAM input,
# behind an SLVT buffer, while this flow's extraction of the time read it
# above zero. Here every endpoint whose hold slack at SS, FF or TT is under
# hold_trim_target gets slower Vt flavors (SLVT to LVT to RVT) on the cells
# of its worst hold path, one step at a time, as long as setup keeps
# setup_trim_floor at the swapped cell's output.
#
# The Vt flavors of a cell share its footprint and its pin shapes, and
# differ only in the implant layers of their obstructions, so a swap needs
# no placement and no routing: the database's wires stay as they are.
source flow/settings.tcl
source flow/corners.tcl

set reports $build_dir/reports
file mkdir $reports

# Hold slack sought at every corner, in ps above the SDC's uncertainty. No
# wire changes after this stage, so the hold margin needs no allowance here.
set hold_trim_target $hold_margin
# Setup slack that a swapped cell's output keeps at SS, in ps. This
# extraction is sign-off's: on run 16's final database, setup agreed to
# 0.01 ps on register paths and read 0.2 ps better here on port paths, so
# the floor is about what sign-off keeps.
set setup_trim_floor 1.0
# Cells walked back from an endpoint
set walk_depth 8

open_routed_stage [stage_db 5_3_route_repair] $build_dir/5_3_route_repair.spef
set block [ord::get_db_block]

report_corners $reports/route_eco_before.txt
puts "before the hold trim:"
puts [exec head -6 $reports/route_eco_before.txt]
# Worst setup slack in ps, as the paths report it
proc worst_setup {} {
  return [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
}
set setup_before [worst_setup]

# The next slower flavor of a standard cell, or "" for RVT, macros and
# cells without one
proc slower_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return ""
  }
  set next $stem[dict get {SL L L R} $vt]
  if {[llength [get_lib_cells -quiet $next]] == 0} {
    return ""
  }
  return $next
}

# Registers, clock gates, latches and macros end the walk back
proc ends_walk {master} {
  return [expr {[string match *DFF* $master] || [string match SDF* $master]
                || [string match ICG* $master] || [string match DLL* $master]
                || ![string match *_ASAP7_75t_* $master]}]
}

# The cells of an endpoint's worst hold path, from the endpoint back: at
# each cell, the walk follows the input with the least hold slack.
proc hold_path_cells {pin_name} {
  global walk_depth
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  for {set depth 0} {$depth < $walk_depth} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[ends_walk $master]} {
      break
    }
    lappend cells $inst
    set next ""
    set next_slack ""
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_min]
      if {$slack eq "INF"} {
        continue
      }
      if {$next eq "" || $slack < $next_slack} {
        set next $term
        set next_slack $slack
      }
    }
    if {$next eq ""} {
      break
    }
    set iterm $next
  }
  return $cells
}

proc output_pin {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [get_pins [$inst getName]/[[$term getMTerm] getName]]
    }
  }
  error "route eco: [$inst getName] has no output"
}

set swaps {}
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_trim_target \
                      -sort_by_slack] {
    lappend misses [get_full_name [get_property $path_end endpoint]]
  }
  puts "hold trim round $round: [llength $misses] endpoints under $hold_trim_target ps"
  set changed 0
  foreach pin_name $misses {
    if {[llength [get_pins -quiet $pin_name]] != 1} {
      continue
    }
    set pin [get_pins $pin_name]
    foreach inst [hold_path_cells $pin_name] {
      set hold [get_property $pin slack_min]
      if {$hold >= $hold_trim_target} {
        break
      }
      set master [[$inst getMaster] getName]
      set slower [slower_flavor $master]
      if {$slower eq ""} {
        continue
      }
      set out [output_pin $inst]
      set setup [get_property $out slack_max]
      if {$setup ne "INF" && $setup < $setup_trim_floor} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $slower
      set setup [get_property $out slack_max]
      if {$setup ne "INF" && $setup < $setup_trim_floor} {
        replace_cell [get_cells [$inst getName]] $master
        continue
      }
      lappend swaps [list [$inst getName] $master $slower $pin_name]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}

# Endpoints still under the target, with their slacks. A path end is freed
# by the next search, which a pin's setup slack can start, so the setup
# slacks are read once the hold list is complete.
set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $hold_trim_target \
                    -sort_by_slack] {
  lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
foreach end $ends {
  lassign $end pin slack
  lappend left [list [get_full_name $pin] $slack [get_property $pin slack_max]]
}

set report [open $reports/route_eco_swaps.txt w]
puts $report "# Vt swaps of the hold trim: cell, flavor before, flavor after, endpoint"
foreach swap $swaps {
  puts $report [join $swap "  "]
}
puts $report "# Endpoints still under $hold_trim_target ps of hold: pin, hold slack, setup slack"
foreach entry $left {
  puts $report [join $entry "  "]
}
close $report
puts "hold trim: [llength $swaps] Vt swaps, [llength $left] endpoints still under $hold_trim_target ps"

# A swap must not leave setup worse than the floor where it was met before
set setup_after [worst_setup]
if {$setup_after < $setup_trim_floor && $setup_after < $setup_before} {
  error "route eco: worst setup fell from $setup_before to $setup_after"
}

# Footprints are unchanged: nothing may have moved or lost its legality
check_placement -verbose
report_corners $reports/route_eco_after.txt
puts "after the hold trim:"
puts [exec head -6 $reports/route_eco_after.txt]

save_stage 5_4_route_eco
