# ----------------------------------------------------------------------------
# edit.tcl  Late change on the closed, routed database
# ----------------------------------------------------------------------------
# ECO_START    closed database      ECO_NETLIST  patched synthesis
# ECO_CUT      cut netlists         ECO_BUILD    output folder
# ECO_CHAINS   closed chain report  ECO_LOG      this session's log
# ECO_ROUTE    0 stops after placement, for a database without routing
source flow/settings.tcl
source flow/corners.tcl
source flow/eco/settings.tcl

foreach variable {ECO_START ECO_NETLIST ECO_CUT ECO_BUILD ECO_CHAINS} {
  if {![info exists ::env($variable)]} {
    error "eco: $variable is not set"
  }
}
set eco_build $::env(ECO_BUILD)
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set reports $eco_build/reports
file mkdir $reports

open_stage_corners $::env(ECO_START)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The closed flow marks the hook nets and buffers dont-touch, which also
# stops odb from moving their pins. They are freed for the edit and held
# again before the database is written.
set held_hooks {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_hooks $net
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_hooks $inst
  }
}
proc hold_hooks {} {
  foreach object $::held_hooks {
    $object setDoNotTouch 1
  }
}

# Places and masters before, to count what the change touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

if {$route} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Net lookup
# ----------------------------------------------------------------------------
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: the closed database has no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets behind buffers, the roots included
proc buffer_tree {roots} {
  set nets {}
  set pending $roots
  set seen [dict create]
  foreach net $roots {
    dict set seen [$net getName] 1
  }
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set next [[output_of [$iterm getInst]] getNet]
      if {$next ne "NULL" && ![dict exists $seen [$next getName]] && [$next getSigType] ne "CLOCK"} {
        dict set seen [$next getName] 1
        lappend pending $next
      }
    }
  }
  return $nets
}

# The copy of a signal nearest to a place: one of the roots or a net behind
# their buffers. Delay cells are not followed, since they arrive late.
proc nearest_copy {roots place} {
  set best [lindex $roots 0]
  set best_distance ""
  foreach current [buffer_tree $roots] {
    set driver [driver_of $current]
    if {$driver ne ""} {
      set gap [distance [place_of $driver] $place]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $current
        set best_distance $gap
      }
    }
  }
  return $best
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Function of a cell, without drive and Vt
proc cell_function {master} {
  regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master {} function
  return $function
}

# ----------------------------------------------------------------------------
# Cut netlists and register names
# ----------------------------------------------------------------------------
# A gate line of a cut netlist: master, then PIN=NET pairs
proc read_cut {file} {
  set gates {}
  set handle [open $file]
  set text [string map {"\\\n" " "} [read $handle]]
  close $handle
  foreach line [split $text \n] {
    if {[lindex $line 0] ne ".gate"} {
      continue
    }
    set pins {}
    foreach pair [lrange $line 2 end] {
      lassign [split $pair =] pin net
      lappend pins $pin $net
    }
    lappend gates [list [lindex $line 1] $pins]
  }
  return $gates
}

# The new registers as the patched synthesis names them, by bank and bit
set handle [open $::env(ECO_NETLIST)]
set patched [read $handle]
close $handle
set register_names [dict create]
foreach {match bank bit} [regexp -all -inline \
    {\\banks\[([0-9]+)\]\.counters\.decrement_lfsr\[([0-9]+)\]\$\S+} $patched] {
  dict set register_names $bank $bit [string map {[ \\[ ] \\]} [string range $match 1 end]]
}
unset patched
if {[dict size $register_names] != $eco_banks} {
  error "eco: the patched netlist has new registers in [dict size $register_names] banks, not $eco_banks"
}

# Reset of the banks, true polarity: the inverters on the synchronizer's QN
# or behind its buffers. Each bank takes a buffer of eco_reset_buffer_cell
# of its own on the nearest copy, so that a closed net gains one load a
# bank. Four banks can share the nearest copy, and their eight reset loads
# each, hung on it directly, would put 32 pins on a BUFx2 net and take
# its slew past the 320 ps limit at SS. Without an inverter, each bank
# gets one of its own in place of the buffer.
set reset_qn {}
foreach inst [$block getInsts] {
  if {[string first $eco_reset_register [$inst getName]] == 0 && [$inst findITerm QN] ne "NULL"} {
    lappend reset_qn [[$inst findITerm QN] getNet]
  }
}
if {[llength $reset_qn] != 1} {
  error "eco: [llength $reset_qn] registers named $eco_reset_register*, not one"
}
set reset_roots {}
foreach net [buffer_tree $reset_qn] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [cell_function [[[$iterm getInst] getMaster] getName]] eq "INV"} {
      lappend reset_roots [[output_of [$iterm getInst]] getNet]
    }
  }
}

