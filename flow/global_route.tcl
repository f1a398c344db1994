# ----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on its parasitics
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl
open_stage_corners [stage_db 4_1_clock_tree]

set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on M2 to M7 and the tree on M4 to M7. M8 and M9 carry only
# the supply straps.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports

pin_access
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports/global_route_congestion.rpt \
  -allow_congestion \
  -verbose

# Overflow stops the flow, with the database kept for the congestion map
proc stop_on_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    save_stage 5_1_global_route_congested
    error "global route overflows, see $report"
  }
}
stop_on_overflow $reports/global_route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

# Port budgets from the routed tree, as in the clock tree stage
read_flow_constraints
report_corners $reports/global_route_before_repair.txt
puts [exec head -4 $reports/global_route_before_repair.txt]

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $reports/global_route_congestion_repaired.rpt \
  -allow_congestion
stop_on_overflow $reports/global_route_congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules and the kit has no diode
# cell, so there is nothing to repair. The check still runs on the guides.
check_antennas -report_file $reports/global_route_antennas.txt
check_placement -verbose
global_connect

save_stage 5_1_global_route
write_guides $build_dir/5_1_global_route.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corners $reports/global_route_timing.txt
report_clock_skew -digits 1 >> $reports/global_route_timing.txt
puts [exec head -4 $reports/global_route_timing.txt]
