# ----------------------------------------------------------------------------
# route_repair.tcl  Timing repair on the detailed-routed database (ECO)
# ----------------------------------------------------------------------------
# The last setup and hold misses are mended on the routed database with the
# extracted parasitics: setup by Vt swaps and sizing in place, hold by a
# delay cell in front of each endpoint that misses. Only the new and resized
# cells move, and only the nets of the cells that changed are routed again.
#
# Hold is judged at three corners here, SS, FF and TT, since the targets ask
# for hold at SS and FF and sign-off reports TT as well; the stages before
# load SS and FF only.
source flow/settings.tcl
source flow/corners.tcl

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Three corners
# ----------------------------------------------------------------------------
open_routed_stage [stage_db 5_2_detail_route] $build_dir/5_2_detail_route.spef
# The delay cells stay barred for repair_design and the setup repair: in
# run 13, repair_design buffered a 29 fF wire with an HB1 delay cell (196 ps,
# 468 ps of slew) and the final setup slack fell to -87 ps. The hold repair
# below names its cells itself.
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer

report_corners $reports/route_repair_before.txt
puts "before repair:"
puts [exec head -6 $reports/route_repair_before.txt]

# Places and masters before, so that every cell that is added, resized or
# moved can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------
# The Liberty's 320 ps transition limit holds at every corner. Run 11's
# first routed repair left 45 pins 2 to 12 ps over it at SS in sign-off,
# on nets that the global-route repair had passed on its estimates, so the
# extracted nets are repaired again with a margin.
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Sign-off holds each clock pin to 60 ps of slew at TT. In run 12 one flop
# of a gated bank subtree, placed 76 um of wire from its leaf buffer, saw
# 82.6 ps there (103 ps at SS in this stage's timing, where the next worst
# pin had 66). Where a register's clock pin sees more than clock_slew_bar at
# SS, the sink of that leaf net farthest from the buffer, and the sinks
# nearer to it than to the buffer, get a clock buffer of their own, halfway
# between the leaf buffer and them.
set clock_slew_bar 70.0
set clock_fixes 0
set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_bar} {
    set net [get_nets -of_objects $pin]
    dict set far_sinks [get_full_name $net] $net
  }
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set dbu [$block getDbUnitsPerMicron]
dict for {net_name net} $far_sinks {
  set driver ""
  set sinks {}
  foreach pin [get_pins -of_objects $net] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {[get_property $pin direction] eq "output"} {
      set driver [list $x $y]
    } else {
      lappend sinks [list $pin [list $x $y]]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    error "route repair: clock net $net_name has no driver or no sink"
  }
  # The sink farthest from the leaf buffer, and every sink nearer to it
  # than to the leaf buffer, go behind the new buffer
  set far ""
  foreach sink $sinks {
    if {$far eq "" || [manhattan [lindex $sink 1] $driver] > [manhattan $far $driver]} {
      set far [lindex $sink 1]
    }
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink pin place
    if {[manhattan $place $far] < [manhattan $place $driver]} {
      lappend loads $pin
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
  }
  if {[llength $loads] == 0} {
    error "route repair: clock net $net_name has no far sink"
  }
  set x [expr {(([lindex $driver 0] + $sum_x / [llength $loads]) / 2.0) / $dbu}]
  set y [expr {(([lindex $driver 1] + $sum_y / [llength $loads]) / 2.0) / $dbu}]
  incr clock_fixes
  insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name route_clock_$clock_fixes -net_name route_clock_net_$clock_fixes
  set new_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
  $new_net setSigType CLOCK
  puts "clock: [llength $loads] sinks of $net_name moved behind a buffer at [format {%.1f %.1f} $x $y] um,\
    [format %.1f [expr {[manhattan $far $driver] / double($dbu)}]] um from the farthest"
}
puts "clock: $clock_fixes leaf nets split"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffering \
  -skip_gate_cloning

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Target slack in ps at every corner: the hold margin, and 1 ps for the
# nets that are routed again after the repair
set hold_target [expr {$hold_margin + 1.0}]
# A delay cell goes in only where the setup slack at SS keeps this much
# after it, in ps.
set setup_keep  20.0
# A BUFx2, the smallest step, stays in front of an endpoint as long as its
# setup slack keeps this much, in ps. In run 14 two counter bank address
# pins lost their BUFx2 at 17 to 18 ps of setup and kept -6.7 and -5.8 ps
# of hold, on an extraction (-lef_res) that read setup 7 to 15 ps worse
# than sign-off's.
set setup_floor 5.0
# Delay cells by the hold slack that they make up at least (their RVT delay
# at FF, 13 to 35 ps, from the kit's Liberty at 5 to 10 ps of slew and one
# or two input loads), with their delay at SS taken from setup (24 to 75 ps,
# rounded up)
set delay_cells {
  12  HB1xp67_ASAP7_75t_R  30
  19  HB2xp67_ASAP7_75t_R  45
  27  HB3xp67_ASAP7_75t_R  60
  999 HB4xp67_ASAP7_75t_R  80
}

proc hold_misses {target} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    lappend misses [list [get_full_name $pin] [get_property $path_end slack]]
  }
  return $misses
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "route repair: no database pin for [get_full_name $pin]"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The cell that drives a pin, as its database instance
proc pin_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "route repair: no driver on the net of [get_full_name $pin]"
}

