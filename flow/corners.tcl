# ----------------------------------------------------------------------------
# corners.tcl  Two-corner setting for the stages from the clock tree on
# ----------------------------------------------------------------------------
# Sourced after settings.tcl. From the clock tree on, a stage loads the slow
# corner (SS) for setup and the fast corner (FF) for hold, as the targets
# ask for setup at SS and hold at SS and FF. The macros have one view, read
# at both corners; the SDC derates it by 10%.

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The delay cells are freed for hold repair. Each gives several times the
# delay of the smallest buffer, so the many short scan and SRAM input
# paths need far fewer cells.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Clock buffers: LVT, the Vt of the flops, and strong enough that one size
# drives every level of the tree
set clock_buffer BUFx12_ASAP7_75t_L

# Repair margins in ps, above the SDC's uncertainty
set setup_margin 5
set hold_margin  5

# The kit ships two releases of some FF libraries. One file of each group
# is read, the release that the SS library has.
proc single_libraries {corner} {
  set files {}
  set seen {}
  foreach file [lsort [corner_libraries $corner]] {
    regsub {_(SS|FF|TT)_nldm_[0-9]+} [file tail $file] {} group
    if {$group in $seen} {
      continue
    }
    lappend seen $group
    lappend files $file
  }
  return $files
}

proc open_stage_corners {previous {tree_built 1}} {
  global platform_dir dont_use_cells hold_cells
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach file [single_libraries SS] {
    read_liberty -corner slow $file
  }
  foreach file [single_libraries FF] {
    read_liberty -corner fast $file
  }
  read_db $previous
  set ::clock_tree_built $tree_built
  read_flow_constraints
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
  unset_dont_use $hold_cells
}

# The functional constraints as the flow times them. With ::clock_tree_built
# set, the SDC propagates the clocks and takes the port budgets from the
# mean arrival at the registers. scan_en is left free, as at placement, so
# that the shift paths are repaired for hold with the functional ones. It
# changes only with the clocks stopped or at the shift rate, so its own
# paths get ten core periods into both domains. The bound is a max delay
# from the port, since the SDC's one-period bound between the clocks would
# take the paths into the management domain before a multicycle.
proc read_flow_constraints {} {
  global func_sdc
  read_sdc $func_sdc
  unset_case_analysis [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Slack, violations and the worst paths into one report. Setup binds at the
# slow corner and hold at the fast one; each figure is the worst of both.
proc report_corners {report} {
  file mkdir [file dirname $report]
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 \
    -endpoint_path_count 1 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
