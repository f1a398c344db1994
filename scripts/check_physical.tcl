# ----------------------------------------------------------------------------
# check_physical.tcl  SLVT share, utilization, clock skew and insertion delay
# ----------------------------------------------------------------------------
# PHYSICAL_DB=... [PHYSICAL_TREE=required] [PHYSICAL_OUT=...] openroad -no_init -exit scripts/check_physical.tcl

source flow/settings.tcl
source flow/corners.tcl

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
if {[info exists ::env(PHYSICAL_OUT)]} {
  set out $::env(PHYSICAL_OUT)
} else {
  set out build/checks/physical
}

set clocks      {core_clk mgmt_clk}
set modes       {func shift}
set corners     {SS FF}
set slvt_limit  0.25

# Clock tree bars in ps, held at every corner
set skew_limit      100
set insertion_limit 500

# ----------------------------------------------------------------------------
# One mode: insertion delay and skew at each corner
# ----------------------------------------------------------------------------
# The run below starts this script again for each mode, with PHYSICAL_MODE
# set, and reads back the scene lines.
if {[info exists ::env(PHYSICAL_MODE)]} {
  set mode $::env(PHYSICAL_MODE)

  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc flow/constraints/$mode.sdc
  # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
  # so under the shift constraints every gated register would lose its
  # arrival. Shift arrivals are taken with scan_en free: the gates' clock
  # arcs are the same, and only their enables change with the mode.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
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
    file mkdir $out
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$mode.spef
    read_spef $out/$mode.spef
    puts "scene parasitics extracted"
  } else {
    # Clock wires are estimated on M5, as in the clock tree stage, because
    # the tree is routed on M4 and above.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "scene parasitics estimated from placement"
  }

  # Lines of one clock in a report
  proc clock_section {report clock} {
    set start [string first "Clock $clock\n" $report]
    if {$start < 0} {
      return ""
    }
    set end [string first "\nClock " $report [expr {$start + 1}]]
    return [string range $report $start [expr {$end < 0 ? "end" : $end}]]
  }

  # Early arrival at FF or late arrival at SS of one clock pin, in ps.
  # get_property gives the worst over every corner, so the scene is
  # picked out of the path tags.
  proc scene_arrival {pin scene side} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_scene]
          || $path_scene ne $scene} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
    return $found
  }

  proc median {values} {
    set sorted [lsort -real $values]
    set middle [expr {[llength $sorted] / 2}]
    if {[llength $sorted] % 2} {
      return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  }

  proc is_macro_pin {pin} {
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
  }

  # Insertion is taken at every register and macro clock pin, skew over
  # the flops and latches alone, because each SRAM is clocked early on
  # purpose. Each is taken with one derate: the late arrival at SS, where
  # setup binds, and the early one at FF, where hold binds. Both corners
  # are loaded, so these are the worst arrival over the corners of each
  # kind. The clock gates' own pins are tree cells, not sinks. The worst
  # skew between launch and capture on a path is reported beside it.
  set number {(-?[0-9]+\.[0-9]+)}
  set property(SS) arrival_max_rise
  set property(FF) arrival_min_rise
  foreach corner $corners {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 2
    set skew_report [sta::redirect_string_end]

    foreach clock $clocks {
      # A pin without an arrival is named, and fails the check below.
      set arrivals {}
      set register_arrivals {}
      set unclocked {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin $property($corner)]
        if {$arrival eq "" || [string match -nocase *inf* $arrival]} {
          lappend unclocked [get_full_name $pin]
          continue
        }
        lappend arrivals $arrival
        if {![is_macro_pin $pin]} {
          lappend register_arrivals $arrival
        }
      }
      if {[llength $unclocked]} {
        puts "scene-unclocked $corner $clock [llength $unclocked] [lrange $unclocked 0 2]"
      }
      if {![llength $register_arrivals]} {
        stop "no clock arrival of $clock in $mode at $corner"
      }
      set arrivals [lsort -real $arrivals]
      set register_arrivals [lsort -real $register_arrivals]
      set section [clock_section $skew_report $clock]
      if {![regexp -line "^\\s*$number setup skew\$" $section -> total]} {
        stop "no setup skew of $clock in $mode at $corner"
      }
      set uncertainty 0.0
      regexp -line "^\\s*$number clock uncertainty\$" $section -> uncertainty
      puts [format "scene %s %s %.2f %.2f %.2f %d %.2f %.2f %d" $corner $clock [lindex $arrivals 0] \
        [lindex $arrivals end] [expr {$total - $uncertainty}] [llength $arrivals] \
        [lindex $register_arrivals 0] [lindex $register_arrivals end] [llength $register_arrivals]]
    }
  }

  # SRAM clock offsets
  # The shortest path at FF into each SRAM input names one launching
  # register. The offset is the SRAM clock pin's early arrival at FF less
  # the median of those registers' early arrivals at FF, and the same with
  # late arrivals at SS. Paths from input ports are left out by the -from.
  if {$mode eq "func"} {
    set registers {}
    foreach pin [all_registers -clock_pins] {
      if {![is_macro_pin $pin]} {
        lappend registers $pin
      }
    }
    set srams {}
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      set cell [get_cells [$inst getName]]
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      set data_pins [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
      if {[llength $cell] != 1 || [llength $clock_pin] != 1 || ![llength $data_pins]} {
        puts "sram-fail $name has [llength $clock_pin] clock pins and [llength $data_pins] inputs"
        continue
      }
      dict set srams $name [list $clock_pin [llength $data_pins]]
      lappend inputs {*}$data_pins
    }

    set launch [dict create]
    if {[llength $inputs]} {
      foreach path_end [find_timing_paths -scenes FF -path_delay min -from $registers -to $inputs \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path_end endpoint]]
        set start [get_property $path_end startpoint]
        set start_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
        if {[llength $start_clock] != 1} {
          puts "sram-fail [file dirname $end] launch [get_full_name $start] has no single clock pin"
          continue
        }
        dict lappend launch [file dirname $end] $start_clock
      }
    }

    set cache [dict create]
    dict for {name entry} $srams {
      lassign $entry clock_pin input_count
      if {![dict exists $launch $name]} {
        puts "sram-fail $name no register launches a path into any of its $input_count inputs"
        continue
      }
      set launch_ff {}
      set launch_ss {}
      set missing ""
      foreach pin [dict get $launch $name] {
        set pin_name [get_full_name $pin]
        if {![dict exists $cache $pin_name]} {
          dict set cache $pin_name [list [scene_arrival $pin FF min] [scene_arrival $pin SS max]]
        }
        lassign [dict get $cache $pin_name] early late
        if {$early eq "" || $late eq ""} {
          set missing $pin_name
          break
        }
        lappend launch_ff $early
        lappend launch_ss $late
      }
      set clock_ff [scene_arrival $clock_pin FF min]
      set clock_ss [scene_arrival $clock_pin SS max]
      if {$missing ne ""} {
        puts "sram-fail $name launching clock pin $missing has no arrival"
      } elseif {$clock_ff eq "" || $clock_ss eq ""} {
        puts "sram-fail $name clock pin has no arrival"
      } else {
        puts [format "sram %s %.2f %.2f %d %d" $name [expr {$clock_ff - [median $launch_ff]}] \
          [expr {$clock_ss - [median $launch_ss]}] [llength $launch_ff] $input_count]
      }
    }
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
# SLVT share and utilization
# ----------------------------------------------------------------------------
# Fillers and decaps are left out of both, taps and macros out of the count.
set cells 0
set slvt  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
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

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "note  utilization %.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Buffers and inverters, and the clock pins of registers and macros, that
# a clock port reaches
proc clock_tree_size {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set buffers 0
  set sinks 0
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
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        incr sinks
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $buffers $sinks]
}

