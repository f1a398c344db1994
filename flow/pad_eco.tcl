# ----------------------------------------------------------------------------
# pad_eco.tcl  Takes SRAM clock delay pads out of the routed database
# ----------------------------------------------------------------------------
# Stage 5_5 of the closed design, after the hold and setup trims.
source flow/settings.tcl
source flow/corners.tcl

# The trims swap Vt flavors only, so the route repair's wires still hold
open_routed_stage [stage_db 5_4_route_eco] $build_dir/5_3_route_repair.spef
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock offsets
# ----------------------------------------------------------------------------
# Measured as the tree stage measures them: the SRAM clock pin's early
# arrival less the median early arrival of the registers that launch the
# shortest path into each of its inputs.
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
  error "pad eco: SRAM $name has no planned clock arrival"
}

proc sram_offset {name} {
  set inputs [get_pins $name/* -filter "direction == input"]
  set starts {}
  foreach path_end [find_timing_paths -to $inputs -path_delay min -corner fast \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend starts [get_full_name [get_property $path_end startpoint]]
  }
  set arrivals {}
  foreach start [lsort -unique $starts] {
    set clock_pin [get_pins -quiet [string range $start 0 [expr {[string last / $start] - 1}]]/CLK]
    if {$clock_pin ne ""} {
      lappend arrivals [get_property $clock_pin arrival_min_rise]
    }
  }
  if {![llength $arrivals]} {
    error "pad eco: no register launches into SRAM $name"
  }
  return [expr {[get_property [get_pins $name/clk] arrival_min_rise] - [median $arrivals]}]
}

# ----------------------------------------------------------------------------
# Pads to take out
# ----------------------------------------------------------------------------
# The tree stage hangs an SRAM's clock buffer behind a BUFx4 pad when the
# SRAM is more than half a window early. Routing can delay a padded SRAM
# by 6 to 9 ps more than the stage's estimate, past the late edge of its
# window at FF. Without its pad such an SRAM is 14 to 20 ps earlier, so
# each padded SRAM found past its late edge loses the pad.
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set sram [string map {\\ ""} [$inst getName]]
  set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$buffer eq "NULL"} {
    error "pad eco: the clock of $sram has no driver"
  }
  set buffer_input [[$buffer getInst] findITerm A]
  if {$buffer_input eq "NULL"} {
    continue
  }
  set pad [[$buffer_input getNet] getFirstOutput]
  if {$pad eq "NULL" || ![string match clkbuf_sram_pad_* [[$pad getInst] getName]]} {
    continue
  }
  set offset [sram_offset [$inst getName]]
  set plan [planned_offset $sram]
  set late [expr {$offset > $plan + $sram_clock_window}]
  puts [format "pad eco: %s padded, %+.1f ps at FF for %+d%s" $sram $offset $plan \
    [expr {$late ? ", past the late edge" : ""}]]
  if {$late} {
    lappend pads [list $sram $buffer_input [$pad getInst]]
  }
}

if {![llength $pads]} {
  puts "pad eco: no pad to take out"
  save_stage 5_5_pad_eco
  exit
}

# ----------------------------------------------------------------------------
# Rewire and route
# ----------------------------------------------------------------------------
global_route -start_incremental
foreach entry $pads {
  lassign $entry sram buffer_input pad
  set parent [[$pad findITerm A] getNet]
  set pad_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $parent
  if {[$parent getWire] ne "NULL"} {
    odb::dbWire_destroy [$parent getWire]
  }
  puts "pad eco: $sram loses [$pad getName], its buffer now on [$parent getName]"
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
global_route -end_incremental
detailed_route -droute_end_iter 24 -verbose 1

save_stage 5_5_pad_eco
