# ----------------------------------------------------------------------------
# global_place_untimed.tcl  CI's global placement without timing
# ----------------------------------------------------------------------------
# The stage of flow/global_place.tcl, with global_placement's timing-driven
# mode left out. CI's checks on the placed design do not depend on that
# mode, whose first rebuffering pass takes about 18 of the stage's 22
# minutes. Only CI places so.
rename global_placement global_placement_timed

proc global_placement {args} {
  set flag [lsearch -exact $args -timing_driven]
  if {$flag < 0} {
    error "global_place.tcl no longer asks for -timing_driven"
  }
  global_placement_timed {*}[lreplace $args $flag $flag]
}

source flow/global_place.tcl
