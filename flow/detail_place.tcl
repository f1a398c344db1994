# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and the placed timing report
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 3_1_global_place]

detailed_placement

# ----------------------------------------------------------------------------
# Setup repair in the functional mode
# ----------------------------------------------------------------------------
# The few paths left after the RTL fixes are sized and swapped to faster Vt
# here, at placement, so that the tree starts from met timing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_pin_swap
global_connect
detailed_placement
check_placement -verbose

# Every cell on the rails and the grid in one piece
check_power_grid -net VDD
check_power_grid -net VSS

# Mirroring follows in a session of its own (mirror.tcl)
save_stage 3_2_detail_place_unmirrored

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks, placement parasitics
# ----------------------------------------------------------------------------
# Reported as sign-off times the functional mode, with scan_en held at 0
estimate_parasitics -placement

set report $build_dir/reports/detail_place_timing.txt
file mkdir $build_dir/reports
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -12 $report]
