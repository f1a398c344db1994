// ----------------------------------------------------------------------------
// tiering_engine.sv  Hot-page tiering engine top level
// ----------------------------------------------------------------------------
module tiering_engine
  import tiering_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         mgmt_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_rst_n,

  // Host requests, west edge
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_header,

  // Translated requests, east edge
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [63:0]  fab_req_header,

  // Copy channels, east edge
  output logic         copy_rd_req_valid,
  input  logic         copy_rd_req_credit,
  output logic [34:0]  copy_rd_req_addr,
  output logic [5:0]   copy_rd_req_tag,
  input  logic         copy_rd_rsp_valid,
  output logic         copy_rd_rsp_ready,
  input  logic [5:0]   copy_rd_rsp_tag,
  input  logic [511:0] copy_rd_rsp_data,
  output logic         copy_wr_valid,
  input  logic         copy_wr_credit,
  output logic [34:0]  copy_wr_addr,
  output logic [511:0] copy_wr_data,

  // Register port, north edge
  input  logic         mgmt_req,
  output logic         mgmt_ack,
  input  logic         mgmt_write,
  input  logic [15:0]  mgmt_addr,
  input  logic [31:0]  mgmt_wdata,
  output logic [31:0]  mgmt_rdata,
  output logic         mgmt_error,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
