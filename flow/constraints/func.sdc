# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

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
# Host requests, west edge
# ----------------------------------------------------------------------------
set host_inputs  [get_ports {host_req_valid host_req_header[*]}]
set host_outputs [get_ports host_req_ready]

set_input_delay  {*}$core -max 400 $host_inputs
set_input_delay  {*}$core -min 0   $host_inputs
set_output_delay {*}$core -max 400 $host_outputs
set_output_delay {*}$core -min 0   $host_outputs

# ----------------------------------------------------------------------------
# Translated requests, east edge
# ----------------------------------------------------------------------------
set fabric_inputs  [get_ports fab_req_ready]
set fabric_outputs [get_ports {fab_req_valid fab_req_header[*]}]

set_input_delay  {*}$core -max 450 $fabric_inputs
set_input_delay  {*}$core -min 0   $fabric_inputs
set_output_delay {*}$core -max 450 $fabric_outputs
set_output_delay {*}$core -min 0   $fabric_outputs

# ----------------------------------------------------------------------------
# Copy channels, east edge
# ----------------------------------------------------------------------------
set copy_inputs [get_ports {
  copy_rd_req_credit copy_rd_rsp_valid copy_rd_rsp_tag[*] copy_rd_rsp_data[*]
  copy_wr_credit
}]
set copy_outputs [get_ports {
  copy_rd_req_valid copy_rd_req_addr[*] copy_rd_req_tag[*] copy_rd_rsp_ready
  copy_wr_valid copy_wr_addr[*] copy_wr_data[*]
}]

set_input_delay  {*}$core -max 500 $copy_inputs
set_input_delay  {*}$core -min 0   $copy_inputs
set_output_delay {*}$core -max 500 $copy_outputs
set_output_delay {*}$core -min 0   $copy_outputs

# ----------------------------------------------------------------------------
# Register port, north edge, 40% of the mgmt_clk period
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {mgmt_req mgmt_write mgmt_addr[*] mgmt_wdata[*]}]
set register_outputs [get_ports {mgmt_ack mgmt_rdata[*] mgmt_error}]

set_input_delay  {*}$mgmt -max 4000 $register_inputs
set_input_delay  {*}$mgmt -min 0    $register_inputs
set_output_delay {*}$mgmt -max 4000 $register_outputs
set_output_delay {*}$mgmt -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Scan ports, north edge
# ----------------------------------------------------------------------------
# Chain 8 is the management chain. The scan ports carry no data in this
# mode, and take the shift budget against their chain's clock so that no
# endpoint is left unconstrained.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core -max 400  $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 400  $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs
set_input_delay  {*}$mgmt -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$mgmt -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$mgmt -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt -min 0    [get_ports {scan_out[8]}]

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
# The clocks are asynchronous and meet only in the register bridge. Its
# toggles pass two-flop synchronizers and its address and data are held
# stable for the whole access, so each path is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no fixed edge to check against
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
