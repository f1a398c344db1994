# ----------------------------------------------------------------------------
# check_views.tcl  Port slacks of the block or its timing model
# ----------------------------------------------------------------------------
# Run by check_views.sh in sta, once for each side and corner. The flat side
# times the block's netlist with its parasitics, the model side a wrapper
# that holds the block as one cell of the corner's Liberty view. Both read
# the constraints that the model was written from, and write one line per
# port with its setup and hold slack for each edge.
source flow/settings.tcl
source flow/corners.tcl
set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set view   $::env(CHECK_VIEWS)/$::env(CHECK_NAME)
set output $::env(CHECK_OUTPUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
  foreach file [single_libraries [string toupper $corner]] {
    read_liberty $file
  }
  read_verilog $view.v
  link_design tiering_engine
  read_spef ${view}_$corner.spef
} elseif {$side eq "model"} {
  read_liberty -max ${view}_$corner.lib
  read_liberty -min ${view}_${corner}_early.lib

  # Wrapper with the block's own port names, so that the same SDC applies
  set channel [open $view.v]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $channel
  if {![llength $names]} {
    error "no port declarations found in $view.v"
  }
  set wrapper [file rootname $output].wrapper.v
  set channel [open $wrapper w]
  puts $channel "module tiering_engine_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  set connections {}
  foreach name $names {
    lappend connections "    .$name\($name\)"
  }
  puts $channel "  tiering_engine block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design tiering_engine_top
} else {
  error "CHECK_SIDE must be flat or model, not $side"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Without a built tree the port budgets count from the clock edge at the
# clock port, which is the same point on both sides. The reference register
# that the block's own SDC takes after the tree is not in the wrapper.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef ${view}_$corner.spef
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# Slacks in ps; an unconstrained edge is written as a dash.
proc slack_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.2f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port that reaches no cell in the netlist has no timing, though sta
# gives it a slack against its own input delay.
proc unconnected {port} {
  global side
  if {$side ne "flat"} {
    return 0
  }
  set net [get_nets -quiet [get_full_name $port]]
  return [expr {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]}]
}

set channel [open $output.new w]
set count 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    if {[unconnected $port]} {
      lappend values -
    } else {
      lappend values [slack_value $port $property]
    }
  }
  puts $channel "$name [get_property $port direction] [join $values { }]"
  incr count
}
close $channel
file rename -force $output.new $output
puts "$side $corner: $count ports written to $output"
