# ----------------------------------------------------------------------------
# floorplan_settings_unparsed.tcl  Flow settings cut off inside a block
# ----------------------------------------------------------------------------
set utilization   0.52
set aspect_ratio  1.5
set keepout_size  30.0
set pin_sides {
  west  {host_req_*}
  east  {fab_req_* copy_*}
