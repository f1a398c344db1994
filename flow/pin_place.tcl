# ----------------------------------------------------------------------------
# pin_place.tcl  Port placement by interface and edge
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 2_2_macro_place]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# Routing tracks of the pin layers: offset and pitch in um
set tracks {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
}

# Ports matching a pattern, in bit order
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly from one coordinate to another along an edge, each
# on a track of its layer
proc spread {names layer edge from to} {
  global tracks die_width die_height pin_length pin_sides
  lassign [dict get $tracks $layer] offset pitch
  foreach name $names {
    set allowed 0
    foreach pattern [dict get $pin_sides $edge] {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      error "port $name does not belong on the $edge edge"
    }
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0.0 $along];         set size [list $pin_length 0.024] }
      east  { set location [list $die_width $along];  set size [list $pin_length 0.024] }
      north { set location [list $along $die_height]; set size [list 0.024 $pin_length] }
    }
    if {$layer eq "M6"} {
      set size [list $pin_length 0.032]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Staging SRAMs, lower first
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend staging [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set staging [lsort -integer -index 0 $staging]
set copy_bottom [expr {double([lindex $staging 0 0]) / $dbu - 10.0}]
set copy_top    [expr {double([lindex $staging end 1]) / $dbu + 2.0}]

# ----------------------------------------------------------------------------
# West edge, host requests beside the lookup's first stage
# ----------------------------------------------------------------------------
set host [concat [ports host_req_valid] [ports host_req_ready] [ports host_req_header*]]
spread $host M4 west [expr {0.063 * $die_height}] [expr {0.473 * $die_height}]

# ----------------------------------------------------------------------------
# East edge, translated requests below the copy channels
# ----------------------------------------------------------------------------
set fabric [concat [ports fab_req_valid] [ports fab_req_ready] [ports fab_req_header*]]
spread $fabric M4 east [expr {$core_bottom + 2.0}] [expr {$copy_bottom - 2.0}]

# ----------------------------------------------------------------------------
# East edge, copy channels beside the staging SRAMs
# ----------------------------------------------------------------------------
# Read data comes in on M4 and write data leaves on M6, bit beside bit. The
# low half of the line faces the lower SRAM and the high half the upper, with
# the control and address pins in the gap between them.
set read_data  [ports copy_rd_rsp_data*]
set write_data [ports copy_wr_data*]
set inputs [concat \
  [lrange $read_data 0 255] \
  [ports copy_rd_rsp_valid] [ports copy_rd_rsp_tag*] \
  [ports copy_rd_req_credit] [ports copy_wr_credit] \
  [lrange $read_data 256 511]]
set outputs [concat \
  [lrange $write_data 0 255] \
  [ports copy_rd_req_valid] [ports copy_rd_req_addr*] [ports copy_rd_req_tag*] \
  [ports copy_rd_rsp_ready] [ports copy_wr_valid] [ports copy_wr_addr*] \
  [lrange $write_data 256 511]]
spread $inputs  M4 east $copy_bottom $copy_top
spread $outputs M6 east $copy_bottom $copy_top

# ----------------------------------------------------------------------------
# North edge, register port, clocks, resets and scan
# ----------------------------------------------------------------------------
set north [concat \
  [ports mgmt_clk] [ports mgmt_rst_n] [ports mgmt_req] [ports mgmt_write] \
  [ports mgmt_addr*] [ports mgmt_wdata*] [ports mgmt_ack] [ports mgmt_error] \
  [ports mgmt_rdata*] \
  [ports core_clk] [ports core_rst_n] \
  [ports scan_en] [ports scan_in*] [ports scan_out*]]
spread $north M5 north [expr {0.10 * $die_width}] [expr {0.90 * $die_width}]

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {![[$bterm getBBox] area]} {
    error "port [$bterm getName] has no place"
  }
}

save_stage 2_3_pin_place
