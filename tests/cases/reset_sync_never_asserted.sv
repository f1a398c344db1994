// ----------------------------------------------------------------------------
// reset_sync_never_asserted.sv  Reset synchronizer with its input cut
// ----------------------------------------------------------------------------
// Bad input of the reset simulation. It replaces rtl/reset_sync.sv, so no
// register is ever reset and every control output must stay unknown.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  sync_2ff synchronizer (
    .clk (clk),
    .d   (1'b0),
    .q   (reset)
  );

endmodule