# Scan flops by bank, for the neighbour search
set bank_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [regexp $eco_bank_pattern [$inst getName] -> bank]} {
    dict lappend bank_flops $bank $inst
  }
}

# The cell goes into the bank's list once its gates are connected
proc bank_reset {bank anchor} {
  global reset_roots reset_qn new_cells reset_cells block
  if {[llength $reset_roots]} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_reset_buffer_cell] eco_bank${bank}_reset_buffer]
    if {$inst eq "NULL"} {
      error "eco: no reset buffer $::eco_reset_buffer_cell for bank $bank"
    }
    set net [odb::dbNet_create $block eco_bank${bank}_reset_copy]
    [$inst findITerm A] connect [nearest_copy $reset_roots $anchor]
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$anchor
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict set reset_cells $bank $inst
    return $net
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] eco_bank${bank}_reset]
  set net [odb::dbNet_create $block eco_bank${bank}_reset_true]
  [$inst findITerm A] connect [nearest_copy $reset_qn $anchor]
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  dict set reset_cells $bank $inst
  return $net
}

# ----------------------------------------------------------------------------
# Bank by bank
# ----------------------------------------------------------------------------
set new_cells {}
set moved_loads 0
set chain_inserts [dict create]
set anchors [dict create]
set bank_cells [dict create]
set reset_cells [dict create]
set gate_of [dict create]

