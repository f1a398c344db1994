# ----------------------------------------------------------------------------
# route_extract.tcl  Parasitics of the detailed-routed database
# ----------------------------------------------------------------------------
# Run in a session of its own ahead of route_repair.tcl: extraction changes
# the database that it runs on, so the repair reads the routed database
# fresh and this SPEF beside it.
source flow/settings.tcl
read_db [stage_db 5_2_detail_route]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
write_spef $build_dir/5_2_detail_route.spef
