# ----------------------------------------------------------------------------
# views_parasitics.tcl  Extracted parasitics of the final database
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so this session
# never writes it.
source flow/settings.tcl
set views_dir  $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
read_db $::env(VIEWS_DB)

# The kit has one rule set, so one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# write_spef only warns when nothing was extracted, as on an unrouted
# database, so a missing file is taken as the failure.
foreach corner $::env(VIEWS_CORNERS) {
  set spef $views_dir/${views_name}_$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics written to $spef"
  }
}