set tree 1
foreach clock $clocks {
  set found [clock_tree_size $clock]
  if {![llength $found]} {
    stop "clock port $clock missing or unconnected"
  }
  lassign $found buffers sinks
  puts "note  $clock tree: $buffers buffers and inverters, $sinks register and macro clock pins"
  if {$clock eq "core_clk" && !$buffers} {
    set tree 0
  }
}
set required [expr {[info exists ::env(PHYSICAL_TREE)] && $::env(PHYSICAL_TREE) eq "required"}]
if {!$tree} {
  if {$required} {
    stop "$database has no clock tree"
  }
  puts "note  no clock tree in $database, so insertion delay and skew are not measured"
  puts [expr {$failures ? "physical check: FAIL ($failures)" : "physical check: PASS"}]
  exit [expr {$failures ? 1 : 0}]
}

# SRAM clock plan: every SRAM under exactly one pattern, every pattern used
if {![info exists sram_clock_plan] || ![info exists sram_clock_window]} {
  stop "no SRAM clock plan (sram_clock_plan, sram_clock_window) in flow/corners.tcl"
}
set sram_pattern [dict create]
set pattern_used [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set matches {}
  foreach {pattern offset} $sram_clock_plan {
    if {[string match $pattern $name]} {
      lappend matches $pattern
      dict incr pattern_used $pattern
    }
  }
  dict set sram_pattern $name $matches
}
foreach {pattern offset} $sram_clock_plan {
  check {[dict exists $pattern_used $pattern]} "SRAM clock plan pattern $pattern matches an SRAM"
}
puts "note  SRAM clock offsets are measured in the functional mode only"

