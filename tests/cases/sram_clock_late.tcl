# ----------------------------------------------------------------------------
# sram_clock_late.tcl  One staging SRAM clocked through two delay cells
# ----------------------------------------------------------------------------
# Bad input of the physical check, made from a database with a clock tree:
# CASE_DB is read and the edited copy is written to CASE_OUT. Two delay
# cells ahead of the SRAM's clock pin move its clock far later than its
# planned offset allows, while every register keeps its arrival.

source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set sram_name copy.staging_low.macro
set sram [$block findInst $sram_name]
if {$sram eq "NULL"} {
  error "no SRAM $sram_name in $::env(CASE_DB)"
}

# Delay cells at the clock pin
set dbu [$block getDbUnitsPerMicron]
lassign [[$sram findITerm clk] getAvgXY] found x y
if {!$found} {
  error "clock pin of $sram_name has no shape"
}
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
set load [get_pins $sram_name/clk]
set chain {}
foreach index {0 1} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $load -location $location \
    -buffer_name sram_clock_delay -net_name sram_clock_delayed
  # The new cell's name carries a suffix, so it is found as the driver
  # of the load's net.
  set delay ""
  foreach iterm [[[sta::sta_to_db_pin $load] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq "" || ![string match sram_clock_delay* [$delay getName]]} {
    error "no delay cell inserted ahead of [get_full_name $load]"
  }
  lappend chain [$delay getName]
  set load [get_pins [$delay getName]/A]
}
puts "clock of $sram_name behind [join $chain { and }]"

write_db $::env(CASE_OUT)
