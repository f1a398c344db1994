# ----------------------------------------------------------------------------
# final_report.tcl  Extracted timing of the final database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl
open_stage_corners [stage_db 6_final]

set reports $build_dir/reports
file mkdir $reports

# The kit has one extraction rule set. Each corner reads the SPEF for
# itself, since one read annotates only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

set report $reports/final_timing.txt
report_corners $report
report_clock_skew -digits 1 >> $report
puts [exec head -4 $report]
