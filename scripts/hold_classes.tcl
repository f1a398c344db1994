# ----------------------------------------------------------------------------
# hold_classes.tcl  Hold repair cells by endpoint class at FF
# ----------------------------------------------------------------------------
# HOLD_DB=... [HOLD_SPEF=...] [HOLD_STAGES="a.odb b.odb"] [HOLD_OUT=...] openroad -no_init -threads 2 -exit scripts/hold_classes.tcl

source flow/settings.tcl
source flow/corners.tcl

proc stop {message} {
  puts "FAIL  $message"
  puts "hold classes: FAIL"
  exit 1
}

if {![info exists ::env(HOLD_DB)] || $::env(HOLD_DB) eq ""} {
  stop "HOLD_DB is not set"
}
set database $::env(HOLD_DB)
if {![file readable $database]} {
  stop "database $database is missing"
}
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
if {$spef ne "" && ![file readable $spef]} {
  stop "parasitics $spef are missing"
}
set stages [expr {[info exists ::env(HOLD_STAGES)] ? $::env(HOLD_STAGES) : ""}]
foreach stage $stages {
  if {![file readable $stage]} {
    stop "stage database $stage is missing"
  }
}
set out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "build/checks/hold_classes"}]
file mkdir $out

# Cell names of the repairs: repair_timing in the tree and global route
# stages, the routed repair, and the ECO's delay cells at the chain joins
set repair_names {^(hold[0-9]+|route_hold_[0-9]+)$}
set eco_names    {^eco_chain[0-9]+_hold$}

# Input ports are listed when their hold slack is under this, in ps
set port_slack_bar 20.0

set started [clock seconds]

# ----------------------------------------------------------------------------
# Stage that added each cell
# ----------------------------------------------------------------------------
# A cell belongs to the first stage database, in the order given, that holds
# its name. The databases are read one at a time and dropped again.
set added  [dict create]
set labels {}
foreach stage $stages {
  set label [file rootname [file tail $stage]]
  regexp {^[0-9]+_[0-9]+} $label label
  set stage_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $stage_db $stage} message]} {
    stop "$stage does not read: $message"
  }
  set found 0
  foreach inst [[[$stage_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[regexp $repair_names $name]} {
      incr found
      if {![dict exists $added $name]} {
        dict set added $name $label
      }
    }
  }
  odb::dbDatabase_destroy $stage_db
  if {!$found} {
    stop "no hold cell (hold*, route_hold_*) in the stage database $stage"
  }
  puts "stage $label: $found hold cells in $stage"
  lappend labels $label
}

# ----------------------------------------------------------------------------
# Database and hold cells
# ----------------------------------------------------------------------------
read_corner_libraries {FF}
if {[catch {read_db $database} message]} {
  stop "$database does not read: $message"
}
set block [ord::get_db_block]

# Cell name -> stage label (or eco) and master
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $eco_names $name]} {
    set stage eco
  } elseif {[regexp $repair_names $name]} {
    if {![llength $stages]} {
      set stage -
    } elseif {[dict exists $added $name]} {
      set stage [dict get $added $name]
    } else {
      stop "hold cell $name is in none of the stage databases"
    }
  } else {
    continue
  }
  dict set cells $name [list $stage [[$inst getMaster] getName]]
}
if {![dict size $cells]} {
  stop "no hold cell (hold*, route_hold_*, eco_chain*_hold) in $database"
}
set columns $labels
if {[lsearch -index 0 [dict values $cells] eco] >= 0} {
  lappend columns eco
}

# ----------------------------------------------------------------------------
# Parasitics and constraints at FF
# ----------------------------------------------------------------------------
# As in the stages: a SPEF, or the routed stages' extraction, goes in ahead
# of the constraints, because the SDC takes the port budgets from the clock
# arrival as it is read. Placement and global route estimates follow them.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"

  # A SPEF of another database only draws warnings and leaves nets without
  # parasitics, so every hold cell's net must be annotated, and no net in
  # part. The tree's dummy loads drive no net and stay unannotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial]} {
    stop "no parasitic annotation report for $spef"
  }
  set bare 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)/Y\s*$} $line -> name] && [dict exists $cells $name]} {
      incr bare
    }
  }
  if {$partial || $bare} {
    stop "$spef does not match $database: $bare hold cell nets without parasitics, $partial nets in part"
  }
} elseif {$routed} {
  write_parasitics $out/extracted.spef
  read_spef $out/extracted.spef
  set parasitics "extracted to $out/extracted.spef"
}

