# ----------------------------------------------------------------------------
# slvt_everywhere.tcl  Every cell with an SLVT twin moved to SLVT
# ----------------------------------------------------------------------------
# Bad input of the physical check, made from a placed database: CASE_DB
# is read and the edited copy is written to CASE_OUT.

read_db $::env(CASE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "moved $swapped cells to SLVT"

write_db $::env(CASE_OUT)
