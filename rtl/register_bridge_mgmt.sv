// ----------------------------------------------------------------------------
// register_bridge_mgmt.sv  Management-clock half of the register bridge
// ----------------------------------------------------------------------------
module register_bridge_mgmt (
  input  logic        clk,
  input  logic        reset,

  // Register port
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,
  output logic        mgmt_error,

  // Core half, core clock
  input  logic        core_reset,
  input  logic        core_half_reset,
  input  logic        response_toggle,
  input  logic [31:0] held_read_data,
  input  logic        held_error,

  // Core half, held here
  output logic        half_reset,
  output logic        request_toggle,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_write_data
);

  logic core_reset_seen;
  logic core_half_busy;
  logic in_reset;
  logic response_sync;
  logic response_seen;
  logic response_edge;
  logic waiting;
  logic accept;
  logic complete;

  // --------------------------------------------------------------------------
  // Synchronizers from the core clock
  // --------------------------------------------------------------------------

  sync_2ff core_reset_synchronizer (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  sync_2ff core_half_reset_synchronizer (
    .clk (clk),
    .d   (core_half_reset),
    .q   (core_half_busy)
  );

  sync_2ff response_synchronizer (
    .clk (clk),
    .d   (response_toggle),
    .q   (response_sync)
  );

  // --------------------------------------------------------------------------
  // Half reset
  // --------------------------------------------------------------------------

  assign in_reset = reset | core_reset_seen;

  // The registered copy crosses to the core half. The request toggle is
  // cleared one cycle after it, so that the core half is already in reset
  // when the cleared toggle arrives and takes it for no request.
  always_ff @(posedge clk) begin
    half_reset <= in_reset;
  end

  // --------------------------------------------------------------------------
  // Request and response
  // --------------------------------------------------------------------------

  // Never reset, so that a toggle cleared by the core half makes at most one
  // edge here, and that edge finds this half idle.
  always_ff @(posedge clk) begin
    response_seen <= response_sync;
  end

  assign response_edge = response_sync ^ response_seen;

  // No request is taken until the core half is seen out of reset
  assign accept   = mgmt_req & ~mgmt_ack & ~waiting & ~in_reset & ~half_reset & ~core_half_busy;
  assign complete = waiting & response_edge & ~in_reset;

  always_ff @(posedge clk) begin
    if (half_reset) begin
      request_toggle <= 1'b0;
    end else if (accept) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      waiting  <= 1'b0;
      mgmt_ack <= 1'b0;
    end else begin
      if (accept) begin
        waiting <= 1'b1;
      end
      if (complete) begin
        waiting  <= 1'b0;
        mgmt_ack <= 1'b1;
      end
      if (mgmt_ack && !mgmt_req) begin
        mgmt_ack <= 1'b0;
      end
    end
  end

  // Held request
  always_ff @(posedge clk) begin
    if (accept) begin
      held_write      <= mgmt_write;
      held_address    <= mgmt_addr;
      held_write_data <= mgmt_wdata;
    end
  end

  // Response capture
  always_ff @(posedge clk) begin
    if (in_reset) begin
      mgmt_rdata <= '0;
      mgmt_error <= 1'b0;
    end else if (complete) begin
      mgmt_rdata <= held_read_data;
      mgmt_error <= held_error;
    end
  end

endmodule
