# ----------------------------------------------------------------------------
# views_timing.tcl  Liberty timing model of one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own. With both corners loaded,
# the fast model takes the slow clock-to-output and hides hold at the top.
source flow/settings.tcl
source flow/corners.tcl
set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)
set spef      $views_dir/tiering_engine_$corner.spef

# One corner
source $platform_dir/liberty_suppressions.tcl
foreach file [single_libraries [dict get {slow SS fast FF} $corner]] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $spef

# The SDC has no port driving cells, because write_timing_model would add
# the clock port's into every arc. The SPEF is read again after it, as a
# port load set after the parasitics is otherwise timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $spef

# Model
write_timing_model -library_name tiering_engine_$corner -cell_name tiering_engine \
  $views_dir/tiering_engine_$corner.lib