set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {$spef eq "" && !$routed} {
  set_wire_rc -clock -layer M5
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# What a report needs of a path is copied out at once, since a path end
# lives only until the timing is queried again: slack, endpoint and start,
# clocks, and the hold cells on the path with their masters. The class, the
# capture clock's early arrival and the skew from a launching register or
# SRAM are added afterwards.
proc path_record {path_end} {
  global cells
  set end   [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set masters {}
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {[dict exists $cells $name] && [string match */Y $pin_name]} {
      lappend masters [lindex [dict get $cells $name] 1]
    }
  }
  set capture_pin ""
  if {![$end is_top_level_port]} {
    set capture_pin [get_property $path_end endpoint_clock_pin]
  }
  return [dict create slack [get_property $path_end slack] \
    end $end end_name [get_full_name $end] start $start start_name [get_full_name $start] \
    clock [get_property [get_property $path_end startpoint_clock] name] \
    capture_pin $capture_pin masters $masters]
}

proc classify {record} {
  set end   [dict get $record end]
  set start [dict get $record start]
  set class ""
  set capture ""
  set skew ""
  if {[$end is_top_level_port]} {
    set class output
  } else {
    set iterm [sta::sta_to_db_pin $end]
    set pin [[$iterm getMTerm] getName]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set class sram
    } elseif {$pin eq "SI"} {
      set class scan
    } elseif {$pin eq "D"} {
      set class [expr {[$start is_top_level_port] ? "input" : "register"}]
    }
    set capture [get_property [dict get $record capture_pin] arrival_min_rise]
    if {![$start is_top_level_port]} {
      set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
      if {[llength $launch] == 1} {
        set skew [expr {$capture - [get_property $launch arrival_min_rise]}]
      }
    }
  }
  return [dict create class $class capture $capture skew $skew]
}

# ----------------------------------------------------------------------------
# Worst hold path through each cell
# ----------------------------------------------------------------------------
# The slack at a cell's output is that of the worst path through it. Most
# cells lie on one of the four worst paths of their endpoint, so those paths
# of every endpoint, down to the largest of the cells' slacks, are taken in
# one search, and a cell whose slack a path through it matches is settled.
# The rest, about a fifth, are searched through one at a time.
set cell_slack [dict create]
foreach name [dict keys $cells] {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set slack [get_property $output slack_min]
  if {[llength $output] != 1 || $slack eq "" || [string match -nocase *inf* $slack]} {
    stop "no hold path through $name, which cannot be classified"
  }
  dict set cell_slack $name $slack
}
set slack_limit [expr {[tcl::mathfunc::max {*}[dict values $cell_slack]] + 0.01}]
set pending $cell_slack

set worst [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000000 \
                    -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max $slack_limit] {
  set path_slack [get_property $path_end slack]
  set record ""
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {[dict exists $pending $name] && abs([dict get $pending $name] - $path_slack) < 0.001} {
      if {$record eq ""} {
        set record [path_record $path_end]
      }
      dict set worst $name $record
      dict unset pending $name
    }
  }
}
set searched [dict size $pending]
foreach name [dict keys $pending] {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path_end [find_timing_paths -path_delay min -through $output \
                  -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_end]} {
    stop "no hold path found through $name, which cannot be classified"
  }
  dict set worst $name [path_record [lindex $path_end 0]]
}
puts "paths: [expr {[dict size $cells] - $searched}] cells found on endpoint paths, $searched searched one at a time,\
  [expr {[clock seconds] - $started}] s from the start"

