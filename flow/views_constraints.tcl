# ----------------------------------------------------------------------------
# views_constraints.tcl  One mode's constraints as read on the layout
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl

# Slow corner
source $platform_dir/liberty_suppressions.tcl
foreach file [single_libraries SS] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/$::env(VIEWS_NAME)_ss.spef

# The port budgets take their reference register from the propagated tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
