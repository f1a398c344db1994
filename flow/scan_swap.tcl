# ----------------------------------------------------------------------------
# scan_swap.tcl  Replaces flops by their scan twins
# ----------------------------------------------------------------------------
source flow/settings.tcl
open_stage [stage_db 2_5_power_grid]

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQNx<n> becomes SDFHx<n> of the same Vt, except the first stage
# of each synchronizer, which stays off the chains. Both have QN only, so the
# function is unchanged. SI is left open here and joined to a chain once the
# flops are placed.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $unscanned_pattern $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan swap: $swapped flops replaced, $kept synchronizer first stages kept"
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_swap.txt w]
puts $report [format "scan_flops        %6d" $swapped]
puts $report [format "unscanned_flops   %6d" $kept]
close $report

save_stage 2_6_scan_swap
