# ----------------------------------------------------------------------------
# bank_loop_slowed.tcl  Delay cells ahead of one held-word bit
# ----------------------------------------------------------------------------
# Bad input of the bank loop check, made from a routed database: CASE_DB
# is read and the edited copy is written to CASE_OUT. Eight delay cells in
# front of bank 3's held_data[0] take its loop far below the slack bar.

read_db $::env(CASE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[string match {banks\\\[3\\\].counters.held_data\\\[0\\\]*} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "bank 3 held_data\[0\] not found"
}

set delay  [$db findMaster HB4xp67_ASAP7_75t_R]
set data   [$flop findITerm D]
set net    [$data getNet]
lassign [$flop getLocation] x y
$data disconnect

for {set index 0} {$index < 8} {incr index} {
  set cell [odb::dbInst_create $block $delay bank_loop_delay_$index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block bank_loop_delay_net_$index]
  [$cell findITerm Y] connect $net
}
$data connect $net
puts "inserted 8 delay cells ahead of [$flop getName]/D"

write_db $::env(CASE_OUT)
