# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees for core_clk and mgmt_clk, and timing repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl
open_stage_corners [stage_db 3_2_detail_place] 0

set block [ord::get_db_block]

# Tree settings
# A register farther than far_sink_distance (um) from its leaf buffer gets
# a buffer of its own. An SRAM may be clocked up to sram_clock_lift buffer
# levels ahead of the leaves while it stays sram_lift_margin (ps) after the
# earliest register. In run 17 a margin of 10 ps at this stage left a
# staging SRAM 19.8 ps before the earliest register after routing, and the
# core clock's skew at SS at 105.5 ps, so the margin is 40 ps.
set far_sink_distance 50.0
set sram_clock_lift   2
set sram_lift_margin  40.0

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the 22 SRAMs a macro tree of their own and
# balance it apart from the registers, clocking them well before the flops
# that they talk to. Their clock pins are taken off their nets here and each
# is hung, once the tree stands, on the leaf net of the nearest register of
# the same clock net, so that an SRAM is clocked with its neighbours.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set neighbours {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    set master [[$sink getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK"
        && ([string match DFF* $master] || [string match SDF* $master])} {
      lappend neighbours [$sink getName]
    }
  }
  if {![llength $neighbours]} {
    error "no register shares the clock net [$net getName] of [$inst getName]"
  }
  lappend sram_clocks [list [$inst getName] [$net getName] $neighbours]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The platform estimates clock wires at the resistance of the lower layers;