for {set bank 0} {$bank < $eco_banks} {incr bank} {
  set gates [read_cut $::env(ECO_CUT)/bank$bank.blif]
  dict set bank_cells $bank {}
  regexp {^(.*\.counters\.)} [dict get $register_names $bank 0] -> prefix

  # Anchor: the driver of the cut net, inside the bank's update loop
  set cut_net [find_net $prefix$eco_cut_net]
  set cut_driver [driver_of $cut_net]
  if {$cut_driver eq ""} {
    error "eco: $prefix$eco_cut_net has no driver"
  }
  set anchor [place_of $cut_driver]
  dict set anchors $bank $anchor
  set cut_loads {}
  foreach iterm [$cut_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cut_loads $iterm
    }
  }

  # The bank's scan flop nearest the anchor gives the clock leaf, scan
  # enable and the place in a chain. Its clock must come from the bank's
  # own gate.
  set neighbour ""
  foreach inst [dict get $bank_flops $bank] {
    set gap [distance [$inst getLocation] $anchor]
    if {$neighbour eq "" || $gap < $neighbour_distance} {
      set neighbour $inst
      set neighbour_distance $gap
    }
  }
  set clock_net  [[$neighbour findITerm CLK] getNet]
  set enable_net [[$neighbour findITerm SE] getNet]
  set net $clock_net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
      || [string first $prefix [[$driver getInst] getName]] != 0} {
    error "eco: the clock of [$neighbour getName] does not come from the bank's clock gate"
  }

  # The new flops get a clock buffer of their own, hung on the neighbour's
  # leaf beside the neighbour. Hung on that leaf themselves, whose 7 to 16
  # sinks they would have joined, they delayed its closed flops: in run
  # 27, bank 7's leaf went from 16 to 24 sinks, its arrival at FF moved
  # 4.0 ps later against the scan launch from the next leaf, and the hop
  # offer_second[23] to query_count[8] kept +4.4 ps of hold. A copy of the
  # leaf buffer on the parent net instead put one BUFx12 input on each
  # parent, which clocked bank 12's SRAM 3.1 ps later and left +5.8 ps of
  # hold on its address (trial 28; both in the record Release 1.0.1,
  # sections 7 and 8). eco_clock_leaf_cell has about the smallest input
  # of the buffers, and beside the neighbour's clock pin adds little wire
  # to the leaf. The new flops are clocked one buffer later than their leaf; the
  # paths from them had over 400 ps of setup slack at SS in trial 28.
  set bank_clock [odb::dbInst_create $block [$db findMaster $eco_clock_leaf_cell] eco_bank${bank}_clock]
  if {$bank_clock eq "NULL"} {
    error "eco: no clock buffer $eco_clock_leaf_cell for bank $bank"
  }
  set bank_clock_net [odb::dbNet_create $block eco_bank${bank}_clock_leaf]
  $bank_clock_net setSigType CLOCK
  [$bank_clock findITerm A] connect $clock_net
  [$bank_clock findITerm Y] connect $bank_clock_net
  $bank_clock setLocation {*}[$neighbour getLocation]
  $bank_clock setPlacementStatus PLACED
  lappend new_cells $bank_clock
  dict set anchors clock$bank [$neighbour getLocation]
  dict set bank_cells clock$bank [list $bank_clock]

  # Cut netlist nets that the closed design has: the inputs of the cut
  set known [dict create \
    op_apply.i         [find_net ${prefix}op_apply] \
    decrement_enable.i $cut_net \
    reset              [bank_reset $bank $anchor] \
    bank_clk.i         $bank_clock_net]

  # Nets that some gate reads, and the bit of each register's QN
  set used [dict create decrement_allowed 1]
  set register_bits [dict create]
  foreach gate $gates {
    lassign $gate master pins
    dict for {pin net} $pins {
      if {$pin ni {Y QN}} {
        dict set used $net 1
      }
    }
    if {[cell_function $master] eq "INV" && [regexp {^decrement_lfsr\[([0-9]+)\]$} [dict get $pins Y] -> bit]} {
      dict set register_bits [dict get $pins A] $bit
    }
  }

  # Gates and registers. An inverter that only gives a register's true
  # output to the cut's port is left out.
  set nets [dict create]
  set bank_registers {}
  foreach gate $gates {
    lassign $gate master pins
    set output [expr {[dict exists $pins QN] ? "QN" : "Y"}]
    set output_net [dict get $pins $output]
    if {![dict exists $used $output_net]} {
      continue
    }
    if {$output eq "QN"} {
      if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "eco: cut register of master $master"
      }
      set name [dict get $register_names $bank [dict get $register_bits $output_net]]
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      [$inst findITerm SE] connect $enable_net
      lappend bank_registers $inst
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_bank${bank}_gate[llength [dict get $bank_cells $bank]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance of $master in bank $bank"
    }
    if {$output_net eq "decrement_allowed"} {
      set net_name ${prefix}decrement_allowed
    } else {
      set net_name eco_bank${bank}_net[dict size $nets]
    }
    dict set nets $output_net [odb::dbNet_create $block $net_name]
    dict lappend bank_cells $bank $inst
    lappend new_cells $inst
    dict set gate_of $inst $pins
  }
  foreach inst [dict get $bank_cells $bank] {
    dict for {pin net} [dict get $gate_of $inst] {
      if {[dict exists $nets $net]} {
        [$inst findITerm $pin] connect [dict get $nets $net]
      } elseif {[dict exists $known $net]} {
        [$inst findITerm $pin] connect [dict get $known $net]
      } else {
        error "eco: net $net of the cut for bank $bank is neither new nor known"
      }
    }
  }

  dict lappend bank_cells $bank [dict get $reset_cells $bank]

  # The cut net's loads move to the kept net that replaces it
  set allowed [find_net ${prefix}decrement_allowed]
  foreach iterm $cut_loads {
    $iterm disconnect
    $iterm connect $allowed
    incr moved_loads
  }

  # Scan: the new flops go into the neighbour's chain just ahead of it.
  # An even number of QN-only flops keeps the chain's inversion.
  if {[llength $bank_registers] % 2} {
    error "eco: an odd number of new flops in bank $bank would invert its chain"
  }
  # The hop into the first new flop is captured one buffer later than it
  # is launched: it takes a delay cell of eco_chain_hold_cell, as the chain
  # joins do. The hop out of the last one is launched that buffer later,
  # which adds to its hold slack.
  set scan_in [[$neighbour findITerm SI] getNet]
  [$neighbour findITerm SI] disconnect
  set hold [odb::dbInst_create $block [$db findMaster $eco_chain_hold_cell] eco_bank${bank}_scan_hold]
  if {$hold eq "NULL"} {
    error "eco: no delay cell $eco_chain_hold_cell for bank $bank"
  }
  dict lappend bank_cells $bank $hold
  lappend new_cells $hold
  [$hold findITerm A] connect $scan_in
  set net [odb::dbNet_create $block eco_bank${bank}_scan_delayed]
  [$hold findITerm Y] connect $net
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bank_registers] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$neighbour findITerm SI] connect $net

  # Chain of the neighbour, found back from its scan input
  set chain ""
  set net $scan_in
  for {set step 0} {$step < 100000} {incr step} {
    foreach bterm [$net getBTerms] {
      regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain
    }
    if {$chain ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco: the chain of [$neighbour getName] ends without a scan input"
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm SI] ne "NULL" ? "SI" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  dict incr chain_inserts $chain [llength $bank_registers]

  # Start places: flops and their scan delay cell at the neighbour, gates
  # at the anchor
  foreach inst [dict get $bank_cells $bank] {
    if {$inst in $bank_registers || $inst eq $hold} {
      $inst setLocation {*}[$neighbour getLocation]
    } else {
      $inst setLocation {*}$anchor
    }
    $inst setPlacementStatus PLACED
  }
  puts "eco: bank $bank, [llength $bank_registers] flops, [expr {[llength [dict get $bank_cells $bank]] - [llength $bank_registers] - 2}] gates, 1 reset buffer, 1 scan delay cell,\
    [llength $cut_loads] loads moved, chain $chain ahead of [$neighbour getName],\
    clock buffer on [$clock_net getName]"
}

