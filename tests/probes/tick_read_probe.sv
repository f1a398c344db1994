// ----------------------------------------------------------------------------
// tick_read_probe.sv  Counter reads placed against epoch ticks
// ----------------------------------------------------------------------------
module tick_read_probe;

  import tiering_pkg::*;

  // Bank 5 holds the read page and its queue traffic, bank 9 the stream
  localparam int  EPOCH      = 8000;
  localparam int  TICKS      = 40;
  localparam int  READ_BANK  = 5;
  localparam bit [18:0] READ_PAGE   = {5'd6, 2'd0, 8'd17, 4'(READ_BANK)};
  localparam bit [18:0] SAME_WORD   = {5'd7, 2'd1, 8'd17, 4'(READ_BANK)};
  localparam bit [18:0] OTHER_WORD  = {5'd8, 2'd2, 8'd90, 4'(READ_BANK)};
  // Remap tag 2, so in a fast frame from reset and never offered
  localparam bit [18:0] FAST_SAME   = {5'd0, 2'd1, 8'd17, 4'(READ_BANK)};
  localparam bit [18:0] FAST_OTHER  = {5'd0, 2'd1, 8'd90, 4'(READ_BANK)};
  localparam bit [18:0] STREAM_A    = {5'd9, 2'd0, 8'd33, 4'd9};
  localparam bit [18:0] STREAM_B    = {5'd10, 2'd1, 8'd33, 4'd9};

  localparam bit [15:0] REG_SAMPLE_RATIO = 16'h0008;
  localparam bit [15:0] REG_EPOCH_LENGTH = 16'h000C;
  localparam bit [15:0] REG_STATUS       = 16'h0014;
  localparam bit [15:0] REG_COUNT_PAGE   = 16'h0070;
  localparam bit [15:0] REG_COUNT_RESULT = 16'h0074;

  // The late reads of a stream run stop this many cycles after the tick
  int read_until;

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

  // The management clock runs at 10 ns. A run can set the time of its next
  // rising edge, which stretches one low phase.
  realtime next_rise = 0.37;

  initial forever begin
    #0.5 core_clk = ~core_clk;
  end

  initial forever begin
    #(next_rise - $realtime);
    mgmt_clk = 1'b1;
    next_rise = $realtime + 10.0;
    #5.0 mgmt_clk = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------

  // Cycle 0 is the first cycle with host_req_ready high. edge_time[k] is the
  // rising edge that ends cycle k.
  longint  cycle = -1;
  realtime zero_edge;

  always @(posedge core_clk) begin
    if (cycle >= 0) begin
      cycle <= cycle + 1;
    end else if (host_req_ready === 1'b1) begin
      cycle     <= 1;
      zero_edge = $realtime;
    end
  end

  function automatic realtime edge_time(longint k);
    return zero_edge + real'(k);
  endfunction

  // --------------------------------------------------------------------------
  // Observed inside the bank
  // --------------------------------------------------------------------------

  longint tick_seen [$];
  longint flip_seen [$];
  longint answer_seen [$];

  always @(posedge core_clk) begin
    if (dut.epoch_tick) begin
      tick_seen.push_back(cycle);
    end
    if (dut.banks[READ_BANK].counters.epoch_flip) begin
      flip_seen.push_back(cycle);
    end
    if (dut.banks[READ_BANK].counters.query_hit | dut.banks[READ_BANK].counters.query_reading) begin
      answer_seen.push_back(cycle);
    end
  end

  // Bank and fan-in state for 80 cycles from +trace_from, with +trace
  always @(posedge core_clk) begin
    longint trace_from;
    trace_from = EPOCH - 40;
    void'($value$plusargs("trace_from=%d", trace_from));
    if ($test$plusargs("trace") && cycle >= trace_from && cycle <= trace_from + 80) begin
      $display("PROBE cycle %0d bank %0d queue %0d op %0b apply %0b offers %0d ready %0b waiting %0b/%0d; lane %h streaming %h hold %0b slots %h; host page %h",
               cycle, READ_BANK, dut.banks[READ_BANK].counters.queue_count, dut.banks[READ_BANK].counters.op_valid,
               dut.banks[READ_BANK].counters.op_apply, dut.banks[READ_BANK].counters.offer_fill,
               dut.banks[READ_BANK].counters.offer_ready, dut.banks[READ_BANK].counters.tick_waiting,
               dut.banks[READ_BANK].counters.tick_wait_count, dut.collect.lane, dut.collect.streaming,
               dut.collect.hold_valid, dut.collect.slot_valid, host_req_valid ? host_req_header[39:21] : 19'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Host traffic
  // --------------------------------------------------------------------------

  // Every epoch takes the read page 1,000 times from 1,400 cycles before the
  // tick, then queue traffic in the read bank from 200 cycles before it to
  // 120 after it. +stream=N sends bank 9's two pages in turn for N cycles
  // from the tick instead. +starve makes bank 9 the lane early and ends the
  // queue traffic with slow pages and a stream of bank 9 from +lead cycles
  // before the tick. +across streams bank 9 from then on past the next tick.
  int          stream_length = 0;
  bit          starve = 1'b0;
  int          lead = 12;
  bit          across = 1'b0;
  bit   [23:0] request_number = 0;

  // Queue traffic of +pattern: 0 two words in turn, 1 four words in turn,
  // 2 two slots of one word in turn
  int pattern = 0;

  function automatic bit [18:0] queue_page(longint offset);
    bit [18:0] page;
    int        step;
    step = int'((offset % 4 + 4) % 4);
    case (pattern)
      1: begin
        page = OTHER_WORD;
        page[11:4] = 8'(90 + 3 * step);
        return page;
      end
      2:       return step[0] ? SAME_WORD : {5'd11, 2'd2, 8'd17, 4'(READ_BANK)};
      default: return step[0] ? OTHER_WORD : SAME_WORD;
    endcase
  endfunction

  function automatic bit [18:0] page_at(longint k);
    longint tick;
    longint offset;
    if (k < 0) begin
      return '0;
    end
    if (across && k >= EPOCH - lead && k < 2 * EPOCH + 500) begin
      return (k % 2 == 0) ? STREAM_A : STREAM_B;
    end
    tick   = ((k + EPOCH / 2) / EPOCH) * EPOCH;
    offset = k - tick;
    if (tick == 0 || tick > longint'(TICKS) * EPOCH) begin
      return '0;
    end
    if (offset >= -1400 && offset < -400) begin
      return READ_PAGE;
    end
    if (starve && offset >= -380 && offset < -250) begin
      return (offset % 2 == 0) ? STREAM_A : STREAM_B;
    end
    if (starve && offset >= -200 && offset < -lead - 8) begin
      return (offset % 2 == 0) ? FAST_SAME : FAST_OTHER;
    end
    if (starve && offset >= -lead - 8 && offset < -lead) begin
      return (offset % 2 == 0) ? SAME_WORD : OTHER_WORD;
    end
    if (starve && offset >= -lead && offset < 0) begin
      return (offset % 2 == 0) ? STREAM_A : STREAM_B;
    end
    if (offset >= -200 && offset < 0) begin
      return queue_page(offset);
    end
    if (stream_length > 0 && offset >= 0 && offset < stream_length) begin
      return (offset % 2 == 0) ? STREAM_A : STREAM_B;
    end
    if (stream_length == 0 && offset >= 0 && offset < 120) begin
      return queue_page(offset);
    end
    return '0;
  endfunction

  // A header is offered for cycle k at the edge that ends cycle k - 1
  always @(posedge core_clk) begin
    bit [18:0] page;
    if (host_req_valid && host_req_ready !== 1'b1) begin
      $fatal(1, "PROBE host_req_ready low in cycle %0d", cycle - 1);
    end else begin
      page = page_at(cycle);
      host_req_valid <= (page != '0);
      request_number = request_number + 1;
      host_req_header <= {4'd0, request_number[15:0], request_number[17:16], 2'b00,
                          page, 15'(request_number), request_number[23:18]};
    end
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

  // The COUNT_PAGE write is first seen at the management edge placed at
  // `at`, which must lie at least 15 ns ahead, or at the second edge from
  // now for an `at` of 0.
  task automatic count_read(input realtime at, output realtime seen, output bit [31:0] result);
    @(posedge mgmt_clk);
    if (at > 0.0) begin
      next_rise = at - 10.0;
    end
    @(posedge mgmt_clk);
    #0.1;
    mgmt_write = 1'b1;
    mgmt_addr  = REG_COUNT_PAGE;
    mgmt_wdata = {13'd0, READ_PAGE};
    mgmt_req   = 1'b1;
    @(posedge mgmt_clk);
    seen = $realtime;
    while (mgmt_ack !== 1'b1) @(posedge mgmt_clk);
    #0.1 mgmt_req = 1'b0;
    while (mgmt_ack !== 1'b0) @(posedge mgmt_clk);
    do begin
      access(1'b0, REG_COUNT_RESULT, 32'd0, result);
    end while (!result[31]);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    bit [31:0] result;
    realtime   seen;
    real       offset;
    real       target;
    int        unhalved_count;
    int        halved_count;
    int        count;
    int        late_unhalved;
    int        reads;
    real       last_unhalved;
    int        halved_once_late;
    real       first_halved;
    longint    latest_flip;
    string     outcome;
    void'($value$plusargs("stream=%d", stream_length));
    starve = $test$plusargs("starve");
    void'($value$plusargs("pattern=%d", pattern));
    void'($value$plusargs("lead=%d", lead));
    across = $test$plusargs("across");
    read_until = stream_length + 300;
    if (across) begin
      read_until = EPOCH + 3000;
    end

    #43.3 core_rst_n = 1'b1;
    #2.9  mgmt_rst_n = 1'b1;
    do begin
      access(1'b0, REG_STATUS, 32'd0, result);
    end while (!result[0]);
    access(1'b1, REG_SAMPLE_RATIO, 32'd1, result);
    access(1'b1, REG_EPOCH_LENGTH, 32'(EPOCH), result);
    if (cycle > EPOCH - 2000) begin
      $fatal(1, "PROBE the registers were written too late for the first tick");
    end

    late_unhalved = 0;
    reads = 0;
    last_unhalved = -1.0e9;
    first_halved = 1.0e9;
    latest_flip = -1;
    halved_once_late = 0;
    for (int tick = 1; tick <= TICKS; tick++) begin
      // Offsets -2 to 17.5 cycles in half cycles, or a stream run's first read
      if (stream_length == 0) begin
        target = -2.0 + 0.5 * ((tick - 1) % 40) + 0.25;
      end else begin
        target = 10.25;
      end
      wait (cycle >= longint'(tick) * EPOCH - 300);
      count_read(edge_time(longint'(tick) * EPOCH) + target, seen, result);
      unhalved_count = (tick == 1) ? 1000 : 1023;
      halved_count   = unhalved_count / 2;
      forever begin
        offset = seen - edge_time(longint'(tick) * EPOCH);
        count  = int'(result[9:0]);
        if (result[14:10] != READ_PAGE[18:14]) begin
          outcome = "wrong tag";
        end else if (count == unhalved_count) begin
          outcome = "unhalved";
        end else if (count == halved_count) begin
          outcome = "halved";
        end else if (count == halved_count / 2) begin
          outcome = "halved twice";
        end else begin
          outcome = "other";
        end
        reads++;
        if (outcome == "unhalved" && offset > 0) begin
          late_unhalved++;
        end
        if (outcome == "unhalved" && offset > last_unhalved) begin
          last_unhalved = offset;
        end
        if (outcome == "halved" && offset > real'(EPOCH) + 100.0) begin
          halved_once_late++;
        end
        if (outcome != "unhalved" && offset < first_halved) begin
          first_halved = offset;
        end
        $display("PROBE tick %0d read first seen %0.2f cycles after the tick: count %0d, %s; flip %0d cycles after the tick, answer %0d",
                 tick, offset, count, outcome,
                 (flip_seen.size() > 0) ? flip_seen[$] - longint'(tick) * EPOCH : -1,
                 (answer_seen.size() > 0) ? answer_seen[$] - longint'(tick) * EPOCH : -1);
        if (read_until == 300 || offset > read_until) begin
          break;
        end
        count_read(0.0, seen, result);
      end
      if (flip_seen.size() > 0 && flip_seen[$] - longint'(tick) * EPOCH > latest_flip) begin
        latest_flip = flip_seen[$] - longint'(tick) * EPOCH;
      end
      if (across) begin
        break;
      end
    end
    $display("PROBE SUMMARY %0d reads, %0d of them unhalved though first seen after the tick's edge; latest unhalved read first seen %s cycles after the tick, earliest halved one %s; latest flip %0d cycles after a tick; %0d reads after the next tick halved once; %0d ticks",
             reads, late_unhalved, (last_unhalved > -1.0e8) ? $sformatf("%0.2f", last_unhalved) : "no",
             (first_halved < 1.0e8) ? $sformatf("%0.2f", first_halved) : "no", latest_flip, halved_once_late,
             tick_seen.size());
    $finish;
  end

endmodule
