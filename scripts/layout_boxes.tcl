# ----------------------------------------------------------------------------
# layout_boxes.tcl  Instance boxes of a database for the layout picture
# ----------------------------------------------------------------------------
# Run as: LAYOUT_DB=IN.odb LAYOUT_BOXES=OUT.txt openroad -no_init -exit scripts/layout_boxes.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set out   [open $::env(LAYOUT_BOXES) w]

# Die, then every placed instance with the unit it belongs to
set die [$block getDieArea]
puts $out "die die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage keepout [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set kind cell
  }
  set unit [regsub {\\?\[.*} [lindex [split [$inst getName] .] 0] {}]
  set box [$inst getBBox]
  puts $out "$kind $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
