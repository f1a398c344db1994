# ----------------------------------------------------------------------------
# views_timing.tcl  Liberty timing model of one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow clock-to-output and hides hold at
# the top.
source flow/settings.tcl
source flow/corners.tcl
set corner $::env(VIEWS_CORNER)
set view   $::env(VIEWS_DIR)/$::env(VIEWS_NAME)
set spef   ${view}_$corner.spef
set model  ${view}_$corner.lib
set early  ${view}_${corner}_early.lib

# One corner
source $platform_dir/liberty_suppressions.tcl
foreach file [single_libraries [string toupper $corner]] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $spef

# The SDC has neither derates nor port driving cells. The SPEF is read
# again after it, as a port load set after the parasitics is otherwise
# timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $spef

# Model
file delete $model $early
write_timing_model -library_name $::env(VIEWS_NAME)_$corner -cell_name tiering_engine $model.new

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# write_timing_model lists VDD and VSS as plain inputs. They are rewritten
# as pg_pin groups on a voltage_map at the corner's nominal voltage, and
# every signal pin is related to them.
set channel [open $model.new]
set text [read $channel]
close $channel

if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "no nom_voltage in $model.new"
}
set text [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text \
  "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"]

foreach {supply type} {VDD primary_power VSS primary_ground} {
  set plain "\n(\\s*)pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set pg "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub -all $plain $text $pg text] != 1} {
    error "$supply is not one plain input pin in $model.new"
  }
}

set signal {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : (input|output);\n)}
set related "\\1\\2  related_power_pin : VDD;\n\\2  related_ground_pin : VSS;\n"
set count [regsub -all $signal $text $related text]
puts "supply pins VDD and VSS at $voltage V, $count signal pins related to them"

set channel [open $model.new w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Early model
# ----------------------------------------------------------------------------
# write_timing_model gives each clock-to-output its late arrival only. The
# kit's pin capacitance ranges put the early arrival a few percent earlier,
# so the late model alone reads hold at the chip top up to 28 ps optimistic
# (run 16, SS). A copy whose clock-to-output tables carry the early arrival
# is written for the top's min analysis (read_liberty -min).
proc path_arrival {port edge side} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
}

set shifts {}
set tables 0
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late  [path_arrival $port $edge max]
    set early_arrival [path_arrival $port $edge min]
    if {$late ne "" && $early_arrival ne ""} {
      dict set shifts [get_full_name $port] $edge [expr {$early_arrival - $late}]
      incr tables
    }
  }
}

set lines {}
set pin ""
set edge ""
set shifted 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table_edge]} {
    set edge $table_edge
  } elseif {[regexp {^\s*(rise|fall)_transition\(|^\s*\}} $line]} {
    set edge ""
  }
  if {$edge ne "" && [dict exists $shifts $pin $edge]
      && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set shift [dict get $shifts $pin $edge]
    set moved {}
    foreach value [split $values ,] {
      lappend moved [format %.5f [expr {[string trim $value] + $shift}]]
    }
    set line $head[join $moved ,]$tail
    incr shifted
  }
  lappend lines $line
}
if {$shifted != $tables} {
  error "$shifted early tables written for $tables output edges"
}
set early_text [regsub {library \(([^)]+)\)} [join $lines \n] {library (\1_early)}]
set channel [open $early w]
puts -nonewline $channel $early_text
close $channel
puts "early model: [dict size $shifts] outputs, $shifted clock-to-output tables moved"

file rename $model.new $model
