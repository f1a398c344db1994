// ----------------------------------------------------------------------------
// fan_in_probe.sv  Offer waits and halving starts under random traffic
// ----------------------------------------------------------------------------
module fan_in_probe;

  import tiering_pkg::*;

  localparam int        EPOCH             = 4096;
  localparam bit [15:0] REG_CONTROL       = 16'h0004;
  localparam bit [15:0] REG_SAMPLE_RATIO  = 16'h0008;
  localparam bit [15:0] REG_EPOCH_LENGTH  = 16'h000C;
  localparam bit [15:0] REG_STATUS        = 16'h0014;

  logic         core_clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;
  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [63:0]  host_req_header = '0;
  logic         fab_req_valid;
  logic [63:0]  fab_req_header;
  logic         copy_rd_req_valid;
  logic [34:0]  copy_rd_req_addr;
  logic [5:0]   copy_rd_req_tag;
  logic         copy_rd_rsp_ready;
  logic         copy_wr_valid;
  logic [34:0]  copy_wr_addr;
  logic [511:0] copy_wr_data;
  logic         mgmt_req = 1'b0;
  logic         mgmt_ack;
  logic         mgmt_write = 1'b0;
  logic [15:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic [31:0]  mgmt_rdata;
  logic         mgmt_error;
  logic [8:0]   scan_out;

  tiering_engine dut (
    .core_clk           (core_clk),
    .mgmt_clk           (mgmt_clk),
    .core_rst_n         (core_rst_n),
    .mgmt_rst_n         (mgmt_rst_n),
    .host_req_valid     (host_req_valid),
    .host_req_ready     (host_req_ready),
    .host_req_header    (host_req_header),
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
    .mgmt_req           (mgmt_req),
    .mgmt_ack           (mgmt_ack),
    .mgmt_write         (mgmt_write),
    .mgmt_addr          (mgmt_addr),
    .mgmt_wdata         (mgmt_wdata),
    .mgmt_rdata         (mgmt_rdata),
    .mgmt_error         (mgmt_error),
    .scan_en            (1'b0),
    .scan_in            (9'd0),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial forever begin
    #0.5 core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever begin
      mgmt_clk = 1'b1;
      #5.0 mgmt_clk = 1'b0;
      #5.0;
    end
  end

  longint cycle = -1;

  always @(posedge core_clk) begin
    if (cycle >= 0) begin
      cycle <= cycle + 1;
    end else if (host_req_ready === 1'b1) begin
      cycle <= 1;
    end
  end

  // --------------------------------------------------------------------------
  // Fan-in slot waits
  // --------------------------------------------------------------------------

  // A slot outside the lane waits from the cycle it fills until the cycle
  // it leaves
  int     slot_age [BANKS];
  int     longest_wait = 0;
  int     longest_wait_bank = -1;
  longint longest_wait_cycle = -1;

  always @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dut.collect.slot_valid[bank] && !dut.collect.lane[bank]) begin
        slot_age[bank] = slot_age[bank] + 1;
        if (dut.collect.slot_leave[bank] && slot_age[bank] > longest_wait) begin
          longest_wait       = slot_age[bank];
          longest_wait_bank  = bank;
          longest_wait_cycle = cycle;
        end
        if (dut.collect.slot_leave[bank]) begin
          slot_age[bank] = 0;
        end
      end else begin
        slot_age[bank] = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Halving starts
  // --------------------------------------------------------------------------

  int     latest_flip = -1;
  int     latest_flip_bank = -1;
  int     latest_sweep_end = -1;
  int     lost_ticks = 0;
  int     cut_sweeps = 0;
  int     flips = 0;
  longint drops = 0;
  longint last_tick = 0;

  always @(posedge core_clk) begin
    if (dut.epoch_tick) begin
      last_tick = cycle;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    longint flip_cycle = 0;

    always @(posedge core_clk) begin
      if (dut.banks[bank].counters.epoch_tick && dut.banks[bank].counters.tick_waiting) begin
        lost_ticks++;
      end
      if (dut.banks[bank].counters.epoch_tick && dut.banks[bank].counters.walk_active) begin
        cut_sweeps++;
      end
      if (dut.banks[bank].counters.epoch_flip) begin
        flips++;
        flip_cycle = cycle;
        if (int'(cycle - last_tick) > latest_flip) begin
          latest_flip      = int'(cycle - last_tick);
          latest_flip_bank = bank;
        end
      end
      if (dut.banks[bank].counters.walk_active && dut.banks[bank].counters.walk_advance
          && dut.banks[bank].counters.walk_address == 8'd255
          && int'(cycle - last_tick) > latest_sweep_end) begin
        latest_sweep_end = int'(cycle - last_tick);
      end
      if (dut.banks[bank].counters.sample_drop) begin
        drops++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Host traffic
  // --------------------------------------------------------------------------

  // Phases of 40 to 700 cycles, each of one kind:
  //   0 two slow pages of one word of a bank in turn (a lane stream)
  //   1 slow pages of eight words of a bank in turn (queue and offers)
  //   2 uniform slow pages
  //   3 a stream with a slow page of another bank in one cycle in four
  //   4 two fast pages of two words of a bank in turn (queue, no offers)
  //   5 one slow page every cycle
  //   6 idle
  //   7 slow pages of two words of another bank for 16 cycles, then a lane
  //     stream for 4,500 to 9,000 cycles
  int          seed = 1;
  int          phase_kind = 6;
  int          phase_left = 0;
  bit   [3:0]  phase_bank;
  bit   [3:0]  other_bank;
  bit   [7:0]  phase_word;
  bit   [4:0]  phase_tag;
  bit   [23:0] request_number = 0;
  longint      step = 0;
  longint      phase_start = 0;
  longint      run_cycles = 0;

  // xorshift, so that +seed alone sets the traffic
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_number();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_number() % (high - low + 1);
  endfunction

  function automatic bit [18:0] slow_page(bit [3:0] bank, bit [7:0] word, bit [1:0] slot, bit [4:0] tag);
    return {(tag == 5'd0) ? 5'd1 : tag, slot, word, bank};
  endfunction

  function automatic bit [18:0] next_page();
    bit [18:0] page;
    if (phase_left == 0) begin
      phase_kind = random_range(0, 7);
      phase_left = (phase_kind == 7) ? random_range(4500, 9000) : random_range(40, 700);
      phase_start = step;
      phase_bank = 4'(random_number());
      other_bank = 4'(random_number());
      phase_word = 8'(random_number());
      phase_tag  = 5'(random_range(1, 31));
    end
    phase_left--;
    step++;
    case (phase_kind)
      0: page = slow_page(phase_bank, phase_word, step[0] ? 2'd1 : 2'd2, step[0] ? phase_tag : phase_tag + 5'd1);
      1: page = slow_page(phase_bank, phase_word + 8'(step % 8), 2'(step / 8), phase_tag);
      2: page = slow_page(4'(random_number()), 8'(random_number()), 2'(random_number()), 5'(random_number()));
      3: page = (step % 4 == 0) ? slow_page(other_bank, 8'(random_number()), 2'(random_number()), 5'(random_number()))
                                : slow_page(phase_bank, phase_word, step[0] ? 2'd1 : 2'd2, step[0] ? phase_tag : phase_tag + 5'd1);
      4: page = {5'd0, 2'd1, phase_word + (step[0] ? 8'd0 : 8'd7), phase_bank};
      5: page = slow_page(phase_bank, phase_word, 2'd0, phase_tag);
      7: page = (step - phase_start <= 16)
              ? slow_page(other_bank ^ 4'd8, phase_word + (step[0] ? 8'd0 : 8'd5), 2'd3, phase_tag)
              : slow_page(phase_bank, phase_word, step[0] ? 2'd1 : 2'd2, step[0] ? phase_tag : phase_tag + 5'd1);
      default: page = '0;
    endcase
    return page;
  endfunction

  always @(posedge core_clk) begin
    bit [18:0] page;
    if (host_req_valid && host_req_ready !== 1'b1) begin
      $fatal(1, "PROBE host_req_ready low in cycle %0d", cycle - 1);
    end
    page = (cycle >= 0 && cycle < run_cycles) ? next_page() : '0;
    host_req_valid <= (page != '0);
    request_number = request_number + 1;
    host_req_header <= {4'd0, request_number[15:0], request_number[17:16], 2'b00,
                        page, 15'(request_number), request_number[23:18]};
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] result);
    @(posedge mgmt_clk);
    #0.1;
    mgmt_write = write;
    mgmt_addr  = address;
    mgmt_wdata = data;
    mgmt_req   = 1'b1;
    @(posedge mgmt_clk);
    while (mgmt_ack !== 1'b1) @(posedge mgmt_clk);
    result = mgmt_rdata;
    #0.1 mgmt_req = 1'b0;
    while (mgmt_ack !== 1'b0) @(posedge mgmt_clk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    bit [31:0] result;
    int        epochs = 40;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("epochs=%d", epochs));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    run_cycles = longint'(epochs) * EPOCH;

    #43.3 core_rst_n = 1'b1;
    #2.9  mgmt_rst_n = 1'b1;
    do begin
      access(1'b0, REG_STATUS, 32'd0, result);
    end while (!result[0]);
    access(1'b1, REG_CONTROL, 32'd2, result);
    access(1'b1, REG_SAMPLE_RATIO, 32'd1, result);
    access(1'b1, REG_EPOCH_LENGTH, 32'(EPOCH), result);

    wait (cycle >= run_cycles + 3000);
    $display("PROBE SUMMARY seed %0d, %0d cycles: longest slot wait %0d cycles (bank %0d, cycle %0d); latest halving start %0d cycles after a tick (bank %0d) of %0d; latest sweep end %0d; %0d ticks lost, %0d ticks during a sweep; %0d drops",
             seed, run_cycles, longest_wait, longest_wait_bank, longest_wait_cycle, latest_flip,
             latest_flip_bank, flips, latest_sweep_end, lost_ticks, cut_sweeps, drops);
    $finish;
  end

endmodule
