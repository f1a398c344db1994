// ----------------------------------------------------------------------------
// reset_sync.sv  Synchronizes an asynchronous active-low reset
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // No ASAP7 scan flop has an asynchronous reset, so the reset is
  // sampled like any other asynchronous level and used synchronously.
  sync_2ff synchronizer (
    .clk (clk),
    .d   (~reset_n),
    .q   (reset)
  );

endmodule
