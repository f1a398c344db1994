// ----------------------------------------------------------------------------
// remap_code_pkg.sv  Check matrix of the remap entry code
// ----------------------------------------------------------------------------
package remap_code_pkg;

  // The entry is a Hsiao SEC-DED code, the odd-weight-column form of the
  // extended Hamming code, so no 39-bit overall parity sits in the read path.
  //   entry[31:0]   data, occupant in [7:0], [31:8] written as zero
  //   entry[38:32]  check bits c[6:0]
  // Data bit i is covered by the check bits set in CHECK_COLUMNS[7*i +: 7]. Every
  // column has weight 3, and 32 of the 35 weight-3 columns are used. The three
  // left out (7'h07, 7'h38, 7'h49) balance the checks at 13 or 14 data bits.
  // Check bit j has the column (1 << j). The columns are kept in one flat
  // vector, data bit 31 first, because Icarus takes no array parameters.
  localparam logic [32*7-1:0] CHECK_COLUMNS = {
    7'h70, 7'h68, 7'h64, 7'h62, 7'h61, 7'h58, 7'h54, 7'h52,
    7'h51, 7'h4c, 7'h4a, 7'h46, 7'h45, 7'h43, 7'h34, 7'h32,
    7'h31, 7'h2c, 7'h2a, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1c,
    7'h1a, 7'h19, 7'h16, 7'h15, 7'h13, 7'h0e, 7'h0d, 7'h0b
  };

endpackage