# Delay cells by size. Below HB1 comes a BUFx2: the delay cells are weak,
# and at an SRAM input (5 fF) an HB1 costs up to about 90 ps at SS, where a
# BUFx2 costs about 40 and still gives about 18 ps at FF.
set hold_sizes {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set downsized 0
set removed 0

# Where an endpoint keeps less than setup_keep of setup slack at SS, its
# delay cells are made smaller one step at a time, largest first, and the
# last one is taken out when even a BUFx2 is too slow. Removal is allowed only
# before the new nets get wire loads, which make rsz take them as
# constrained (RSZ-0097).
proc keep_setup {pin_name may_remove} {
  global chains hold_sizes setup_keep setup_floor downsized removed
  set pin   [get_pins $pin_name]
  set cells [dict get $chains $pin_name]
  while {[llength $cells] > 0} {
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack eq "INF" || $setup_slack >= $setup_keep} {
      break
    }
    set largest ""
    set largest_size 0
    foreach inst $cells {
      set size [lsearch $hold_sizes [[$inst getMaster] getName]]
      if {$size > $largest_size} {
        set largest $inst
        set largest_size $size
      }
    }
    if {$largest ne ""} {
      replace_cell [get_cells [$largest getName]] [lindex $hold_sizes [expr {$largest_size - 1}]]
      incr downsized
      continue
    }
    # The smallest cell stays where setup keeps setup_floor: a few ps of
    # setup on this extraction is worth more than a hold miss
    if {!$may_remove || $setup_slack >= $setup_floor} {
      puts "setup: $pin_name keeps [format %.1f $setup_slack] ps with its smallest delay cells"
      break
    }
    set last [lindex $cells end]
    set name [$last getName]
    remove_buffers [get_cells $name]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "route repair: delay cell $name was not removed"
    }
    set cells [lrange $cells 0 end-1]
    incr removed
  }
  dict set chains $pin_name $cells
}

