# ----------------------------------------------------------------------------
# stage_extract.tcl  Parasitics of one routed stage database
# ----------------------------------------------------------------------------
# Run in a session of its own, since extraction changes the database that
# it runs on: the stage that reads the SPEF opens the database fresh.
# EXTRACT_STAGE names the stage; the SPEF is written beside its database.
source flow/settings.tcl
if {![info exists ::env(EXTRACT_STAGE)]} {
  error "stage_extract: EXTRACT_STAGE is not set"
}
set stage $::env(EXTRACT_STAGE)
read_db [stage_db $stage]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
write_spef $build_dir/$stage.spef
