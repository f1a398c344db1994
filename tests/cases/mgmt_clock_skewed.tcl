# ----------------------------------------------------------------------------
# mgmt_clock_skewed.tcl  One management register clocked through extra buffers
# ----------------------------------------------------------------------------
# Bad input of the physical check, made from a database with a clock tree:
# CASE_DB is read and the edited copy is written to CASE_OUT. The mgmt_clk
# tree is far inside the skew bar, so a chain of buffers ahead of one
# register breaks the bar on that clock alone.

read_db $::env(CASE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# First register on the mgmt_clk tree
set pending [list [[$block findBTerm mgmt_clk] getNet]]
set clock_pin ""
while {$clock_pin eq "" && [llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
      set clock_pin $iterm
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
if {$clock_pin eq ""} {
  error "no register on the mgmt_clk tree"
}

# Buffer chain at the register, about 200 ps at SS
set register [$clock_pin getInst]
lassign [$register getLocation] x y
set master [$db findMaster BUFx2_ASAP7_75t_L]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $master skewed_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block skewed_clock_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set net $output
}
$clock_pin connect $net
puts "mgmt_clk of [$register getName] behind 12 buffers"

write_db $::env(CASE_OUT)
