# ----------------------------------------------------------------------------
# scan_enable_open.tcl  Chain 3 with one scan flop cut from scan_en
# ----------------------------------------------------------------------------
# Bad input of the scan shift simulation, made from a placed database:
# CASE_DB is read and the edited copy is written to CASE_OUT. The flop
# halfway along chain 3 keeps its SI and QN but its SE pin is left open,
# so the chain still traces and only the shift shows the fault.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Scan input of the next flop, through buffers and hold delay cells
proc next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "chain 3 ends before its middle"
}

set flop [next_flop [[$block findBTerm scan_in\[3\]] getNet]]
for {set position 0} {$position < 700} {incr position} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
[$flop findITerm SE] disconnect
puts "scan enable open on [$flop getName]"

write_db $::env(CASE_OUT)
