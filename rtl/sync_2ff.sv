// ----------------------------------------------------------------------------
// sync_2ff.sv  Two-flop synchronizer for one level signal
// ----------------------------------------------------------------------------
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;

  // The first stage stays off the scan chains.
  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
