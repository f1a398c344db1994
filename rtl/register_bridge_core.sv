// ----------------------------------------------------------------------------
// register_bridge_core.sv  Core-clock half of the register bridge
// ----------------------------------------------------------------------------
module register_bridge_core (
  input  logic        clk,
  input  logic        reset,

  // Management half, management clock
  input  logic        mgmt_half_reset,
  input  logic        request_toggle,
  input  logic        held_write,
  input  logic [15:0] held_address,
  input  logic [31:0] held_write_data,

  // Management half, held here
  output logic        half_reset,
  output logic        response_toggle,
  output logic [31:0] held_read_data,
  output logic        held_error,

  // Register file access
  input  logic        access_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic mgmt_half_busy;
  logic in_reset;
  logic request_sync;
  logic request_seen;
  logic request_edge;
  logic start_pending;
  logic waiting;
  logic start;
  logic complete;

  // --------------------------------------------------------------------------
  // Synchronizers from the management clock
  // --------------------------------------------------------------------------

  sync_2ff mgmt_half_reset_synchronizer (
    .clk (clk),
    .d   (mgmt_half_reset),
    .q   (mgmt_half_busy)
  );

  sync_2ff request_synchronizer (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // --------------------------------------------------------------------------
  // Half reset
  // --------------------------------------------------------------------------

  assign in_reset = reset | mgmt_half_busy;

  // The registered copy crosses to the management half, and the response
  // toggle is cleared one cycle after it.
  always_ff @(posedge clk) begin
    half_reset <= in_reset;
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // Never reset, so that the toggle cleared by the management half makes at
  // most one edge here, and that edge finds this half in reset.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign request_edge = request_sync ^ request_seen;

  // A test write cut off by a reset of this half still ends in the register
  // file, so a new access waits for access_ready and its stray done is dropped.
  assign start    = start_pending & access_ready;
  assign complete = waiting & access_done;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      start_pending <= 1'b0;
      access_valid  <= 1'b0;
      waiting       <= 1'b0;
    end else begin
      access_valid <= start;
      if (request_edge) begin
        start_pending <= 1'b1;
      end
      if (start) begin
        start_pending <= 1'b0;
        waiting       <= 1'b1;
      end
      if (complete) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_reset) begin
      response_toggle <= 1'b0;
    end else if (complete && !in_reset) begin
      response_toggle <= ~response_toggle;
    end
  end

  // Request capture
  always_ff @(posedge clk) begin
    if (request_edge && !in_reset) begin
      access_write      <= held_write;
      access_address    <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Response held for the management half
  always_ff @(posedge clk) begin
    if (complete && !in_reset) begin
      held_read_data <= access_read_data;
      held_error     <= access_error;
    end
  end

endmodule
