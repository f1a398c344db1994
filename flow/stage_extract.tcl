# ----------------------------------------------------------------------------
# stage_extract.tcl  Parasitics of one routed stage database
# ----------------------------------------------------------------------------
# Run in a session of its own, since extraction changes the database that
# it runs on: the stage that reads the SPEF opens the database fresh.
# EXTRACT_STAGE names the stage; the SPEF is written beside its database.
source flow/settings.tcl
source flow/corners.tcl
if {![info exists ::env(EXTRACT_STAGE)]} {
  error "stage_extract: EXTRACT_STAGE is not set"
}
set stage $::env(EXTRACT_STAGE)
read_db [stage_db $stage]
write_parasitics $build_dir/$stage.spef
