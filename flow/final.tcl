# ----------------------------------------------------------------------------
# final.tcl  Fill, final database, DEF, netlist and constraints
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/corners.tcl
open_stage_corners [stage_db 5_2_detail_route]

# Fill only: decap cells carry metal that could break spacing to the wires
# already routed beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

save_stage 6_final
write_def $synth_results/6_final.def
write_verilog $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
