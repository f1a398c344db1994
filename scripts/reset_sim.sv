// ----------------------------------------------------------------------------
// reset_sim.sv  Control outputs known after both resets
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_sim;

  // --------------------------------------------------------------------------
  // Timing in ns
  // --------------------------------------------------------------------------
  // Both resets fall between clock edges and last their minimum length.
  // Checking starts at the first falling core_clk edge after both rise and
  // runs past the end of initialization, at most 2,064 cycles later.
  localparam real RESET_FALL   = 3.3;
  localparam real RESET_LENGTH = 40.0;
  localparam int  CHECK_CYCLES = 2200;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.0 mgmt_clk = ~mgmt_clk;

  // --------------------------------------------------------------------------
  // Design, idle inputs
  // --------------------------------------------------------------------------
  logic         core_rst_n = 1'b1;
  logic         mgmt_rst_n = 1'b1;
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
  logic [8:0]   scan_out;

  tiering_engine dut (
    .core_clk           (core_clk),
    .mgmt_clk           (mgmt_clk),
    .core_rst_n         (core_rst_n),
    .mgmt_rst_n         (mgmt_rst_n),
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
    .scan_en            (1'b0),
    .scan_in            (9'd0),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Both resets together
  // --------------------------------------------------------------------------
  initial begin
    #(RESET_FALL);
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    $display("reset sim: resets released at %0.1f ns", $realtime);
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 7;

  string names [OUTPUTS] = '{
    "host_req_ready", "fab_req_valid", "copy_rd_req_valid", "copy_rd_rsp_ready",
    "copy_wr_valid", "mgmt_ack", "mgmt_error"
  };

  logic [OUTPUTS-1:0] controls;
  assign controls = {mgmt_error, mgmt_ack, copy_wr_valid, copy_rd_rsp_ready,
                     copy_rd_req_valid, fab_req_valid, host_req_ready};

  int  unknown_cycles [OUTPUTS];
  real first_unknown  [OUTPUTS];
  int  failures;
  int  ready_cycle;

  initial begin
    failures = 0;
    ready_cycle = -1;
    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1.0;
    end

    wait (core_rst_n === 1'b0 && mgmt_rst_n === 1'b0);
    wait (core_rst_n === 1'b1 && mgmt_rst_n === 1'b1);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == 0) begin
        $display("reset sim: checking from %0.1f ns for %0d core cycles", $realtime, CHECK_CYCLES);
      end
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_cycles[index]++;
        end
      end
      if (ready_cycle < 0 && host_req_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end

    // Verdict
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("FAIL  %-18s unknown in %0d of %0d cycles, first at %0.1f ns",
                 names[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
        failures++;
      end else begin
        $display("pass  %-18s known in all %0d cycles", names[index], CHECK_CYCLES);
      end
    end
    if (ready_cycle < 0) begin
      $display("note  host_req_ready still low after %0d cycles", CHECK_CYCLES);
    end else begin
      $display("note  host_req_ready rose %0d cycles after the resets", ready_cycle + 1);
    end
    if (failures > 0) begin
      $display("reset sim: FAIL (%0d outputs unknown)", failures);
      $fatal(1);
    end
    $display("reset sim: PASS");
    $finish;
  end

endmodule
