# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------
# Sourced by global_place.tcl once the flops have a place.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Net of a port or an output pin, created when nothing uses it yet
proc net_of {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

# Flops in a snake through horizontal stripes, so that neighbours on a
# chain are neighbours on the die
proc snake_order {flops} {
  global dbu
  set stripe [expr {20 * $dbu}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Joins one chain from scan_in[index] to scan_out[index]. The port's old
# driver is a buffer or tie on a constant, which is taken off.
proc stitch {index flops} {
  set block [ord::get_db_block]
  set net [net_of [$block findBTerm scan_in\[$index\]] scan_in_$index]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN] [$inst getName]_scan]
  }

  set port [$block findBTerm scan_out\[$index\]]
  set old_net [$port getNet]
  set driver [$old_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old_net
    $port disconnect
    $port connect $net
  }

  # Drop the tie cell that drove the constant
  set tie_driver [$tie_net getFirstOutput]
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$tie_driver getInst]
  }
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
    odb::dbNet_destroy $tie_net
  }
}

# ----------------------------------------------------------------------------
# Chains by clock domain
# ----------------------------------------------------------------------------
set core_flops {}
set management_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    core_clk { lappend core_flops $inst }
    mgmt_clk { lappend management_flops $inst }
    default  { error "scan flop [$inst getName] has no clock port" }
  }
}

# Core chains of equal length, cut from one snake
set core_flops [snake_order $core_flops]
set total [llength $core_flops]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  stitch $chain [lrange $core_flops $first $last]
  lappend lengths [expr {$last - $first + 1}]
}

stitch $management_chain [snake_order $management_flops]
lappend lengths [llength $management_flops]

puts "scan chains: $lengths"
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
  puts $report [format "chain %d  %6d flops" $chain [lindex $lengths $chain]]
}
close $report
