// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Four-state model of the kit clock gate
// ----------------------------------------------------------------------------
// Models the ASAP7 kit cell ICGx1_ASAP7_75t_R for the simulations of the
// project's own checks. As in the kit model, the latch is open while CLK is
// low and takes ENA or SE, and an unknown CLK makes a changing latch X.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
