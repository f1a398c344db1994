// ----------------------------------------------------------------------------
// scan_shift_sim.sv  Pattern shifted through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_sim;

  localparam int  CHAINS      = 9;
  localparam int  MAX_LENGTH  = 8192;
  localparam int  MAX_OFFSET  = 3;
  localparam real SHIFT_CLOCK = 10.0;

  // --------------------------------------------------------------------------
  // Shift clock on both clock ports
  // --------------------------------------------------------------------------
  logic clk = 1'b0;

  always #(SHIFT_CLOCK / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Design in shift, every other input idle
  // --------------------------------------------------------------------------
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         host_req_ready;
  logic         fab_req_valid;
  logic [63:0]  fab_req_header;
  logic         copy_rd_req_valid;
  logic [34:0]  copy_rd_req_addr;
  logic [5:0]   copy_rd_req_tag;
  logic         copy_rd_rsp_ready;
  logic         copy_wr_valid;
  logic [34:0]  copy_wr_addr;
  logic [511:0] copy_wr_data;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;
  logic         mgmt_error;

  tiering_engine dut (
    .core_clk           (clk),
    .mgmt_clk           (clk),
    .core_rst_n         (1'b1),
    .mgmt_rst_n         (1'b1),
    .host_req_valid     (1'b0),
    .host_req_ready     (host_req_ready),
    .host_req_header    (64'd0),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (1'b1),
    .fab_req_header     (fab_req_header),
    .copy_rd_req_valid  (copy_rd_req_valid),
    .copy_rd_req_credit (1'b0),
    .copy_rd_req_addr   (copy_rd_req_addr),
    .copy_rd_req_tag    (copy_rd_req_tag),
    .copy_rd_rsp_valid  (1'b0),
    .copy_rd_rsp_ready  (copy_rd_rsp_ready),
    .copy_rd_rsp_tag    (6'd0),
    .copy_rd_rsp_data   (512'd0),
    .copy_wr_valid      (copy_wr_valid),
    .copy_wr_credit     (1'b0),
    .copy_wr_addr       (copy_wr_addr),
    .copy_wr_data       (copy_wr_data),
    .mgmt_req           (1'b0),
    .mgmt_ack           (mgmt_ack),
    .mgmt_write         (1'b0),
    .mgmt_addr          (16'd0),
    .mgmt_wdata         (32'd0),
    .mgmt_rdata         (mgmt_rdata),
    .mgmt_error         (mgmt_error),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chains from the traced netlist
  // --------------------------------------------------------------------------
  int   lengths [CHAINS];
  int   inverts [CHAINS];
  bit   pattern [CHAINS][MAX_LENGTH];
  logic observed [CHAINS][2 * MAX_LENGTH];
  int   longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("FAIL  no length or inversion given for chain %0d", chain);
        $display("scan sim: FAIL");
        $fatal(1);
      end
      lengths[chain] = length;
      inverts[chain] = invert;
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("FAIL  chain %0d length %0d outside 1 to %0d", chain, lengths[chain], MAX_LENGTH);
        $display("scan sim: FAIL");
        $fatal(1);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Pseudo-random bits from a xorshift register seeded per chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101);
      for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load and unload
  // --------------------------------------------------------------------------
  // Each chain takes its pattern in its first length cycles and then the
  // complement, and scan_out is read before every falling edge changes
  // scan_in. Bit j leaves the chain after cycle j + length - 1.
  function automatic logic stream(int chain, int cycle);
    if (cycle < lengths[chain]) begin
      return pattern[chain][cycle];
    end
    return ~pattern[chain][(cycle - lengths[chain]) % lengths[chain]];
  endfunction

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream(chain, 0);
    end
    for (int cycle = 0; cycle < 2 * longest - 1 + MAX_OFFSET; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream(chain, cycle + 1);
      end
    end
    report();
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  function automatic logic expected(int chain, int bit_index);
    return pattern[chain][bit_index] ^ inverts[chain][0];
  endfunction

  // Wrong bits with the chain taken as offset flops longer than traced
  function automatic int mismatches(int chain, int offset, bit inverted);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < lengths[chain]; bit_index++) begin
      int cycle;
      cycle = bit_index + lengths[chain] - 1 + offset;
      if (cycle < 0 || cycle >= 2 * longest - 1 + MAX_OFFSET || observed[chain][cycle] !== (expected(chain, bit_index) ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      int ones;
      string cause;
      wrong = mismatches(chain, 0, 1'b0);
      if (wrong == 0) begin
        $display("pass  chain %0d  %5d bits shifted out as loaded", chain, lengths[chain]);
        continue;
      end

      // Name the fault
      unknown = 0;
      ones = 0;
      for (int bit_index = 0; bit_index < lengths[chain]; bit_index++) begin
        logic value;
        value = observed[chain][bit_index + lengths[chain] - 1];
        unknown += $isunknown(value);
        ones += (value === 1'b1);
      end
      cause = "";
      if (mismatches(chain, 0, 1'b1) == 0) begin
        cause = "wrong inversion";
      end
      for (int offset = -MAX_OFFSET; offset <= MAX_OFFSET; offset++) begin
        if (offset != 0 && (mismatches(chain, offset, 1'b0) == 0 || mismatches(chain, offset, 1'b1) == 0)) begin
          cause = $sformatf("wrong length, %0d flops instead of %0d", lengths[chain] + offset, lengths[chain]);
        end
      end
      if (cause == "" && unknown > 0) begin
        cause = $sformatf("%0d bits unknown", unknown);
      end else if (cause == "" && (ones == 0 || ones == lengths[chain])) begin
        cause = $sformatf("stuck at %0d", ones == 0 ? 0 : 1);
      end else if (cause == "") begin
        cause = "bits lost";
      end
      $display("FAIL  chain %0d  %5d of %0d bits wrong, %s", chain, wrong, lengths[chain], cause);
      failures++;
    end
    if (failures > 0) begin
      $display("scan sim: FAIL (%0d of %0d chains)", failures, CHAINS);
      $fatal(1);
    end
    $display("scan sim: PASS");
    $finish;
  endtask

endmodule
