# ----------------------------------------------------------------------------
# view_clock_to_output_late.tcl  FF view with one clock-to-output 20 ps late
# ----------------------------------------------------------------------------
# Bad input of the view check, run by tclsh: the views in CASE_VIEWS are
# linked into CASE_OUT, and the FF Liberty view is replaced by a copy whose
# fab_req_valid clock-to-output is 20 ps late, about what a driving cell on
# the clock port adds to every arc.
set source $::env(CASE_VIEWS)
set target $::env(CASE_OUT)
set port   fab_req_valid
set late   20.0

file delete -force $target
file mkdir $target
foreach path [glob $source/*] {
  file link -symbolic $target/[file tail $path] [file normalize $path]
}

set library $target/tiering_engine_ff.lib
set channel [open $library]
set text [read $channel]
close $channel
file delete $library

# The pin's group runs to the next pin or bus
set start [string first "pin(\"$port\") \{" $text]
if {$start < 0} {
  error "$port not found in $source/tiering_engine_ff.lib"
}
set end [string first "\n    pin(" $text [expr {$start + 1}]]
set bus [string first "\n    bus(" $text [expr {$start + 1}]]
if {$end < 0 || ($bus >= 0 && $bus < $end)} {
  set end $bus
}
set group [string range $text $start [expr {$end - 1}]]

# Delay tables only, the transitions stay as they are
set edited ""
set edits 0
foreach line [split $group \n] {
  if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set table 1
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table 0
  }
  if {[info exists table] && $table && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set shifted {}
    foreach value [split $values ,] {
      lappend shifted [format %.5f [expr {[string trim $value] + $late}]]
    }
    set line $head[join $shifted ,]$tail
    incr edits
  }
  append edited $line\n
}
if {$edits != 2} {
  error "$edits delay tables edited for $port, not 2"
}
set text [string replace $text $start [expr {$end - 1}] [string range $edited 0 end-1]]

set channel [open $library w]
puts -nonewline $channel $text
close $channel
puts "$port clock-to-output $late ps late in $library"
