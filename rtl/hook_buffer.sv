// ----------------------------------------------------------------------------
// hook_buffer.sv  Kept buffer that marks a net for an ECO
// ----------------------------------------------------------------------------
// A kit buffer, so that synthesis keeps the net on both sides and builds
// every load of the output from it. An ECO can then cut the net here.
module hook_buffer (
  input  logic in,
  output logic out
);

  BUFx2_ASAP7_75t_R buffer (
    .A (in),
    .Y (out)
  );

endmodule
