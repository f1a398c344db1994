# ----------------------------------------------------------------------------
# pad_eco.tcl  Takes SRAM clock delay pads out of the routed database
# ----------------------------------------------------------------------------
# Stage 5_5 of the closed design, after the hold and setup trims.
source flow/settings.tcl
source flow/corners.tcl

open_stage_corners [stage_db 5_4_route_eco]
set block [ord::get_db_block]

# Pad of each SRAM
# The tree stage hangs an SRAM's clock buffer behind a BUFx4 pad when the
# SRAM is more than half a window early. Routing then delays a padded SRAM
# by 6 to 9 ps more than the stage's estimate, which puts these three past
# the late edge of their clock windows at FF. Without its pad each is 14
# to 20 ps earlier at FF.
# Names are written without the escapes that the database keeps. A name
# that has no pad stops the stage.
set pad_eco_srams {
  copy.staging_high.macro
  banks[3].counters.ram.macro
  banks[5].counters.ram.macro
}
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set srams [string map {\\ ""} [$inst getName]] $inst
  }
}
set pads {}
foreach sram $pad_eco_srams {
  set inst [expr {[dict exists $srams $sram] ? [dict get $srams $sram] : "NULL"}]
  if {$inst eq "NULL"} {
    error "pad eco: no SRAM $sram"
  }
  set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$buffer eq "NULL"} {
    error "pad eco: the clock of $sram has no driver"
  }
  set buffer_input [[$buffer getInst] findITerm A]
  set pad [[$buffer_input getNet] getFirstOutput]
  if {$pad eq "NULL" || ![string match clkbuf_sram_pad_* [[$pad getInst] getName]]} {
    error "pad eco: the clock buffer of $sram has no delay pad"
  }
  lappend pads [list $sram $buffer_input [$pad getInst]]
}

# Rewire and route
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
