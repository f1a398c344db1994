# ----------------------------------------------------------------------------
# route_eco.tcl  Hold and setup trims by Vt swaps on the routed database
# ----------------------------------------------------------------------------
# The routed repair leaves a few endpoints within a few ps of the hold bar.
# In run 15 sign-off read hold -0.15 ps at FF at one staging SRAM input,
# behind an SLVT buffer, while this flow's extraction of the time read it
# above zero. Here every endpoint whose hold slack at SS, FF or TT is under
# hold_trim_target gets slower Vt flavors (SLVT to LVT to RVT) on the cells
# of its worst hold path, one step at a time, as long as setup keeps
# setup_trim_floor at the swapped cell's output. The setup trim that
# follows does the reverse for small setup misses.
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

# ----------------------------------------------------------------------------
# Hold trim
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Setup trim
# ----------------------------------------------------------------------------
# The routed repair can leave setup a few ps short at SS on paths that run
# through delay cells, which hold repair put in for shorter paths through
# the same pins. Every endpoint whose setup slack is under setup_trim_target
# gets faster Vt flavors (RVT to LVT to SLVT) on the cells of its worst
# setup path, one step at a time. A swap stays only if it helps that
# endpoint, hold at the cell's output keeps hold_trim_target, and no other
# endpoint falls under either target or loses slack below it.
#
# The delay cells HB1xp67 to HB4xp67 differ in width, so a smaller delay
# cell would leave the footprint and its pins. Only Vt flavors are swapped,
# and only between masters whose outline and pin shapes match.

# Setup slack sought at SS, in ps. It is ten times the largest difference
# between this extraction's setup and sign-off's on run 16's final database
# (0.2 ps, on port paths), and the final stage adds fill only.
set setup_trim_target 2.0
# SLVT share of the standard cells that the trim may reach
set slvt_limit 0.25

# The next faster flavor of a standard cell, or "" for SLVT, macros and
# cells without one
proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  set next $stem[dict get {R L L SL} $vt]
  if {[llength [get_lib_cells -quiet $next]] == 0} {
    return ""
  }
  return $next
}

# Outline and pin shapes of a master, for the footprint comparison
proc footprint {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    return ""
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The cells of an endpoint's worst setup path, from the endpoint back, up
# to the register, latch or macro that launches it
proc setup_path_cells {pin_name} {
  set cells {}
  set path_end [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max] 0]
  foreach point [get_property $path_end points] {
    set pin [get_pins -quiet [get_full_name [get_property $point pin]]]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[ends_walk [[$inst getMaster] getName]]} {
      continue
    }
    set cells [linsert $cells 0 $inst]
  }
  return $cells
}

# Endpoints under a slack bound, as a dict of pin name and slack
proc endpoints_under {side bound} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $bound] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $ends
}

# Endpoints of after that are new under the bound or lost slack, except
# the one being trimmed
proc endpoints_worse {before after except} {
  set worse {}
  dict for {pin slack} $after {
    if {$pin eq $except} {
      continue
    }
    if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 0.01} {
      lappend worse $pin
    }
  }
  return $worse
}

# SLVT share
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master]} {
    incr standard_cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt_cells
    }
  }
}
set slvt_before $slvt_cells

# Loop ends: every bank's held word and SRAM inputs, whose paths keep
# loop_trim_target of setup slack. The bar is the room held for the late
# change's gate (specification, Bank Loop Room), 60 ps, and 4 ps more for
# the difference between this extraction and sign-off's.
set loop_trim_target 64.0
set loop_pins {}
for {set bank 0} {$bank < 16} {incr bank} {
  set prefix "banks?$bank?.counters"
  lappend loop_pins {*}[get_pins -of_objects [get_cells "$prefix.held_data*"] -filter "name == D"]
  foreach pin [get_pins -of_objects [get_cells "$prefix.ram.macro"] -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] /] end] ne "clk"} {
      lappend loop_pins $pin
    }
  }
}
if {[llength $loop_pins] < 16 * 64} {
  error "route eco: only [llength $loop_pins] bank loop ends found"
}

proc loop_under {bound} {
  global loop_pins
  set ends [dict create]
  foreach path_end [find_timing_paths -to $loop_pins -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $bound] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $ends
}

