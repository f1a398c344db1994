# ----------------------------------------------------------------------------
# mirror.tcl  Cell mirroring pass on a saved stage database
# ----------------------------------------------------------------------------
# MIRROR_STAGE names the stage. The pass reads the database that the stage's
# own script saved and writes the stage's database. Run in the stage's own
# session, the pass broke a wire length tie differently from run to run
# (the record Release 1.0.1, section 9.3). Read from the file, it repeats.
source flow/settings.tcl

set stage $::env(MIRROR_STAGE)
read_db [stage_db ${stage}_unmirrored]

optimize_mirroring
check_placement -verbose

save_stage $stage
