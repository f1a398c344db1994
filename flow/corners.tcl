# ----------------------------------------------------------------------------
# corners.tcl  Corner setting for the stages from the clock tree on
# ----------------------------------------------------------------------------
# Sourced after settings.tcl. From the clock tree on, a stage loads the slow
# corner (SS) for setup and the fast corner (FF) for hold, as the targets
# ask for setup at SS and hold at SS and FF. The routed stages add TT, which
# sign-off reports as well. The macros have one view, read at every corner;
# the SDC derates it by 10%.

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The delay cells are freed for hold repair. Each gives several times the
# delay of the smallest buffer, so the many short scan and SRAM input
# paths need far fewer cells.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Clock buffer of the root, the SRAMs and the repairs: LVT, the Vt of the
# flops
set clock_buffer BUFx12_ASAP7_75t_L

# Planned SRAM clock arrival at FF, in ps, from the median arrival of the
# registers that launch the shortest path into each of the SRAM's inputs,
# and the window that the tree must reach
set sram_clock_plan {
  remap.way_ram*  -20
  banks*          -25
  copy.staging_*  -55
}
set sram_clock_window 10

# Repair margins in ps, above the SDC's uncertainty. Hold at FF must keep
# 6 ps in sign-off. From the routed repair on, the flow's extraction is
# sign-off's, and on run 16's final database hold at FF read at most 0.3 ps
# above sign-off's, so the hold margin is 6 ps plus that, rounded up.
set setup_margin 5
set hold_margin  7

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

# Libraries of the kit's corners (SS, FF, TT), each read as a corner of its
# own. stage_corners keeps the names of the session's corners.
proc read_corner_libraries {lib_corners} {
  global platform_dir stage_corners
  source $platform_dir/liberty_suppressions.tcl
  set stage_corners [lmap lib_corner $lib_corners {
    dict get {SS slow FF fast TT typical} $lib_corner
  }]
  define_corners {*}$stage_corners
  foreach corner $stage_corners lib_corner $lib_corners {
    foreach file [single_libraries $lib_corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc open_stage_corners {previous {tree_built 1}} {
  global platform_dir dont_use_cells hold_cells
  read_corner_libraries {SS FF}
  read_db $previous
  set ::clock_tree_built $tree_built
  read_flow_constraints
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $dont_use_cells
  unset_dont_use $hold_cells
}

# ----------------------------------------------------------------------------
# Routed stages
# ----------------------------------------------------------------------------
# Extraction as sign-off runs it. Wires take the rules file's resistance,
# which has no vias, so the cuts take the kit's values (setRC.tcl, in ohms).
# With -lef_res the wires took setRC.tcl's per-layer values, and setup at SS
# on run 16's final database read 1.8 to 16 ps under sign-off's.
proc write_parasitics {spef} {
  global platform_dir
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Each corner reads the SPEF for itself, since a read without -corner
# annotates only the first. The SPEF goes in ahead of the constraints,
# because the SDC takes the port budgets from the registers' clock arrival
# as it is read. Read after, the budgets came from a tree without wires,
# and run 16's port paths read 2.6 ps (FF) to 10 ps (SS) off sign-off's.
# With extract set, the database is extracted first. Such a session must
# not save the database, which extraction changes.
proc open_routed_stage {previous spef {extract 0}} {
  global platform_dir stage_corners
  read_corner_libraries {SS FF TT}
  read_db $previous
  if {$extract} {
    write_parasitics $spef
  }
  if {![file exists $spef]} {
    error "no extracted parasitics at $spef"
  }
  foreach corner $stage_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_flow_constraints
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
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

# Slack, violations and the worst paths into one report. Each total is the
# worst over the corners, and a line for each corner follows them.
proc report_corners {report} {
  global stage_corners
  file mkdir [file dirname $report]
  report_worst_slack -max -digits 1 > $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -digits 1 >> $report
  set channel [open $report a]
  foreach corner $stage_corners {
    set line [format "corner %-8s" $corner]
    foreach side {max min} check {setup hold} {
      set slack -
      foreach path_end [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] {
        set slack [format %.1f [get_property $path_end slack]]
        break
      }
      append line [format "  %s %7s" $check $slack]
    }
    puts $channel $line
  }
  close $channel
  report_checks -path_delay max -group_path_count 5 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 \
    -endpoint_path_count 1 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
