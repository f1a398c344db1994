// ----------------------------------------------------------------------------
// sorter_prefix_or.sv  Log-depth running OR across a vector
// ----------------------------------------------------------------------------
module sorter_prefix_or #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] prefix
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // Kogge-Stone levels, prefix[i] is the OR of bits[i:0]
  for (genvar level = 0; level <= LEVELS; level++) begin : level_g
    logic [WIDTH-1:0] span;

    if (level == 0) begin : first_g
      assign span = bits;
    end else begin : merge_g
      localparam int STRIDE = 1 << (level - 1);

      for (genvar i = 0; i < WIDTH; i++) begin : bit_g
        if (i >= STRIDE) begin : combine_g
          assign span[i] = level_g[level-1].span[i] | level_g[level-1].span[i-STRIDE];
        end else begin : pass_g
          assign span[i] = level_g[level-1].span[i];
        end
      end
    end
  end

  assign prefix = level_g[LEVELS].span;

endmodule
