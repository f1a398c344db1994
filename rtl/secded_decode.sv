// ----------------------------------------------------------------------------
// secded_decode.sv  Remap entry SEC-DED checker and corrector
// ----------------------------------------------------------------------------
module secded_decode
  import remap_code_pkg::*;
(
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [6:0]  syndrome;
  logic [31:0] data_flip;
  logic        check_error;

  // Syndrome
  always_comb begin
    syndrome = codeword[38:32];
    for (int i = 0; i < 32; i++) begin
      syndrome = syndrome ^ ({7{codeword[i]}} & CHECK_COLUMNS[7*i +: 7]);
    end
  end

  // Single-bit correction
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_flip[i] = (syndrome == CHECK_COLUMNS[7*i +: 7]);
    end
  end

  assign data        = codeword[31:0] ^ data_flip;
  assign check_error = (syndrome != '0) && ((syndrome & (syndrome - 7'd1)) == '0);

  // Classification
  // A nonzero syndrome that matches no column (even weight, weight 5 or 7, or
  // an unused weight-3 column) is reported as uncorrectable, never corrected.
  assign corrected     = (|data_flip) | check_error;
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
