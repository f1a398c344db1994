// ----------------------------------------------------------------------------
// BUFx2_ASAP7_75t_R.sv  Model of the kit buffer
// ----------------------------------------------------------------------------
// Models the ASAP7 kit cell BUFx2_ASAP7_75t_R for the simulations of the
// project's own checks.
module BUFx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = A;

endmodule
