# ----------------------------------------------------------------------------
# settings.tcl  Physical flow settings shared by every stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
} else {
  set build_dir build/flow
}
set synth_results $build_dir/results/asap7/tiering_engine/base
set func_sdc      flow/constraints/func.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeram7_64x256}
set vt_flavors    {L R SL}

proc corner_libraries {corner} {
  global platform_dir macro_masters vt_flavors
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set utilization   0.52
set aspect_ratio  1.5
set core_margin   2.16
set site_name     asap7sc7p5t

# Fixed at RTL freeze: 2:3 at 52% of the frozen netlist's cell and macro area
set die_width     222.480
set die_height    333.720

# Sensor keep-out, centre as fractions of the die width and height
set keepout_size       30.0
set keepout_centre     {0.40 0.50}
set keepout_layers     {M1 M2 M3 M4 M5}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Spaces in um. The lookup column runs from the west ways to the east ways
# and is this much wider than the keep-out on each side.
set lookup_column_margin 5.0
set way_channel          16.34
set staging_gap          6.0
set bank_band_gap        3.4
set macro_spacing        1.08
# Between counter banks stacked in one column: a whole number of rows and of
# M4 tracks (2.16 um = 8 rows = 45 tracks), so that each bank's first pin,
# 48 nm above its bottom edge, keeps M4 spacing to the bank below (run 9: 10
# Metal Spacing markers with the banks abutted).
set bank_stack_gap       2.16

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_sides {
  west  {host_req_*}
  east  {fab_req_* copy_*}
  north {mgmt_* scan_* core_clk mgmt_clk core_rst_n mgmt_rst_n}
}
set pin_length 0.192

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_routing_layer M4
set supply_pin_layers       {M8 M9}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.60
set tap_distance    25
set macro_row_halo  2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set core_chains          8
set management_chain     8
set unscanned_pattern    *stage1_q*

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc stage_db {name} {
  global build_dir
  return $build_dir/$name.odb
}

# Libraries, database and functional constraints for one stage
proc open_stage {previous} {
  global func_sdc platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach file [corner_libraries SS] {
    read_liberty $file
  }
  read_db $previous
  read_sdc $func_sdc

  # The flow leaves scan_en free, so that its tree is buffered and the
  # shift paths are repaired with the functional ones. Sign-off holds it
  # by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]

  # scan_en changes only with the clocks at the shift rate, so the flow
  # gives its paths ten core periods.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9  -hold  -from [get_ports scan_en]

  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name} {
  global build_dir
  file mkdir $build_dir
  write_db [stage_db $name]
}
