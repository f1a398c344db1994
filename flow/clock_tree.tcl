# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees for core_clk and mgmt_clk, and timing repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl
open_stage_corners [stage_db 3_2_detail_place] 0

set block [ord::get_db_block]

# A register farther than far_sink_distance (um) from its leaf buffer gets
# a buffer of its own.
set far_sink_distance 50.0

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the 22 SRAMs a macro tree of their own and
# balance it apart from the registers. Their clock pins are taken off their
# nets here, and each is hung, once the tree stands, near the leaf of the
# nearest register of the same clock net, from where it climbs to its
# planned arrival below.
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
# Leaf clusters and buffer sizes
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size      16
set cluster_diameter  50

# The platform estimates clock wires at the resistance of the lower layers;
# the tree is routed on M4 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer_sizes \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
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
# SRAM clocks at their planned arrival
# ----------------------------------------------------------------------------
# The SRAM inputs need 50 ps of hold at every corner. Delay cells give it
# at three to four times their delay at FF in setup at SS, a clock offset
# at under twice, so each SRAM is clocked ahead of the registers that
# launch into it by the plan's offset at FF (sram_clock_plan). Its buffer
# is hung on the net of the tree, at or above its leaf level, whose
# arrival comes nearest the target. A clock gate bounds the climb, so that
# a gated SRAM keeps its gated clock.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc planned_offset {name} {
  global sram_clock_plan
  foreach {pattern offset} $sram_clock_plan {
    if {[string match $pattern $name]} {
      return $offset
    }
  }
  error "SRAM $name has no planned clock arrival"
}

# Clock pins of the registers that launch the shortest path into each
# input of an SRAM. Names are copied out first, because a path end does not
# outlive the next timing query.
proc launch_clock_pins {name} {
  set inputs [get_pins $name/* -filter "direction == input"]
  set starts {}
  foreach path_end [find_timing_paths -to $inputs -path_delay min -corner fast \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend starts [get_full_name [get_property $path_end startpoint]]
  }
  set clock_pins {}
  foreach start [lsort -unique $starts] {
    set clock_pin [get_pins -quiet [string range $start 0 [expr {[string last / $start] - 1}]]/CLK]
    if {$clock_pin ne ""} {
      lappend clock_pins $clock_pin
    }
  }
  if {![llength $clock_pins]} {
    error "no register launches into SRAM $name"
  }
  return $clock_pins
}

# Net above an SRAM buffer's input. The climb stops below a net that a
# clock gate drives: hung there, the SRAM buffer's wire loaded the gate and
# delayed its whole subtree by about 50 ps at FF.
proc net_above {input} {
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set above [[[$driver getInst] findITerm A] getNet]
  set above_driver [$above getFirstOutput]
  if {$above_driver eq "NULL" || ![string match BUF* [[[$above_driver getInst] getMaster] getName]]} {
    return ""
  }
  return $above
}

# The launching registers are found once, and their arrivals read again at
# every step, since an SRAM buffer that climbs loads the nets above them.
proc sram_offset {name} {
  global sram_launchers
  set arrivals [lmap clock_pin [dict get $sram_launchers $name] {
    get_property $clock_pin arrival_min_rise
  }]
  return [expr {[get_property [get_pins $name/clk] arrival_min_rise] - [median $arrivals]}]
}

set sram_launchers [dict create]
foreach entry $sram_buffers {
  lassign $entry output name
  dict set sram_launchers $name [launch_clock_pins $name]
}

# Each SRAM still later than its window climbs one level at a time, all of
# them between two estimates. A climb loads the nets above the others, so
# every SRAM is looked at again in each round. The levels near the root
# are 20 to 40 ps apart at FF, so one that ends earlier than its window
# then takes delay buffers ahead of its own, one a step.
set climbed 0
for {set round 1} {$round <= 12} {incr round} {
  set moved 0
  foreach entry $sram_buffers {
    lassign $entry output name
    if {[sram_offset $name] <= [planned_offset $name] + $sram_clock_window / 2.0} {
      continue
    }
    set input [[$output getInst] findITerm A]
    set above [net_above $input]
    if {$above eq ""} {
      continue
    }
    puts [format "SRAM clock %s from %s at %+.1f ps up to %s" $name [[$input getNet] getName] \
      [sram_offset $name] [$above getName]]
    $input disconnect
    $input connect $above
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
  incr climbed $moved
}
puts "SRAM clocks: $climbed buffer levels climbed"

set sram_clock_pads 4
set padded 0
for {set step 1} {$step <= $sram_clock_pads} {incr step} {
  set early {}
  foreach entry $sram_buffers {
    lassign $entry output name
    if {[sram_offset $name] < [planned_offset $name] - $sram_clock_window / 2.0} {
      lappend early $output
    }
  }
  if {![llength $early]} {
    break
  }
  foreach output $early {
    set buffer [[$output getInst] getName]
    lassign [[$output getInst] getLocation] x y
    incr padded
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -net [get_nets [[[[$output getInst] findITerm A] getNet] getName]] \
      -load_pins [get_pins $buffer/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_sram_pad_$padded -net_name clknet_sram_pad_$padded
    [[[$output getInst] findITerm A] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
}
puts "SRAM clocks: $padded delay buffers added"

# The buffer's size trims what the levels leave: each SRAM outside its
# window takes the size that brings it nearest its plan.
set trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trim [dict create]
foreach entry $sram_buffers {
  lassign $entry output name
  set miss [expr {abs([sram_offset $name] - [planned_offset $name])}]
  if {$miss > $sram_clock_window} {
    dict set trim $name [list [$output getInst] $clock_buffer $miss]
  }
}
foreach size $trim_sizes {
  dict for {name record} $trim {
    [lindex $record 0] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  dict for {name record} $trim {
    lassign $record inst best miss
    set size_miss [expr {abs([sram_offset $name] - [planned_offset $name])}]
    if {$size_miss < $miss} {
      dict set trim $name [list $inst $size $size_miss]
    }
  }
}
dict for {name record} $trim {
  lassign $record inst best miss
  $inst swapMaster [[ord::get_db] findMaster $best]
  puts [format "SRAM clock %s on a %s" $name $best]
}
estimate_parasitics -placement

foreach entry $sram_buffers {
  lassign $entry output name
  set clock_pin [get_pins $name/clk]
  set early [get_property $clock_pin arrival_min_rise]
  set late  [get_property $clock_pin arrival_max_rise]
  set offset [sram_offset $name]
  set plan [planned_offset $name]
  puts [format "SRAM clock %s on %s: %.1f ps at FF (plan %+d, reached %+.1f%s), %.1f ps at SS" \
    $name [[[[$output getInst] findITerm A] getNet] getName] $early $plan $offset \
    [expr {abs($offset - $plan) > $sram_clock_window ? ", outside the window" : ""}] $late]
}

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
global_connect
check_placement -verbose

# Mirroring follows in a session of its own (mirror.tcl)
save_stage 4_1_clock_tree_unmirrored

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/reports/clock_tree_timing.txt
report_corners $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
puts [exec head -6 $report]
