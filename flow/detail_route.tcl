# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on the global-route guides
# ----------------------------------------------------------------------------
source flow/settings.tcl
read_db [stage_db 5_1_global_route]

set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
# The first full route of this netlist came down to 10 markers by the
# sixth iteration and kept them through the next ten, at 80 s each, so the
# router stops at iteration 24 and leaves what remains to an ECO.
detailed_route \
  -output_drc $reports/detail_route_drc.rpt \
  -save_guide_updates \
  -droute_end_iter 24 \
  -verbose 1

save_stage 5_2_detail_route

# Markers left by the router are counted here and judged by sign-off's
# routing check, so that a run with a few still reaches a verdict.
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type} [exec cat $reports/detail_route_drc.rpt]]
}
puts "detailed route markers: $markers"
