# ----------------------------------------------------------------------------
# scan_restitch.tcl  Scan chains re-ordered by leaf clock net
# ----------------------------------------------------------------------------
# Sourced by clock_tree.tcl once the clocks are propagated. The chains were
# stitched at placement, where neighbours on a chain mostly sit on different
# leaf nets, and each such shift path loses at FF the derate on the clock
# path below the two nets' common point, which needed a delay cell on most
# of them (run 16). Each chain keeps its ports, its first and last flop and
# its set of flops, and the flops between are re-ordered by leaf net.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hold loss in ps that a shift path takes without a delay cell, and the
# detour in um that one more ps of loss beyond it is worth
set restitch_skew_free 8.0
set restitch_skew_cost 2.0

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# The scan input or scan_out port reached from a net through buffers and
# inverters, with the cells passed on the way
proc chain_next {net} {
  set found {}
  set passed {}
  set pending [list $net]
  set seen [dict create $net 1]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending $next
          lappend passed $inst
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan restitch: [llength $found] chain loads on [$net getName]"
  }
  return [list [lindex $found 0] $passed]
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan restitch: scan_in\[$index\] missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set passed {}
  while 1 {
    lassign [chain_next $net] load cells
    if {[llength $flops]} {
      lappend passed {*}$cells
    }
    lassign $load kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        error "scan restitch: chain $index ends at $object"
      }
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  return [list $flops $passed]
}

# ----------------------------------------------------------------------------
# Tours
# ----------------------------------------------------------------------------
proc flop_place {inst} {
  global flop_places
  if {![dict exists $flop_places $inst]} {
    set box [$inst getBBox]
    dict set flop_places $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [dict get $flop_places $inst]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest-neighbour order of the flops of one leaf net from a point
proc leaf_tour {flops from} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $flops {
      set d [distance $from [flop_place $inst]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend order $inst
    set from [flop_place $inst]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Hold loss between leaf nets
# ----------------------------------------------------------------------------
# A shift path from one leaf net to another loses at hold the skew between
# them and the derate on the clock path below their common net (5% each
# way), which the reconvergence credit does not return.
proc pin_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
    error "scan restitch: no clock arrival at $pin_name"
  }
  return $arrival
}

# Clock nets from a register's leaf net up to the port, each with the
# arrival at its driver
proc clock_ancestry {inst} {
  set pin [$inst findITerm CLK]
  set ancestry [list [list [[$pin getNet] getName] [pin_arrival [$inst getName]/CLK]]]
  set net [$pin getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend ancestry [list [$net getName] [pin_arrival [$cell getName]/[[$input getMTerm] getName]]]
  }
  return $ancestry
}

proc hold_loss {from to} {
  set from_arrival [lindex $from 0 1]
  set to_arrival   [lindex $to 0 1]
  set common_arrival 0.0
  set above [dict create {*}[concat {*}$from]]
  foreach level $to {
    lassign $level net arrival
    if {[dict exists $above $net]} {
      set common_arrival $arrival
      break
    }
  }
  expr {$to_arrival - $from_arrival
        + 0.05 * ($to_arrival - $common_arrival + $from_arrival - $common_arrival)}
}

# ----------------------------------------------------------------------------
# Re-order
# ----------------------------------------------------------------------------
set flop_places [dict create]
set lengths {}
set removed 0
set boundaries 0
set late_boundaries 0
for {set chain 0} {$chain <= $management_chain} {incr chain} {
  lassign [trace_chain $chain] flops passed
  set first [lindex $flops 0]
  set last  [lindex $flops end]

  # Flops between the ends by leaf clock net
  set leaves [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ancestry [dict create]
  dict for {leaf members} $leaves {
    dict set ancestry $leaf [clock_ancestry [lindex $members 0]]
  }

  # The leaf nets in turn from the first flop: the next is the nearest,
  # with each ps of hold loss beyond restitch_skew_free counted as
  # restitch_skew_cost um
  set order [list $first]
  set here [flop_place $first]
  set here_ancestry [clock_ancestry $first]
  set here_leaf [[[$first findITerm CLK] getNet] getName]
  if {[dict exists $leaves $here_leaf]} {
    set tour [leaf_tour [dict get $leaves $here_leaf] $here]
    lappend order {*}$tour
    set here [flop_place [lindex $tour end]]
    dict unset leaves $here_leaf
  }
  while {[dict size $leaves]} {
    set best ""
    set best_cost 0
    set best_loss 0
    dict for {leaf members} $leaves {
      set nearest -1
      foreach inst $members {
        set d [distance $here [flop_place $inst]]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      set loss [hold_loss $here_ancestry [dict get $ancestry $leaf]]
      set cost [expr {double($nearest) / $dbu + $restitch_skew_cost * max(0.0, $loss - $restitch_skew_free)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
        set best_loss $loss
      }
    }
    incr boundaries
    if {$best_loss > $restitch_skew_free} {
      incr late_boundaries
    }
    set tour [leaf_tour [dict get $leaves $best] $here]
    lappend order {*}$tour
    set here [flop_place [lindex $tour end]]
    set here_ancestry [dict get $ancestry $best]
    dict unset leaves $best
  }
  lappend order $last

  if {[llength $order] != [llength $flops]
      || [lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
    error "scan restitch: chain $chain lost or gained flops"
  }

  # Each SI from the QN net of the flop before it
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [lindex $order [expr {$position - 1}]]
    set scan_in [[lindex $order $position] findITerm SI]
    $scan_in disconnect
    $scan_in connect [[$previous findITerm QN] getNet]
  }

  # Buffers that served only the old links
  foreach inst [lreverse $passed] {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$output getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  lappend lengths [llength $order]
}

# ----------------------------------------------------------------------------
# Chains against the placement record
# ----------------------------------------------------------------------------
set recorded {}
set handle [open $build_dir/reports/scan_chains.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain\s+\d+\s+(\d+)\s+flops$} $line -> length]} {
    lappend recorded $length
  }
}
close $handle
for {set chain 0} {$chain <= $management_chain} {incr chain} {
  lassign [trace_chain $chain] flops
  if {[llength $flops] != [lindex $recorded $chain]} {
    error "scan restitch: chain $chain has [llength $flops] flops, scan_chains.txt [lindex $recorded $chain]"
  }
}
puts "scan restitch: chains $lengths, $boundaries leaf changes,\
  $late_boundaries of them over $restitch_skew_free ps of hold loss, $removed buffers removed"
