# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks, both at the 100 MHz shift rate
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every flop takes its scan input, every clock gate is open and every SRAM is disabled
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# ----------------------------------------------------------------------------
# Core clock ports, 40% of the shift period
# ----------------------------------------------------------------------------
set core_inputs [get_ports {
  host_req_valid host_req_header[*]
  fab_req_ready
  copy_rd_req_credit copy_rd_rsp_valid copy_rd_rsp_tag[*] copy_rd_rsp_data[*]
  copy_wr_credit
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set core_outputs [get_ports {
  host_req_ready
  fab_req_valid fab_req_header[*]
  copy_rd_req_valid copy_rd_req_addr[*] copy_rd_req_tag[*] copy_rd_rsp_ready
  copy_wr_valid copy_wr_addr[*] copy_wr_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Management clock ports, 40% of the shift period
# ----------------------------------------------------------------------------
# Chain 8 is the management chain.
set register_inputs  [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*] scan_in[8]}]
set register_outputs [get_ports {mgmt_ack mgmt_rdata[*] mgmt_error scan_out[8]}]

set_input_delay  {*}$mgmt -max 4000 $register_inputs
set_input_delay  {*}$mgmt -min 0    $register_inputs
set_output_delay {*}$mgmt -max 4000 $register_outputs
set_output_delay {*}$mgmt -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset reaches only the first stage of its own two-flop synchronizer,
# so its arrival is bounded to one core period and never checked for hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
# Hold is not checked on an asynchronous level
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# ----------------------------------------------------------------------------
# Register bridge crossing
# ----------------------------------------------------------------------------
# The shift clocks come from separate pins with no fixed phase. Each chain
# stays in its own domain, and the bridge paths that remain are bounded as
# in the functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Hold between the unrelated clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