unset_dont_use $hold_cells
set added 0
set skipped {}
# Endpoint pin name -> the delay cells put in front of it, first to last
set chains [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set misses [hold_misses $hold_target]
  puts "hold round $round: [llength $misses] endpoints under $hold_target ps"
  if {[llength $misses] == 0} {
    break
  }
  foreach miss $misses {
    lassign $miss pin_name slack
    if {$pin_name in $skipped} {
      continue
    }
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      # An output port: the budget is the SDC's, and no cell goes there
      lappend skipped $pin_name
      puts "hold: $pin_name is not a cell pin, left"
      continue
    }
    set need [expr {$hold_target - $slack}]
    foreach {limit cell setup_cost} $delay_cells {
      if {$need <= $limit} {
        break
      }
    }
    # Each insertion is checked against setup at once (keep_setup), so only
    # an endpoint without room for the smallest cell is left here
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack ne "INF" && $setup_slack < $setup_keep} {
      lappend skipped $pin_name
      puts "hold: $pin_name left at [format %.1f $slack] ps, setup slack [format %.1f $setup_slack] ps"
      continue
    }
    set location [pin_location $pin]
    incr added
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name route_hold_$added -net_name route_hold_net_$added
    dict lappend chains $pin_name [pin_driver $pin]
    set length [llength [dict get $chains $pin_name]]
    keep_setup $pin_name 1
    if {[llength [dict get $chains $pin_name]] < $length} {
      # Setup allows no further delay here
      lappend skipped $pin_name
      puts "hold: $pin_name left at [format %.1f [get_property $pin slack_min]] ps, setup allows no further delay cell"
    }
  }
}
puts "hold: $added delay cells added, [llength $skipped] endpoints left"

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------
# Every cell that was there keeps its place. The new cells keep one site
# clear on each side, so that no cell beside them loses the access points of
# its pins: a trial without the padding stopped in detailed routing on a
# scan-enable pin of an untouched flop (DRT-1231).
proc legalize_new {} {
  global before
  set block [ord::get_db_block]
  set new_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend new_cells $name
    } elseif {[lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $new_cells] > 0} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize_new

# ----------------------------------------------------------------------------
# Setup after the delay cells
# ----------------------------------------------------------------------------
# Each delay cell was sized against its endpoint's setup as it went in, with
# the pin's own load (5 fF at an SRAM input). Now legalized, each new net
# gets a wire load of 0.3 fF an um of the distance to the pin it drives, and
# the sizes are checked again, this time without removal.
proc driven_distance {inst} {
  set box [$inst getBBox]
  set distance 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {$found} {
        set distance [expr {max($distance, (abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0)}]
      }
    }
  }
  return $distance
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "route repair: [$inst getName] drives no net"
}
dict for {pin_name cells} $chains {
  foreach inst $cells {
    set_load [expr {0.3 * [driven_distance $inst]}] [get_nets [[output_net $inst] getName]]
  }
}
dict for {pin_name cells} $chains {
  keep_setup $pin_name 0
  set pin [get_pins $pin_name]
  set hold_slack [get_property $pin slack_min]
  if {$hold_slack ne "INF" && $hold_slack < 0} {
    puts "hold: $pin_name at [format %.1f $hold_slack] ps, setup [format %.1f [get_property $pin slack_max]] ps"
  }
}
puts "setup after hold: $downsized delay cells made smaller, $removed taken out"
# A BUFx2 is wider than an HB1, so the changed cells are legalized again
legalize_new
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# A net that has lost its wire, or never had one, is routed as well
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route repair: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt

# The router can still stop on a pin that has lost its access points
# (DRT-1231). The wires of every net of that pin's cell are then removed as
# well and the route is run again, at most three times. The log named here
# is the one that the Makefile writes.
set route_log $build_dir/logs/5_3_route_repair.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -output_drc $reports/route_repair_drc.rpt \
      -droute_end_iter 24 \
      -verbose 1
  } message]} {
    break
  }
  if {$attempt >= 3 || ![file exists $route_log]} {
    error "route repair: detailed routing failed on attempt $attempt: $message"
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $route_log]]
  if {[llength $pins] == 0} {
    error "route repair: detailed routing failed on attempt $attempt: $message"
  }
  set pin_name [lindex $pins end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "route repair: no cell for the pin $pin_name named in DRT-1231"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route repair: attempt $attempt stopped at $pin_name; its cell's nets are routed again"
}
global_connect

save_stage 5_3_route_repair

set markers 0
if {[file exists $reports/route_repair_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/route_repair_drc.rpt]]
}
puts "route repair markers: $markers"