# ----------------------------------------------------------------------------
# Chain balance
# ----------------------------------------------------------------------------
# The closed flow stitches every flop in one order by place and cuts that
# order into the core chains, so that the last flop of chain k lies beside
# the first flop of chain k+1. The banks' new flops lengthen only the chains
# that pass the banks. The core chains are balanced again by moving the
# first flops of chain k+1 to the end of chain k, boundary by boundary, each
# move three pin changes beside that boundary:
#   the first flop's SI      from the scan input's path  to the last flop's QN,
#                            through a new delay cell
#   flop m+1's SI            from flop m's path          to the scan input's path
#   the scan output's path   from the last flop's QN     to flop m's path
# The last flop of chain k and the first of chain k+1 sit on different leaves
# of the tree: joined directly, three of the seven boundaries of run 18's
# database missed hold at FF in shift by up to 16.7 ps. A delay cell of
# eco_chain_hold_cell, placed beside the first flop, is put between them:
# HB4xp67 gives 34 to 48 ps at FF at these loads and slews (Liberty table),
# HB2xp67 18 to 30 ps, which would leave about 3 ps on the worst join.

# Flops of a chain from its scan input to its scan output, each with the
# net on its SI; and the pin where the path to the scan output leaves the
# last flop's logic. Walking back from the port, that pin moves upstream
# only while each net on the way has no load but the path: a buffer that
# also feeds the function stays where it is, with the pin just after it.
proc walk_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set exit_pin ""
  set exclusive 1
  for {set step 0} {1} {incr step} {
    if {$step > 100000} {
      error "eco: chain $chain does not end"
    }
    set entered 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        set entered 1
      }
    }
    if {$entered} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco: chain $chain is broken at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops [list $inst [[$inst findITerm SI] getNet]]
      if {$exit_pin eq ""} {
        error "eco: the last flop of chain $chain drives scan_out\[$chain\] without a buffer"
      }
      set net [[$inst findITerm SI] getNet]
    } else {
      set input [$inst findITerm A]
      if {$input eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        error "eco: chain $chain passes [$inst getName] ([[$inst getMaster] getName]), not a buffer"
      }
      if {![llength $flops] && $exclusive} {
        set exit_pin $input
        set loads 0
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [[$input getNet] getBTerms]]
        set exclusive [expr {$loads == 1}]
      }
      set net [$input getNet]
    }
  }
  return [list [lreverse $flops] $exit_pin]
}

