// ----------------------------------------------------------------------------
// register_bridge.sv  Register port crossing to the core clock
// ----------------------------------------------------------------------------
module register_bridge (
  input  logic        mgmt_clk,
  input  logic        mgmt_reset,
  input  logic        core_clk,
  input  logic        core_reset,

  // Register port, management clock
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,
  output logic        mgmt_error,

  // Register file access, core clock
  input  logic        access_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // Minimum reset length. The half that a reset reaches must stay in reset
  // for two management cycles. The cleared request toggle then crosses while
  // the core half is still held, and the core half's reset is seen back
  // before a new request is taken. mgmt_rst_n low for 30 ns gives reset_sync
  // two clean samples. The management clock must also sample core_reset
  // twice, which takes 30 ns of core_reset, or 31 ns of core_rst_n. Both
  // resets are specified at 40 ns or longer, with both clocks running.

  logic        mgmt_half_reset;
  logic        core_half_reset;
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        response_toggle;
  logic [31:0] held_read_data;
  logic        held_error;

  register_bridge_mgmt mgmt_half (
    .clk             (mgmt_clk),
    .reset           (mgmt_reset),
    .mgmt_req        (mgmt_req),
    .mgmt_write      (mgmt_write),
    .mgmt_addr       (mgmt_addr),
    .mgmt_wdata      (mgmt_wdata),
    .mgmt_ack        (mgmt_ack),
    .mgmt_rdata      (mgmt_rdata),
    .mgmt_error      (mgmt_error),
    .core_reset      (core_reset),
    .core_half_reset (core_half_reset),
    .response_toggle (response_toggle),
    .held_read_data  (held_read_data),
    .held_error      (held_error),
    .half_reset      (mgmt_half_reset),
    .request_toggle  (request_toggle),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data)
  );

  register_bridge_core core_half (
    .clk               (core_clk),
    .reset             (core_reset),
    .mgmt_half_reset   (mgmt_half_reset),
    .request_toggle    (request_toggle),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .half_reset        (core_half_reset),
    .response_toggle   (response_toggle),
    .held_read_data    (held_read_data),
    .held_error        (held_error),
    .access_ready      (access_ready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

endmodule