# Each mode in a run of its own, because the timer here holds one set of
# constraints. The clock slew is left to the sign-off command while no
# mode limits it, so a limit that appears must stop this check.
foreach mode $modes {
  set sdc flow/constraints/$mode.sdc
  if {![file readable $sdc]} {
    stop "constraints $sdc are missing"
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $text]} {
    stop "$sdc limits the clock slew, which this check does not measure"
  }

  set ::env(PHYSICAL_MODE) $mode
  if {[catch {exec openroad -no_init -exit [info script] 2>@1} output]} {
    puts [join [lrange [split $output \n] end-10 end] \n]
    stop "timing of $mode did not finish"
  }
  set lines [lsearch -all -inline -regexp [split $output \n] {^(scene|sram|FAIL)}]
  foreach corner $corners {
    foreach clock $clocks {
      set figures [lsearch -inline -regexp $lines "^scene $corner $clock "]
      if {$figures eq ""} {
        puts [join $lines \n]
        stop "figures of $clock in $mode at $corner not found"
      }
      lassign $figures - - - earliest latest path_skew sinks register_earliest register_latest registers
      set unclocked [lsearch -inline -regexp $lines "^scene-unclocked $corner $clock "]
      set missing [expr {$unclocked eq "" ? 0 : [lindex $unclocked 3]}]
      check {$missing == 0} [format "%-5s %s %-8s every register clock pin has an arrival (%d without%s)" \
        $mode $corner $clock $missing [expr {$missing ? ", first [lrange $unclocked 4 end]" : ""}]]
      set skew [expr {$register_latest - $register_earliest}]
      set scene [format "%-5s %s %-8s" $mode $corner $clock]
      check {$latest <= $insertion_limit} [format "%s insertion %6.1f to %6.1f ps within %d ps over %d pins" \
        $scene $earliest $latest $insertion_limit $sinks]
      check {$skew <= $skew_limit} [format "%s skew %6.1f ps within %d ps over %d register pins (worst path %.1f ps)" \
        $scene $skew $skew_limit $registers $path_skew]
    }
  }

  # SRAM offsets against the plan
  if {$mode ne "func"} {
    continue
  }
  set sram_lines [dict create]
  foreach line $lines {
    if {[regexp {^(sram|sram-fail) (\S+) (.*)$} $line -> kind name rest]
        && (![dict exists $sram_lines $name] || $kind eq "sram-fail")} {
      dict set sram_lines $name [list $kind $rest]
    }
  }
  foreach name [lsort -dictionary [dict keys $sram_pattern]] {
    set matches [dict get $sram_pattern $name]
    set label [format "%-5s FF SRAM %-30s" $mode $name]
    if {[llength $matches] != 1} {
      check 0 "$label matches [llength $matches] patterns of the SRAM clock plan ([join $matches {, }])"
      continue
    }
    set pattern [lindex $matches 0]
    set plan [dict get $sram_clock_plan $pattern]
    if {![dict exists $sram_lines $name]} {
      check 0 "$label offset not measured"
      continue
    }
    lassign [dict get $sram_lines $name] kind figures
    if {$kind eq "sram-fail"} {
      check 0 "$label $figures"
      continue
    }
    lassign $figures offset late_offset startpoints inputs
    check {abs($offset - $plan) <= $sram_clock_window} [format \
      "%s %-16s offset %6.1f ps within %d ps of the plan's %d ps (SS late %6.1f ps, %d of %d inputs from registers)" \
      $label $pattern $offset $sram_clock_window $plan $late_offset $startpoints $inputs]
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
