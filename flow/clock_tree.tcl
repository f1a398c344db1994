# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees for core_clk and mgmt_clk, and timing repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl
open_stage_corners [stage_db 3_2_detail_place] 0

set block [ord::get_db_block]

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
  puts [format "SRAM %s on a buffer from %s (was %s), leaf %s %.1f um away" \
    $name [$parent getName] $old_net [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair with the tree in place
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built: clocks are propagated and the
# port budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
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
