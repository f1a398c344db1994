# ----------------------------------------------------------------------------
# trim.tcl  Vt trim of the new cells and the ECO's final views
# ----------------------------------------------------------------------------
# Reads the routed ECO database with its own extraction. Where a new cell's
# output misses setup at SS, it takes the next faster Vt flavor (RVT to LVT
# to SLVT); the flavors share footprint and pins, so nothing is placed or
# routed again. Hold is reported, not repaired: the new flops sit on the
# leaf clock net of the flop that they precede on the chain.
source flow/settings.tcl
source flow/corners.tcl
source flow/eco/settings.tcl

if {![info exists ::env(ECO_BUILD)]} {
  error "eco trim: ECO_BUILD is not set"
}
set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
set spef $eco_build/eco_route.spef

# Setup slack in ps that a new cell's output is brought to
set setup_target 0.0

open_routed_stage $eco_build/eco_route.odb $spef
set block [ord::get_db_block]

report_corners $reports/eco_trim_before.txt
puts "eco trim, before:"
puts [exec head -3 $reports/eco_trim_before.txt]

# ----------------------------------------------------------------------------
# Setup on the new cells
# ----------------------------------------------------------------------------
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

set new_cells {}
foreach inst [$block getInsts] {
  foreach pattern $eco_new_cells {
    if {[string match $pattern [$inst getName]]} {
      lappend new_cells $inst
      break
    }
  }
}
set swaps {}
for {set round 1} {$round <= 2} {incr round} {
  set changed 0
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      # The banks' clock leaf buffers keep their flavor: a swap would move
      # the new flops' clock arrival
      if {![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack >= $setup_target} {
        continue
      }
      set master [[$inst getMaster] getName]
      set faster [faster_flavor $master]
      if {$faster eq ""} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $faster
      if {[get_property $pin slack_max] <= $slack} {
        replace_cell [get_cells [$inst getName]] $master
        continue
      }
      lappend swaps [list [$inst getName] $master $faster]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}

set report [open $reports/eco_trim_swaps.txt w]
puts $report "# Vt swaps of new cells for setup: cell, flavor before, flavor after"
foreach swap $swaps {
  puts $report [join $swap "  "]
}
close $report
puts "eco trim: [llength $swaps] Vt swaps"

check_placement -verbose
report_corners $reports/eco_trim_after.txt
puts "eco trim, after:"
puts [exec head -3 $reports/eco_trim_after.txt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db $eco_build/6_final.odb
set results $eco_build/results/asap7/tiering_engine/base
file mkdir $results
write_def $results/6_final.def
write_verilog $eco_build/6_final.v
write_sdc -no_timestamp $eco_build/6_final.sdc
