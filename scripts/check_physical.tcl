# ----------------------------------------------------------------------------
# check_physical.tcl  SLVT share, utilization and clock tree figures
# ----------------------------------------------------------------------------
# PHYSICAL_DB=... [PHYSICAL_TREE=required] openroad -no_init -exit scripts/check_physical.tcl

source flow/settings.tcl

set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  puts "physical check: FAIL"
  exit 1
}

if {[info exists ::env(PHYSICAL_DB)]} {
  set database $::env(PHYSICAL_DB)
} else {
  set database build/flow/3_2_detail_place.odb
}
if {![file readable $database]} {
  stop "database $database is missing"
}

set clocks      {core_clk mgmt_clk}
set modes       {func shift}
set corners     {SS FF}
set slvt_limit  0.25

# Clock network pins from a port: every input reached, with the outputs of
# buffers, inverters and gates, up to the clock pins of registers and macros
proc clock_tree_pins {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set pins {}
  set stages 0
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        incr stages
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $stages $pins]
}

# ----------------------------------------------------------------------------
# One scene: insertion delay, skew and clock slew
# ----------------------------------------------------------------------------
# The run below starts this script again for each mode and corner, with
# PHYSICAL_MODE and PHYSICAL_CORNER set, and reads back the scene lines.
if {[info exists ::env(PHYSICAL_MODE)] && [info exists ::env(PHYSICAL_CORNER)]} {
  set mode   $::env(PHYSICAL_MODE)
  set corner $::env(PHYSICAL_CORNER)
  set sdc    flow/constraints/$mode.sdc
  if {![file readable $sdc]} {
    stop "constraints $sdc are missing"
  }

  source $platform_dir/liberty_suppressions.tcl
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $files]} {
        stop "no $corner Liberty file for $group $vt"
      }
      read_liberty [lindex $files 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  source $platform_dir/setRC.tcl

  # Extracted parasitics once the nets are routed, estimates before
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    file mkdir build/checks/physical
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef build/checks/physical/$mode.$corner.spef
    read_spef build/checks/physical/$mode.$corner.spef
    puts "scene parasitics extracted"
  } else {
    estimate_parasitics -placement
    puts "scene parasitics estimated from placement"
  }

  # Latency and skew per clock
  sta::redirect_string_begin
  report_clock_latency -digits 2
  set latency_report [sta::redirect_string_end]
  sta::redirect_string_begin
  report_clock_skew -setup -digits 2
  set skew_report [sta::redirect_string_end]

  foreach clock $clocks {
    set section [lindex [regexp -inline "Clock $clock\\n(.*?)\\n\\n" $latency_report] 1]
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $section -> earliest latest]} {
      stop "no latency of $clock in $mode $corner"
    }
    set section [lindex [regexp -inline "Clock $clock\\n(.*?)\\n\\n" $skew_report] 1]
    if {![regexp {(-?[0-9.]+) source latency.*?\n\s*(-?[0-9.]+) target latency.*?\n\s*(-?[0-9.]+) CRPR} \
          $section -> source target crpr]} {
      stop "no skew of $clock in $mode $corner"
    }
    set skew [expr {$source + $target - $crpr}]
    puts [format "scene latency %s %.1f %.1f skew %.1f" $clock $earliest $latest $skew]
  }

  # Slew at every pin of the tree
  foreach clock $clocks {
    lassign [clock_tree_pins $clock] stages pins
    set worst 0.0
    set worst_pin none
    foreach name $pins {
      set pin [get_pins $name]
      if {$pin eq ""} {
        stop "clock pin $name not found in timing"
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        stop "no slew at $name in $mode $corner"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    puts [format "scene slew %s %d %.1f %s" $clock [llength $pins] $worst $worst_pin]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {[catch {read_db $database} message]} {
  stop "$database does not read: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Taps, fillers and macros are left out of the count.
set cells 0
set slvt  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  stop "no standard cells in $database"
}
set share [expr {double($slvt) / $cells}]
check {$share <= $slvt_limit} [format "SLVT share %.1f%% (%d of %d cells) within 25%%" \
  [expr {100 * $share}] $slvt $cells]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "note  utilization %.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set tree 1
foreach clock $clocks {
  set found [clock_tree_pins $clock]
  if {![llength $found]} {
    stop "clock port $clock missing or unconnected"
  }
  lassign $found stages pins
  puts "note  $clock tree: [llength $pins] pins, $stages buffers and inverters"
  if {$clock eq "core_clk" && !$stages} {
    set tree 0
  }
}
set required [expr {[info exists ::env(PHYSICAL_TREE)] && $::env(PHYSICAL_TREE) eq "required"}]
if {!$tree} {
  if {$required} {
    stop "$database has no clock tree"
  }
  puts "note  no clock tree in $database, so insertion delay, skew and clock slew are not measured"
  puts [expr {$failures ? "physical check: FAIL ($failures)" : "physical check: PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# Clock slew limits that each mode's constraints set
proc clock_slew_limit {sdc} {
  set limit ""
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
      continue
    }
    if {![regexp {\s([0-9]+(\.[0-9]+)?)\s} "$line " -> value]} {
      close $handle
      stop "clock slew limit in $sdc not understood: $line"
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  close $handle
  return $limit
}

# Each mode and corner in a run of its own, because the timer here holds
# one set of constraints and one library per cell
foreach mode $modes {
  set sdc flow/constraints/$mode.sdc
  if {![file readable $sdc]} {
    stop "constraints $sdc are missing"
  }
  set limit [clock_slew_limit $sdc]
  foreach corner $corners {
    set ::env(PHYSICAL_MODE)   $mode
    set ::env(PHYSICAL_CORNER) $corner
    if {[catch {exec openroad -no_init -exit [info script] 2>@1} output]} {
      puts [join [lrange [split $output \n] end-10 end] \n]
      stop "timing of $mode at $corner did not finish"
    }
    set lines [lsearch -all -inline -regexp [split $output \n] {^(scene|FAIL)}]
    foreach clock $clocks {
      set latency [lsearch -inline -regexp $lines "^scene latency $clock "]
      set slew    [lsearch -inline -regexp $lines "^scene slew $clock "]
      if {$latency eq "" || $slew eq ""} {
        puts [join $lines \n]
        stop "figures of $clock in $mode at $corner not found"
      }
      lassign $latency - - - earliest latest - skew
      lassign $slew - - - pins worst worst_pin
      puts [format "note  %-5s %s %-8s insertion %7.1f to %7.1f ps, skew %6.1f ps" \
        $mode $corner $clock $earliest $latest $skew]
      if {$limit eq ""} {
        puts [format "note  %-5s %s %-8s clock slew up to %6.1f ps over %d pins, no limit in %s" \
          $mode $corner $clock $worst $pins $sdc]
      } else {
        check {$worst <= $limit} [format "%-5s %s %-8s clock slew up to %6.1f ps over %d pins within %s ps (%s)" \
          $mode $corner $clock $worst $pins $limit $worst_pin]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "physical check: FAIL ($failures)"
  exit 1
}
puts "physical check: PASS"
