# ----------------------------------------------------------------------------
# keepout_wire.tcl  A routed signal wire across the keep-out and one on M8
# ----------------------------------------------------------------------------
# Bad input of the floorplan check, made from a routed database: CASE_DB is
# read and the edited copy is written to CASE_OUT. A net of its own gets an
# M3 wire through the middle of the sensor keep-out and an M8 wire beside
# it, so that the check's walk over the routed wires must find both.
source flow/settings.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set x [expr {round([lindex $keepout_centre 0] * [$die dx])}]
set y [expr {round([lindex $keepout_centre 1] * [$die dy])}]
set half [expr {round($keepout_size / 2.0 * $dbu)}]

set net  [odb::dbNet_create $block case_stray_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y - $half - 2 * $dbu}]
$encoder addPoint $x [expr {$y + $half + 2 * $dbu}]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {$x - $half}] [expr {$y + $half + 4 * $dbu}]
$encoder addPoint [expr {$x + $half}] [expr {$y + $half + 4 * $dbu}]
$encoder end

set shapes 0
set paths [odb::new_dbWirePathItr]
set path  [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
$paths begin $wire
while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $piece]} {
    incr shapes
  }
}
if {$shapes != 2} {
  error "keepout_wire: expected 2 wire shapes, wrote $shapes"
}
puts "added net case_stray_wire: M3 across the keep-out at x [expr {double($x) / $dbu}] um, M8 above it"
write_db $::env(CASE_OUT)