set classes [dict create]
dict for {name record} $worst {
  set key [list [dict get $record start_name] [dict get $record end_name]]
  if {![dict exists $classes $key]} {
    dict set classes $key [classify $record]
  }
  set record [dict merge $record [dict get $classes $key]]
  dict set worst $name $record
  if {[dict get $record class] eq ""} {
    stop "hold cell $name: its worst path from [dict get $record start_name] to [dict get $record end_name] fits no class"
  }
}

# One line a cell
set listing [open $out/hold_cells.txt w]
puts $listing "# cell stage master class slack_ps start end"
dict for {name record} $worst {
  lassign [dict get $cells $name] stage master
  puts $listing [format "%s %s %s %s %.2f %s %s" $name $stage $master [dict get $record class] \
    [dict get $cell_slack $name] [dict get $record start_name] [dict get $record end_name]]
}
close $listing

# ----------------------------------------------------------------------------
# Table by class and stage
# ----------------------------------------------------------------------------
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set report [open $out/hold_classes.txt w]
proc emit {line} {
  global report
  puts $line
  puts $report $line
}

set class_names {
  scan     "Scan shift (SI pin)"
  sram     "SRAM inputs"
  input    "Input port to register"
  register "Register to register (D)"
  output   "Output ports"
}

emit "Hold cells of $database by endpoint class"
emit "Corner FF, mode func (flow constraints), parasitics $parasitics"
emit "Stage databases: [expr {[llength $stages] ? $stages : "none given"}]"
emit ""

set header [format "%-26s %7s" Class Cells]
foreach column $columns {
  append header [format " %6s" $column]
}
append header "   Skew (ps), p10 / median / p90"
emit $header

set totals [dict create]
dict for {class title} $class_names {
  set count 0
  set by_stage [dict create]
  set skews {}
  dict for {name record} $worst {
    if {[dict get $record class] ne $class} {
      continue
    }
    incr count
    dict incr by_stage [lindex [dict get $cells $name] 0]
    dict incr totals [lindex [dict get $cells $name] 0]
    if {[dict get $record skew] ne ""} {
      lappend skews [dict get $record skew]
    }
  }
  set line [format "%-26s %7d" $title $count]
  foreach column $columns {
    append line [format " %6d" [expr {[dict exists $by_stage $column] ? [dict get $by_stage $column] : 0}]]
  }
  if {[llength $skews] && $class ni {input output}} {
    append line [format "   %.1f / %.1f / %.1f" [percentile $skews 0.1] [percentile $skews 0.5] \
      [percentile $skews 0.9]]
  } else {
    append line "   n/a"
  }
  emit $line
}
set line [format "%-26s %7d" Total [dict size $worst]]
foreach column $columns {
  append line [format " %6d" [expr {[dict exists $totals $column] ? [dict get $totals $column] : 0}]]
}
emit $line
emit ""

set eco 0
set masters [dict create]
dict for {name entry} $cells {
  if {[lindex $entry 0] eq "eco"} {
    incr eco
  }
  dict incr masters [lindex $entry 1]
}
emit "total: [dict size $cells] cells, [expr {[dict size $cells] - $eco}] of the hold repairs (hold*, route_hold_*), $eco of the ECO (eco_chain*_hold)"
emit "masters: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {list $master $count}] {, }]"
emit ""

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------
# A port is listed where hold cells sit behind it (their worst path starts
# there) or its hold slack is under port_slack_bar. Bus bits are listed
# together: the cells and endpoints of the listed bits, and the worst path
# of them. The capture clock's early arrival at that path's endpoint is set
# against the mean arrival that the SDC's port budget counts from.
set behind [dict create]
dict for {name record} $worst {
  dict incr behind [dict get $record start_name]
}

set buses [dict create]
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  if {![regexp {^(.*)\[[0-9]+\]$} $port_name -> bus]} {
    set bus $port_name
  }
  if {![dict exists $buses $bus]} {
    dict set buses $bus [dict create width 0 ports {} cells 0 label $bus]
  }
  if {$bus ne $port_name} {
    dict set buses $bus label "$bus\[*\]"
  }
  dict set buses $bus width [expr {[dict get $buses $bus width] + 1}]
  set slack [get_property $port slack_min]
  set count [expr {[dict exists $behind $port_name] ? [dict get $behind $port_name] : 0}]
  if {$count == 0 && ($slack eq "" || [string match -nocase *inf* $slack] || $slack >= $port_slack_bar)} {
    continue
  }
  dict set buses $bus ports [concat [dict get $buses $bus ports] [list $port]]
  dict set buses $bus cells [expr {[dict get $buses $bus cells] + $count}]
}

