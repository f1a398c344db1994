// ----------------------------------------------------------------------------
// fakeram7_2048x39.sv  Behavioral model of the fakeram7_2048x39 macro
// ----------------------------------------------------------------------------
module fakeram7_2048x39 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [10:0]   addr_in,
  input  logic [38:0]  wd_in,
  output logic [38:0]  rd_out
);

  logic [38:0] memory [2048];

  // Read-first; a write replaces the word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
