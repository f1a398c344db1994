# ----------------------------------------------------------------------------
# global_place.tcl  Global placement, scan stitching and port buffers
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 2_7_taps]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement \
  -density $place_density \
  -timing_driven \
  -routability_driven \
  -pad_left 1 \
  -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
buffer_ports
estimate_parasitics -placement
repair_design -verbose
global_connect

report_floating_nets -verbose

# ----------------------------------------------------------------------------
# Checks that stop the flow
# ----------------------------------------------------------------------------
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "unconnected supply pins: [lrange $open_supplies 0 9]"
}

# The first stages of the reset synchronizers are bounded by set_max_delay
# from their ports alone, which check_setup counts as unconstrained.
set report $build_dir/reports/global_place_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
foreach line [split [exec cat $report] \n] {
  set endpoint [string trim $line]
  if {[string match */* $endpoint] && ![string match $unscanned_pattern $endpoint]} {
    lappend unconstrained $endpoint
  }
}
if {[llength $unconstrained]} {
  error "unconstrained endpoints: [lrange $unconstrained 0 9]"
}

save_stage 3_1_global_place