# the tree is routed on M4 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net above the leaf buffer that is nearest the pin, so that it sits at
# the depth of a leaf and its pin sees a short wire.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set index 0
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry name old_net neighbours
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [pin_centre $pin] px py

  set leaves {}
  foreach flop $neighbours {
    set driver [[[[$block findInst $flop] findITerm CLK] getNet] getFirstOutput]
    lappend leaves [$driver getInst]
  }
  set best ""
  set best_distance 0
  foreach leaf [lsort -unique $leaves] {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A register straight on a clock gate has no leaf buffer above it
  if {[$best findITerm A] eq "NULL"} {
    set leaf_net [[[$block findInst [lindex $neighbours 0]] findITerm CLK] getNet]
    $pin connect $leaf_net
    puts "SRAM $name on [$leaf_net getName] (was $old_net)"
    continue
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  insert_buffer \
    -buffer_cell $clock_buffer \
    -net [get_nets [$parent getName]] \
    -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
    -buffer_name clkbuf_sram_$index \
    -net_name clknet_sram_$index
  lappend sram_buffers [list [[$pin getNet] getFirstOutput] $name]
  puts [format "SRAM %s on a buffer from %s (was %s), leaf %s %.1f um away" \
    $name [$parent getName] $old_net [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# The clusterer can leave a register far from its leaf buffer, as in a
# gated bank subtree of run 16 (75 um), whose clock pin then broke the slew
# limit after routing. On each leaf net, the sink farthest from the buffer,
# when over far_sink_distance, and the sinks nearer to it than to the
# buffer get a clock buffer of their own, halfway between.
set far_fixes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  set sinks {}
  set far ""
  set far_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_distance} {
      set far [list $x $y]
      set far_distance $distance
    }
  }
  if {$far_distance <= $far_sink_distance * $dbu} {
    continue
  }
  lassign $far fx fy
  set loads {}
  set load_iterms {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink iterm x y
    if {abs($x - $fx) + abs($y - $fy) < abs($x - $dx) + abs($y - $dy)} {
      lappend loads [get_pins [[$iterm getInst] getName]/CLK]
      lappend load_iterms $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {(($dx + $sum_x / [llength $loads]) / 2.0) / $dbu}]
  set y [expr {(($dy + $sum_y / [llength $loads]) / 2.0) / $dbu}]
  # A leaf net feeds no buffer
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  incr far_fixes
  insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name clkbuf_far_$far_fixes -net_name clknet_far_$far_fixes
  [[lindex $load_iterms 0] getNet] setSigType CLOCK

  # On a leaf net, the new buffer is hung beside the leaf buffer, on the net
  # that feeds it, so that the far sinks keep the depth of their leaf.
  # Below the leaf buffer, the two far sinks of run 24 came 13 and 21 ps
  # after every other clock pin, and core_clk skew at SS reached 108.5 ps.
  # A net that also feeds buffers keeps the new buffer below it.
  set buffer [[[[lindex $load_iterms 0] getNet] getFirstOutput] getInst]
  set leaf_input [[[$net getFirstOutput] getInst] findITerm A]
  if {$leaf && $leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect [$leaf_input getNet]
  }
  puts [format "far sinks: %d of %s behind a buffer at %.1f %.1f um, the farthest %.1f um away" \
    [llength $loads] [$net getName] $x $y [expr {double($far_distance) / $dbu}]]
}
puts "far sinks: $far_fixes leaf nets split"

detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built and its wires estimated: clocks
# are propagated and the port budgets count from the register nearest the
# mean arrival, which the SDC picks as it is read. Picked from a tree
# without wires, that register can lie well off the mean once the wires
# are counted, and every input port path is then repaired for that offset.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_flow_constraints

# ----------------------------------------------------------------------------
# SRAM clocks ahead of their registers
# ----------------------------------------------------------------------------
# The SRAM inputs need 50 ps of hold, which delay cells give at three to
# four times their delay at FF in setup at SS, and at leaf depth an SRAM's
# own buffer made it the latest clock pin of the design (run 16). Each SRAM
# buffer is moved up the tree a buffer level at a time, at most
# sram_clock_lift levels, while its clock pin stays at least
# sram_lift_margin later than the earliest register at SS and at FF, so
# that the clock skew over the registers and macros does not grow. The
# lift stops at a clock gate.

# Earliest register of each clock, and the clock of each SRAM
set register_floor_late  [dict create]
set register_floor_early [dict create]
set sram_clock [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach clock_pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $clock_pin]
    if {![string match */CLK $pin_name]} {
      dict set sram_clock $pin_name $clock_name
      continue
    }
    set late  [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {![dict exists $register_floor_late $clock_name]
        || $late < [dict get $register_floor_late $clock_name]} {
      dict set register_floor_late $clock_name $late
    }
    if {![dict exists $register_floor_early $clock_name]
        || $early < [dict get $register_floor_early $clock_name]} {
      dict set register_floor_early $clock_name $early
    }
  }
}

set lifted 0
foreach entry $sram_buffers {
  lassign $entry output name
  set input [[$output getInst] findITerm A]
  set clock_pin [get_pins $name/clk]
  set clock_name [dict get $sram_clock [get_full_name $clock_pin]]
  set floor_late  [dict get $register_floor_late $clock_name]
  set floor_early [dict get $register_floor_early $clock_name]
  set late  [get_property $clock_pin arrival_max_rise]
  set early [get_property $clock_pin arrival_min_rise]
  for {set level 0} {$level < $sram_clock_lift} {incr level} {
    set above [[$input getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      break
    }
    set above_name [[$above getInst] getName]
    set step_late  [expr {[get_property [get_pins $above_name/Y] arrival_max_rise] - [get_property [get_pins $above_name/A] arrival_max_rise]}]
    set step_early [expr {[get_property [get_pins $above_name/Y] arrival_min_rise] - [get_property [get_pins $above_name/A] arrival_min_rise]}]
    if {$late - $step_late < $floor_late + $sram_lift_margin
        || $early - $step_early < $floor_early + $sram_lift_margin} {
      break
    }
    set net [[[$above getInst] findITerm A] getNet]
    $input disconnect
    $input connect $net
    set late  [expr {$late - $step_late}]
    set early [expr {$early - $step_early}]
    incr lifted
  }
  puts [format "SRAM clock %s from %s, about %.1f ps at SS and %.1f ps at FF" \
    [get_full_name $clock_pin] [[$input getNet] getName] $late $early]
}
puts "SRAM clocks: $lifted buffer levels lifted"
dict for {clock_name floor} $register_floor_late {
  puts [format "SRAM clocks: %s registers from %.1f ps at SS and %.1f ps at FF" \
    $clock_name $floor [dict get $register_floor_early $clock_name]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains by leaf net
# ----------------------------------------------------------------------------
source flow/scan_restitch.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair with the tree in place
# ----------------------------------------------------------------------------
report_corners $build_dir/reports/clock_tree_before_repair.txt
puts [exec head -4 $build_dir/reports/clock_tree_before_repair.txt]

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 30
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

save_stage 4_1_clock_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/reports/clock_tree_timing.txt
report_corners $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
puts [exec head -6 $report]
