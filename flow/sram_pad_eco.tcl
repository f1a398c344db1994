# ----------------------------------------------------------------------------
# sram_pad_eco.tcl  Takes SRAM clock delay pads out of a routed database
# ----------------------------------------------------------------------------
# PAD_ECO_START  routed database      PAD_ECO_SRAMS  SRAM instances
# PAD_ECO_OUT    database written
source flow/settings.tcl
source flow/corners.tcl

foreach variable {PAD_ECO_START PAD_ECO_SRAMS PAD_ECO_OUT} {
  if {![info exists ::env($variable)]} {
    error "pad eco: $variable is not set"
  }
}
open_stage_corners $::env(PAD_ECO_START)
set block [ord::get_db_block]

# Pad of each SRAM
# The tree stage hangs an SRAM's clock buffer behind a BUFx4 pad when the
# SRAM is more than half a window early. Routing then delays every padded
# SRAM by 6 to 9 ps more than the stage's estimate, which can put it past
# the late edge of its window. Without its pad the SRAM is 14 to 20 ps
# earlier at FF.
# SRAM names are given without the escapes that the database keeps
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set srams [string map {\\ ""} [$inst getName]] $inst
  }
}
set pads {}
foreach sram [split $::env(PAD_ECO_SRAMS)] {
  if {$sram eq ""} {
    continue
  }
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

write_db $::env(PAD_ECO_OUT)
