# ----------------------------------------------------------------------------
# final.tcl  Fill, final database, DEF, netlist and constraints
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl
open_stage_corners [stage_db 5_5_pad_eco]

# Fill only: decap cells carry metal that could break spacing to the wires
# already routed beside them. Each Vt has its own fillers, so that a gap
# takes the implant of the cells beside it.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 6_final
file mkdir $synth_results
write_def $synth_results/6_final.def
write_verilog $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