set rewired_nets {}
set chain_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chain_lengths [llength [lindex [walk_chain $chain] 0]]
}
set total [tcl::mathop::+ {*}$chain_lengths]
set shortfall 0
set moves {}
for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
  # Longer chains last, as the closed flow cuts them
  set target [expr {$total / $core_chains + ($chain >= $core_chains - $total % $core_chains)}]
  incr shortfall [expr {$target - [lindex $chain_lengths $chain]}]
  lappend moves $shortfall
}
puts "eco: core chains after the banks' flops: $chain_lengths, moves between neighbours: $moves"
for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
  set count [lindex $moves $chain]
  if {$count == 0} {
    continue
  }
  if {$count < 0} {
    error "eco: chain $chain would give $count flops to chain [expr {$chain + 1}]; only moves to the lower chain are written"
  }
  lassign [walk_chain $chain] lower exit_pin
  set upper [lindex [walk_chain [expr {$chain + 1}]] 0]
  if {$count >= [llength $upper] - 1} {
    error "eco: chain [expr {$chain + 1}] has too few flops to give $count"
  }
  set last [lindex $lower end 0]
  set last_net [[$last findITerm QN] getNet]
  lassign [lindex $upper 0] first entry_net
  lassign [lindex $upper $count] next middle_net
  set delay [odb::dbInst_create $block [$db findMaster $eco_chain_hold_cell] eco_chain${chain}_hold]
  if {$delay eq "NULL"} {
    error "eco: no delay cell $eco_chain_hold_cell for chain $chain"
  }
  # A net never takes a cell's name: Verilog gives both one name space
  set delayed_net [odb::dbNet_create $block eco_chain${chain}_delayed]
  [$delay findITerm A] connect $last_net
  [$delay findITerm Y] connect $delayed_net
  $delay setLocation {*}[$first getLocation]
  $delay setPlacementStatus PLACED
  lappend new_cells $delay
  dict set anchors chain$chain [$first getLocation]
  dict set bank_cells chain$chain [list $delay]
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $delayed_net
  # The scan input's path was repaired for hold to the old first flop's
  # clock. The new first flop can hang on a later leaf: in run 45 chain 5's
  # entry moved from bank 6 to bank 11, 50 ps later at SS, and scan_in[5]
  # missed hold by 13.6 ps. The entry takes a delay cell as the join does.
  set entry_delay [odb::dbInst_create $block [$db findMaster $eco_chain_hold_cell] eco_chain${chain}_entry_hold]
  if {$entry_delay eq "NULL"} {
    error "eco: no delay cell $eco_chain_hold_cell for the entry of chain [expr {$chain + 1}]"
  }
  set entry_delayed_net [odb::dbNet_create $block eco_chain${chain}_entry_delayed]
  [$entry_delay findITerm A] connect $entry_net
  [$entry_delay findITerm Y] connect $entry_delayed_net
  $entry_delay setLocation {*}[$next getLocation]
  $entry_delay setPlacementStatus PLACED
  lappend new_cells $entry_delay
  dict set anchors entry$chain [$next getLocation]
  dict set bank_cells entry$chain [list $entry_delay]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $entry_delayed_net
  $exit_pin disconnect
  $exit_pin connect $middle_net
  lappend rewired_nets $last_net $entry_net $middle_net $delayed_net $entry_delayed_net
  puts "eco: $count flops from the start of chain [expr {$chain + 1}] ([$first getName] on) to the end of chain $chain,\
    scan output path from [[$exit_pin getInst] getName]"
}

# The count that the frozen check reports: the banks' cells with their scan
# delay cells and clock buffers, and the chain joins' delay cells
puts "eco: [llength $new_cells] cells added, $moved_loads loads moved"

