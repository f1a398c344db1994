// ----------------------------------------------------------------------------
// secded_encode.sv  Remap entry SEC-DED encoder
// ----------------------------------------------------------------------------
module secded_encode
  import remap_code_pkg::*;
(
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ ({7{data[i]}} & CHECK_COLUMNS[7*i +: 7]);
    end
  end

  assign codeword = {check, data};

endmodule
