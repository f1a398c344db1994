# ----------------------------------------------------------------------------
# final_report.tcl  Extracted timing of the final database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl

set reports $build_dir/reports
file mkdir $reports

open_routed_stage [stage_db 6_final] $build_dir/6_final.spef 1

set report $reports/final_timing.txt
report_corners $report
report_clock_skew -digits 1 >> $report
puts [exec head -6 $report]