# ----------------------------------------------------------------------------
# Room beside each bank
# ----------------------------------------------------------------------------
# Fill cells around each anchor give way to the new cells; the rest of the
# fill stays where it is, so that the frozen placement check sees only these.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list $inst {*}[$inst getLocation] [cell_area $inst]]
  }
}
set removed_fill 0
set taken [dict create]
set taken_fill {}
if {[llength $fillers]} {
  foreach bank [dict keys $anchors] {
    set anchor [dict get $anchors $bank]
    set need 0.0
    foreach inst [dict get $bank_cells $bank] {
      set need [expr {$need + [cell_area $inst]}]
    }
    set need [expr {$need * $eco_free_area_factor}]
    for {set half [expr {3 * $dbu}]} {1} {set half [expr {$half * 2}]} {
      set free 0.0
      set inside {}
      foreach filler $fillers {
        lassign $filler inst x y area
        if {abs($x - [lindex $anchor 0]) <= $half && abs($y - [lindex $anchor 1]) <= $half} {
          set free [expr {$free + $area}]
          lappend inside $inst
        }
      }
      if {$free >= $need || $half > 48 * $dbu} {
        break
      }
    }
    foreach inst $inside {
      dict set taken $inst 1
      lappend taken_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [$inst getLocation] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      incr removed_fill
    }
    set fillers [lmap filler $fillers {
      if {[dict exists $taken [lindex $filler 0]]} continue
      set filler
    }]
  }
}
puts "eco: $removed_fill fill cells taken out for legalization"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every cell that was there is locked, so only the new cells move. They keep
# one site clear on each side, as in the routed repair, so that no neighbour
# loses the access points of its pins (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill that no new cell covers goes back, under its own name and place
set rows [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $taken_fill {
  lassign $filler name master orient location status
  lassign $location x y
  set width [[$db findMaster $master] getWidth]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
}
puts "eco: [expr {$removed_fill - $restored}] fill cells give way to new cells, $restored put back"
check_placement -verbose

set farthest 0.0
dict for {bank cells} $bank_cells {
  foreach inst $cells {
    set gap [expr {[distance [$inst getLocation] [dict get $anchors $bank]] / double($dbu)}]
    set farthest [expr {max($farthest, $gap)}]
  }
}
puts [format "eco: new cells placed at most %.1f um from their anchor" $farthest]

# ----------------------------------------------------------------------------
# Scan chain report
# ----------------------------------------------------------------------------
# Each chain's length, walked from its scan output, in the format that
# scan_stitch.tcl writes. The closed report gives the chains' number.
set handle [open $::env(ECO_CHAINS)]
set chain_lines [split [string trimright [read $handle]] \n]
close $handle
set report [open $reports/scan_chains.txt w]
foreach line $chain_lines {
  if {![regexp {^chain\s+(\d+)\s+(\d+)\s+flops$} $line -> chain length]} {
    error "eco: unparsed line in $::env(ECO_CHAINS): $line"
  }
  set length [llength [lindex [walk_chain $chain] 0]]
  puts $report [format "chain %d  %6d flops" $chain $length]
}
close $report

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
if {$route} {
  # Every net on a new cell or on a cell whose pins changed loses its wire and
  # is routed again, as does any net left without one.
  set touched [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $rewired_nets {
    dict set touched [$net getName] $net
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_routing_layer-$max_routing_layer
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # A pin that has lost its access points stops the router (DRT-1231). The
  # wires of every net of that pin's cell are then taken out as well and the
  # route is run again, at most three times. ECO_LOG names this session's log.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      detailed_route \
        -output_drc $reports/eco_route_drc.rpt \
        -droute_end_iter 24 \
        -verbose 1
    } message]} {
      break
    }
    if {$attempt >= 3 || ![info exists ::env(ECO_LOG)] || ![file exists $::env(ECO_LOG)]} {
      error "eco: detailed routing failed on attempt $attempt: $message"
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $::env(ECO_LOG)]]
    if {[llength $pins] == 0} {
      error "eco: detailed routing failed on attempt $attempt: $message"
    }
    set pin_name [lindex $pins end]
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin_name named in DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: attempt $attempt stopped at $pin_name; its cell's nets are routed again"
  }
  set markers 0
  if {[file exists $reports/eco_route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $reports/eco_route_drc.rpt]]
  }
  puts "eco: detailed route markers: $markers"

  # The gaps beside the new cells get fill of the Vt next to them, as in
  # final.tcl
  set fill_masters {}
  foreach vt {L R SL} {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement -prefix ECO_FILLER_ $fill_masters
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Instances touched
# ----------------------------------------------------------------------------
# Counted against the standard cells of the closed design (CORE class),
# with fill and taps apart
proc cell_class {master_name} {
  set type [[[ord::get_db] findMaster $master_name] getType]
  return [dict get {CORE cell CORE_SPACER fill CORE_WELLTAP tap BLOCK macro} $type]
}
set counts [dict create]
foreach class {cell fill tap macro} {
  foreach what {before added removed resized moved} {
    dict set counts $class $what 0
  }
}
proc count {class what} {
  global counts
  dict set counts $class $what [expr {[dict get $counts $class $what] + 1}]
}
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name 1
  set class [cell_class $master]
  if {![dict exists $before $name]} {
    count $class added
    continue
  }
  lassign [dict get $before $name] location old_master
  if {$old_master ne $master} {
    count $class resized
  } elseif {$location ne [$inst getLocation]} {
    count $class moved
  }
}
dict for {name entry} $before {
  set class [cell_class [lindex $entry 1]]
  count $class before
  if {![dict exists $after $name]} {
    count $class removed
  }
}
set report [open $reports/eco_changes.txt w]
puts $report [format "%-6s %8s %7s %7s %7s %7s %8s" class closed added removed resized moved touched]
dict for {class figures} $counts {
  dict with figures {
    set touched [expr {$added + $removed + $resized + $moved}]
    set share [expr {$before ? 100.0 * $touched / $before : 0.0}]
    puts $report [format "%-6s %8d %7d %7d %7d %7d %7.2f%%" $class $before $added $removed $resized $moved $share]
  }
}
close $report
puts [exec cat $reports/eco_changes.txt]

hold_hooks
if {!$route} {
  write_db $eco_build/eco_placed.odb
  puts "eco: placed database written, routing left out"
  exit
}
write_db $eco_build/eco_route.odb
