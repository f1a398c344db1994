# ----------------------------------------------------------------------------
# scan_shift_sim.tcl  Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------------
# Started by scan_shift_sim.sh with SCAN_NETLIST, SCAN_WORK and, when the
# flow's chain lengths are to be compared, SCAN_CHAIN_REPORT.

source flow/settings.tcl

proc stop {message} {
  puts "FAIL  $message"
  puts "scan trace: FAIL"
  exit 1
}

foreach variable {SCAN_NETLIST SCAN_WORK} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set netlist $::env(SCAN_NETLIST)
set work    $::env(SCAN_WORK)
if {![file readable $netlist]} {
  stop "netlist $netlist is missing"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {[catch {read_verilog $netlist} message]} {
  stop "$netlist does not read: $message"
}
if {[catch {link_design tiering_engine} message]} {
  stop "$netlist does not link: $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the number of inverters passed
proc chain_loads {start} {
  set found {}
  set pending [list [list $start 0]]
  set seen [dict create $start 1]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set step [expr {[string match INV* $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending [list $next [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set on_chain [dict create]
set chains {}
set problems {}
for {set chain 0} {$chain <= $management_chain} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set last scan_in\[$chain\]
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]
      if {[llength $loads]} {
        lappend problems "chain $chain forks after $last into [lrange $names 0 3]"
      } else {
        lappend problems "chain $chain broken after $last"
      }
      break
    }
    lassign [lindex $loads 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      lappend problems "chain $chain reaches $name again, already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lappend flops $name
    set last $name
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain broken at the open QN of $name"
      break
    }
  }
  lappend chains [list $chain $flops $inversions]
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
# Every scan flop inverts (QN only), so a chain inverts when its flops and
# inverters together are odd in number.
file mkdir $work
set chain_file [open $work/chains.txt w]
set plusargs   [open $work/plusargs.txt w]
puts $chain_file "# Written by scripts/scan_shift_sim.tcl from $netlist"
puts $chain_file [format "# %-5s %7s %11s %7s" chain flops inverters inverts]
foreach entry $chains {
  lassign $entry chain flops inversions
  set length [llength $flops]
  set inverts [expr {($length + $inversions) % 2}]
  puts $chain_file [format "  %-5d %7d %11d %7d" $chain $length $inversions $inverts]
  puts $plusargs "+length$chain=$length +invert$chain=$inverts"
  puts [format "note  chain %d  %5d flops  %d inverters  inverts %d" $chain $length $inversions $inverts]
}
foreach entry $chains {
  lassign $entry chain flops
  set position 0
  foreach name $flops {
    puts $chain_file [format "flop %d %5d %s" $chain $position $name]
    incr position
  }
}
close $chain_file
close $plusargs

# Empty modules for cells with no signal pins, such as taps
set physical [open $work/physical_cells.v w]
puts $physical "// Written by scripts/scan_shift_sim.tcl: cells without signal pins"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    puts $physical "module $name;\nendmodule"
  }
}
close $physical

# ----------------------------------------------------------------------------
# Lengths against the flow record
# ----------------------------------------------------------------------------
if {[dict size $on_chain] != $scan_flops} {
  lappend problems "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops on no chain"
}

if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
  set report_file $::env(SCAN_CHAIN_REPORT)
  if {![file readable $report_file]} {
    stop "chain report $report_file is missing"
  }
  set recorded [dict create]
  set handle [open $report_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\d+)\s+flops$} $line -> chain length]} {
      dict set recorded $chain $length
    }
  }
  close $handle
  if {[dict size $recorded] != [llength $chains]} {
    stop "chain report $report_file holds [dict size $recorded] chains, not [llength $chains]"
  }
  foreach entry $chains {
    lassign $entry chain flops
    if {[dict get $recorded $chain] != [llength $flops]} {
      lappend problems "chain $chain has [llength $flops] flops, the flow recorded [dict get $recorded $chain]"
    }
  }
  puts "note  lengths compared with $report_file"
}

foreach problem $problems {
  puts "FAIL  $problem"
}
if {[llength $problems]} {
  puts "scan trace: FAIL"
  exit 1
}
puts "scan trace: PASS ([dict size $on_chain] flops on [llength $chains] chains)"
