# ----------------------------------------------------------------------------
# clock_gate_held.tcl  One clock gate's test enable tied high
# ----------------------------------------------------------------------------
# Bad input of the physical check, made from a database with a clock tree:
# CASE_DB is read and the edited copy is written to CASE_OUT. OpenSTA passes
# no clock edge through a clock gate whose SE is held at 1, so the registers
# behind the first core_clk gate lose their clock arrivals in both modes.

read_db $::env(CASE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no clock gate in $::env(CASE_DB)"
}

lassign [$gate getLocation] x y
set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] held_gate_tie]
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block held_gate_enable]
[$tie findITerm H] connect $net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $net
puts "SE of [$gate getName] tied high"

write_db $::env(CASE_OUT)