set means [dict create]
emit [format "%-22s %9s %6s %8s %8s %8s %8s %8s  %s" Port Bits Cells Endpoints "Hold" "Capture" "Mean" "Diff" \
  "Cells on the worst path"]
emit [format "%-22s %9s %6s %8s %8s %8s %8s %8s" "" "" "" "" "(ps)" "(ps)" "(ps)" "(ps)"]
set listed_ports 0
dict for {bus entry} $buses {
  set ports [dict get $entry ports]
  if {![llength $ports]} {
    continue
  }
  incr listed_ports
  set ends [dict create]
  set record ""
  foreach path_end [find_timing_paths -path_delay min -from $ports -group_path_count 10000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    if {$record eq ""} {
      set record [path_record $path_end]
    }
    set end [get_property $path_end endpoint]
    if {![$end is_top_level_port]} {
      dict set ends [get_full_name $end] 1
    }
  }
  if {$record eq ""} {
    stop "input [dict get $entry label] is listed but has no hold path"
  }
  set record [dict merge $record [classify $record]]
  set clock [dict get $record clock]
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock]
  }
  set mean [dict get $means $clock]
  set capture [dict get $record capture]
  set path_cells {}
  foreach master [dict get $record masters] {
    lappend path_cells [regsub {_ASAP7_75t} $master {}]
  }
  if {$capture eq ""} {
    set arrivals [format "%8s %8.1f %8s" - $mean -]
  } else {
    set arrivals [format "%8.1f %8.1f %8.1f" $capture $mean [expr {$capture - $mean}]]
  }
  emit [format "%-22s %9s %6d %8d %8.1f %s  %s" [dict get $entry label] \
    "[llength $ports]/[dict get $entry width]" [dict get $entry cells] [dict size $ends] \
    [dict get $record slack] $arrivals [expr {[llength $path_cells] ? [join $path_cells] : "none"}]]
}
if {!$listed_ports} {
  emit "no input port with hold cells or under $port_slack_bar ps of hold slack"
}
emit ""

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The cells whose worst path ends at each macro, and the early arrival at
# its clock pin against its clock's mean arrival
set sram_cells [dict create]
dict for {name record} $worst {
  if {[dict get $record class] eq "sram"} {
    dict incr sram_cells [file dirname [dict get $record end_name]]
  }
}
emit [format "%-34s %6s %8s %8s %8s" SRAM Cells Clock Mean Diff]
emit [format "%-34s %6s %8s %8s %8s" "" "" "(ps)" "(ps)" "(ps)"]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
foreach macro [lsort -dictionary $macros] {
  set macro_name [string map {\\ {}} $macro]
  set clock_pins [get_pins -of_objects [get_cells $macro] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    stop "SRAM $macro_name has [llength $clock_pins] register clock pins"
  }
  set clock_pin [lindex $clock_pins 0]
  set arrival [get_property $clock_pin arrival_min_rise]
  set clock_name [get_property [lindex [get_property $clock_pin clocks] 0] name]
  if {![dict exists $means $clock_name]} {
    dict set means $clock_name [mean_clock_arrival $clock_name]
  }
  set mean [dict get $means $clock_name]
  set count [expr {[dict exists $sram_cells $macro_name] ? [dict get $sram_cells $macro_name] : 0}]
  emit [format "%-34s %6d %8.1f %8.1f %8.1f" $macro_name $count $arrival $mean [expr {$arrival - $mean}]]
}
emit ""
emit "mean arrival per clock at FF: [join [lmap {clock mean} $means {format "%s %.1f ps" $clock $mean}] {, }]"
close $report

puts "hold classes: [dict size $cells] cells in [expr {[clock seconds] - $started}] s, report $out/hold_classes.txt"