# Faster flavors on the worst setup path into one endpoint until it reaches
# target. Each swap is judged against the endpoint lists of the last kept
# state, and is undone if the endpoint gains nothing, hold at the cell's
# output falls under hold_trim_target, or any other endpoint falls under the
# setup, hold or loop target or loses slack below it.
proc speed_up_path {pin_name target} {
  global setup_trim_target hold_trim_target loop_trim_target slvt_limit
  global setup_ends hold_ends loop_ends slvt_cells standard_cells
  set swaps {}
  set pin [get_pins $pin_name]
  foreach inst [setup_path_cells $pin_name] {
    set setup [get_property $pin slack_max]
    if {$setup >= $target} {
      break
    }
    if {[$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set faster [faster_flavor $master]
    if {$faster eq "" || [footprint $faster] eq ""
        || [footprint $faster] ne [footprint $master]} {
      continue
    }
    if {[string match *_SL $faster]
        && $slvt_cells + 1 > $slvt_limit * $standard_cells} {
      continue
    }

    replace_cell [get_cells [$inst getName]] $faster
    set gain [expr {[get_property $pin slack_max] - $setup}]
    set hold [get_property [output_pin $inst] slack_min]
    set reason ""
    if {$gain <= 0} {
      set reason "no gain"
    } elseif {$hold ne "INF" && $hold < $hold_trim_target} {
      set reason "hold [format %.1f $hold] ps at the output"
    } else {
      set hold_now [endpoints_under min $hold_trim_target]
      set worse [endpoints_worse $hold_ends $hold_now ""]
      if {[llength $worse] > 0} {
        set reason "hold at [lindex $worse 0]"
      } else {
        set setup_now [endpoints_under max $setup_trim_target]
        set worse [endpoints_worse $setup_ends $setup_now $pin_name]
        if {[llength $worse] > 0} {
          set reason "setup at [lindex $worse 0]"
        } else {
          set loop_now [loop_under $loop_trim_target]
          set worse [endpoints_worse $loop_ends $loop_now $pin_name]
          if {[llength $worse] > 0} {
            set reason "loop at [lindex $worse 0]"
          }
        }
      }
    }
    if {$reason ne ""} {
      replace_cell [get_cells [$inst getName]] $master
      puts "trim: [$inst getName] kept $master ($reason)"
      continue
    }
    set setup_ends $setup_now
    set hold_ends $hold_now
    set loop_ends $loop_now
    if {[string match *_SL $faster]} {
      incr slvt_cells
    }
    lappend swaps [list [$inst getName] $master $faster $pin_name \
                     [format %.1f $setup] [format %.1f [expr {$setup + $gain}]] \
                     [format %.1f $hold]]
  }
  return $swaps
}

set setup_ends [endpoints_under max $setup_trim_target]
set hold_ends [endpoints_under min $hold_trim_target]
set loop_ends [loop_under $loop_trim_target]
set setup_swaps {}
for {set round 1} {$round <= 3} {incr round} {
  puts "setup trim round $round: [dict size $setup_ends] endpoints under $setup_trim_target ps"
  set changed 0
  foreach pin_name [dict keys $setup_ends] {
    if {[llength [get_pins -quiet $pin_name]] != 1} {
      continue
    }
    set swaps [speed_up_path $pin_name $setup_trim_target]
    lappend setup_swaps {*}$swaps
    incr changed [llength $swaps]
  }
  if {$changed == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Loop trim
# ----------------------------------------------------------------------------
set loop_before [dict size $loop_ends]
set loop_swaps {}
for {set round 1} {$round <= 3} {incr round} {
  puts "loop trim round $round: [dict size $loop_ends] bank loop ends under $loop_trim_target ps"
  set changed 0
  foreach pin_name [dict keys $loop_ends] {
    set swaps [speed_up_path $pin_name $loop_trim_target]
    lappend loop_swaps {*}$swaps
    incr changed [llength $swaps]
  }
  if {$changed == 0} {
    break
  }
}

set setup_left {}
dict for {pin_name slack} $setup_ends {
  lappend setup_left [list $pin_name [format %.1f $slack] \
                        [format %.1f [get_property [get_pins $pin_name] slack_min]]]
}

set report [open $reports/route_eco_swaps.txt a]
puts $report "# Vt swaps of the setup trim: cell, flavor before, flavor after, endpoint,"
puts $report "# its setup slack before and after, hold slack at the cell's output"
foreach swap $setup_swaps {
  puts $report [join $swap "  "]
}
puts $report "# Endpoints still under $setup_trim_target ps of setup: pin, setup slack, hold slack"
foreach entry $setup_left {
  puts $report [join $entry "  "]
}
puts $report "# Vt swaps of the loop trim, in the same columns"
foreach swap $loop_swaps {
  puts $report [join $swap "  "]
}
puts $report "# Bank loop ends still under $loop_trim_target ps of setup: pin, setup slack"
dict for {pin_name slack} $loop_ends {
  puts $report "$pin_name  [format %.1f $slack]"
}
puts $report [format "# SLVT cells: %d of %d before, %d after (%.1f%%)" $slvt_before \
                $standard_cells $slvt_cells [expr {100.0 * $slvt_cells / $standard_cells}]]
close $report
puts "setup trim: [llength $setup_swaps] Vt swaps, [llength $setup_left] endpoints still under $setup_trim_target ps"
puts "loop trim: [llength $loop_swaps] Vt swaps, [dict size $loop_ends] of $loop_before bank loop ends still under $loop_trim_target ps"

# Timing is recomputed in full before it is judged and reported. After
# the setup trim's 29 swaps on run 17's repaired database, the session's
# incremental worst slack and TNS read -1197 ps and -33 ns, while its paths
# and a fresh session read 2.0 ps and none.
sta::delays_invalid

# A swap must not leave setup worse than the floor where it was met before
set setup_after [worst_setup]
if {$setup_after < $setup_trim_floor && $setup_after < $setup_before} {
  error "route eco: worst setup fell from $setup_before to $setup_after"
}

# Footprints are unchanged: nothing may have moved or lost its legality
check_placement -verbose
report_corners $reports/route_eco_after.txt
puts "after the trims:"
puts [exec head -6 $reports/route_eco_after.txt]

save_stage 5_4_route_eco
