// ----------------------------------------------------------------------------
// tiering_engine_tb.sv  Self-checking testbench of the tiering engine
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tiering_engine_tb;

  import reference_model_pkg::*;
  import fabric_model_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mgmt_rst_n = 1'b0;

  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [63:0]  host_req_header = '0;

  logic         fab_req_valid;
  logic         fab_req_ready = 1'b0;
  logic [63:0]  fab_req_header;

  logic         copy_rd_req_valid;
  logic         copy_rd_req_credit = 1'b0;
  logic [34:0]  copy_rd_req_addr;
  logic [5:0]   copy_rd_req_tag;
  logic         copy_rd_rsp_valid = 1'b0;
  logic         copy_rd_rsp_ready;
  logic [5:0]   copy_rd_rsp_tag = '0;
  logic [511:0] copy_rd_rsp_data = '0;
  logic         copy_wr_valid;
  logic         copy_wr_credit = 1'b0;
  logic [34:0]  copy_wr_addr;
  logic [511:0] copy_wr_data;

  logic         mgmt_req = 1'b0;
  logic         mgmt_ack;
  logic         mgmt_write = 1'b0;
  logic [15:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic [31:0]  mgmt_rdata;
  logic         mgmt_error;

  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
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
    .fab_req_ready      (fab_req_ready),
    .fab_req_header     (fab_req_header),
    .copy_rd_req_valid  (copy_rd_req_valid),
    .copy_rd_req_credit (copy_rd_req_credit),
    .copy_rd_req_addr   (copy_rd_req_addr),
    .copy_rd_req_tag    (copy_rd_req_tag),
    .copy_rd_rsp_valid  (copy_rd_rsp_valid),
    .copy_rd_rsp_ready  (copy_rd_rsp_ready),
    .copy_rd_rsp_tag    (copy_rd_rsp_tag),
    .copy_rd_rsp_data   (copy_rd_rsp_data),
    .copy_wr_valid      (copy_wr_valid),
    .copy_wr_credit     (copy_wr_credit),
    .copy_wr_addr       (copy_wr_addr),
    .copy_wr_data       (copy_wr_data),
    .mgmt_req           (mgmt_req),
    .mgmt_ack           (mgmt_ack),
    .mgmt_write         (mgmt_write),
    .mgmt_addr          (mgmt_addr),
    .mgmt_wdata         (mgmt_wdata),
    .mgmt_rdata         (mgmt_rdata),
    .mgmt_error         (mgmt_error),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [15:0] REG_ID                 = 16'h0000;
  localparam bit [15:0] REG_CONTROL            = 16'h0004;
  localparam bit [15:0] REG_SAMPLE_RATIO       = 16'h0008;
  localparam bit [15:0] REG_EPOCH_LENGTH       = 16'h000C;
  localparam bit [15:0] REG_PROMOTE_THRESHOLD  = 16'h0010;
  localparam bit [15:0] REG_STATUS             = 16'h0014;
  localparam bit [15:0] REG_ERROR_SET          = 16'h0018;
  localparam bit [15:0] REG_STAT_REQUESTS      = 16'h0020;
  localparam bit [15:0] REG_STAT_SAMPLES       = 16'h0024;
  localparam bit [15:0] REG_STAT_DROPS         = 16'h0028;
  localparam bit [15:0] REG_STAT_PROMOTIONS    = 16'h002C;
  localparam bit [15:0] REG_STAT_REMAP_UPDATES = 16'h0030;
  localparam bit [15:0] REG_STAT_CORRECTED     = 16'h0034;
  localparam bit [15:0] REG_STAT_UNCORRECTABLE = 16'h0038;
  localparam bit [15:0] REG_STAT_ABANDONED     = 16'h003C;
  localparam bit [15:0] REG_SORTER_INDEX       = 16'h0040;
  localparam bit [15:0] REG_SORTER_ENTRY       = 16'h0044;
  localparam bit [15:0] REG_TEST_LOCATION      = 16'h0050;
  localparam bit [15:0] REG_TEST_OCCUPANT      = 16'h0054;
  localparam bit [15:0] REG_TEST_MASK_LOW      = 16'h0058;
  localparam bit [15:0] REG_TEST_MASK_HIGH     = 16'h005C;
  localparam bit [15:0] REG_TEST_COMMAND       = 16'h0060;
  localparam bit [15:0] REG_COUNT_PAGE         = 16'h0070;
  localparam bit [15:0] REG_COUNT_RESULT       = 16'h0074;

  localparam int  RESET_MINIMUM_NS   = 40;
  localparam int  INIT_EARLIEST      = 2048;
  localparam int  INIT_LATEST        = 2064;
  localparam int  ENTER_RESET_EDGES  = 4;
  localparam int  ACK_LIMIT          = 10;
  localparam int  TRANSLATE_LATENCY  = 5;
  localparam int  STALL_LIMIT        = 20000;
  localparam int  RESET_ACK_LIMIT    = 15;
  localparam real CORE_RESET_ACK_NS  = 33.0;
  localparam int  TICK_TOLERANCE     = 2;
  localparam int  TICK_LEAD          = 40;

  // The list depth is set by the trial synthesis within the specification's
  // range, so the bench takes it from the design's package
  localparam int  LIST_DEPTH         = tiering_pkg::SORTER_DEPTH;

  // ==========================================================================
  // Run state
  // ==========================================================================
  string          test_name = "uniform";
  int             seed = 1;
  real            core_period = 1.0;
  real            mgmt_offset = 3.3;
  real            mgmt_stretch = 0.0;
  longint         cycle = 0;
  longint         cycle_limit = 1000000;
  bit             running = 1'b0;
  bit             keep_going = 1'b0;
  bit             trace = 1'b0;
  bit             ready_low_trace = 1'b0;
  int             failures = 0;

  reference_model model;
  counter_model   counters;
  list_model      sorted;
  fabric_model    fabric;

  // Host driver
  typedef enum int {
    HOST_IDLE,
    HOST_UNIFORM,
    HOST_HOT,
    HOST_SWAP,
    HOST_PAGES
  } host_pattern_t;

  host_pattern_t  host_pattern = HOST_IDLE;
  int             host_busy_percent = 100;
  int             read_percent = 60;
  int             full_percent = 20;
  int             partial_percent = 15;
  page_t          hot_page = '0;
  bit [14:0]      hot_line = '0;
  int             hot_line_percent = 100;
  int             swap_window_behind = 40;
  int             swap_window_ahead = 8;
  int             swap_elsewhere_percent = 5;
  int             swap_hot_percent = 0;
  int             swap_outgoing_percent = 50;
  page_t          host_pages [$];
  int             host_page_index = 0;
  bit [63:0]      directed_headers [$];
  bit [23:0]      request_number = '0;
  int             fab_ready_percent = 100;
  longint         fab_stall_until = 0;

  // Headers in the engine, oldest first
  bit [63:0]      flight_header [$];
  longint         flight_taken [$];
  longint         previous_leave = 0;
  longint         fab_not_ready_cycle = 0;
  longint         first_take_cycle = 0;
  int             ack_allowance = 0;
  realtime        reset_time = 0;
  realtime        core_fall_time = 0;
  bit             previous_fab_valid = 1'b0;
  bit             previous_fab_ready = 1'b0;
  bit [63:0]      previous_fab_header = '0;

  // Reset and initialization tracking
  bit             core_resetting = 1'b1;
  int             core_fall_edges = 0;
  longint         core_rise_cycle = 0;
  bit             core_waiting_init = 1'b0;
  bit             init_seen = 1'b0;
  longint         init_cycle = 0;
  int             mgmt_fall_edges = 0;
  int             mgmt_rise_edges = 3;
  int             mgmt_core_rise_edges = 3;
  int             mgmt_quiet_edges = 0;
  bit             mgmt_previous_req = 1'b0;
  bit             mgmt_previous_ack = 1'b0;
  realtime        mgmt_previous_edge = 0;
  bit             core_ack_quiet = 1'b0;

  // Copy channel driving
  bit             response_presented = 1'b0;
  bit [5:0]       presented_tag = '0;
  line_t          presented_data = '0;
  bit [14:0]      last_read_line = '0;
  media_t         read_tag_address [64];

  // Copy reads that directed cases wait for
  event           copy_read_event;
  bit             read_seen = 1'b0;
  bit             read_first = 1'b0;
  media_t         read_address = '0;

  // Queue-head waits of the requests that a case watches, and the most
  // headers held at once
  longint         watched_wait [bit [23:0]];
  bit [63:0]      watched_header [bit [23:0]];
  int             flight_peak = 0;

  // Counts and figures
  longint         headers_taken = 0;
  longint         reads_checked = 0;
  longint         copy_reads = 0;
  longint         copy_writes = 0;
  longint         last_fab_cycle = 0;
  longint         last_copy_cycle = 0;
  bit             measuring = 1'b0;
  longint         lost_cycles = 0;
  longint         latency_checked = 0;
  int             swaps_identified = 0;
  int             swaps_finished = 0;
  bit             counting_samples = 1'b0;
  bit             listing = 1'b0;
  longint         uncorrectable_lookups = 0;
  longint         ready_low_cycles = 0;
  longint         table_writes_expected = 0;
  longint         ratio_base = 0;
  longint         tick_first = 0;
  longint         tick_margin = 0;
  bit             recording_takes = 1'b0;
  longint         take_cycles [$];
  bit             reset_started = 1'b0;

  // Swaps a run expects, in order
  bit [10:0]      expected_set [$];
  bit [1:0]       expected_way [$];
  bit [7:0]       expected_new [$];
  bit             swaps_forbidden = 1'b0;
  bit             only_expected_swaps = 1'b0;
  bit             end_with_open_swap = 1'b0;

  // ==========================================================================
  // Failure and messages
  // ==========================================================================
  // With +keep_going a run reports every mismatch and fails at its end,
  // which helps to tell one fault from its consequences
  function automatic void fail(string reason);
    $display("[%0d] error: %s", cycle, reason);
    failures++;
    if (keep_going && failures < 100000) begin
      return;
    end
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void check(string error);
    if (error != "") begin
      fail(error);
    end
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'($urandom % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The management clock starts at an offset that is not a whole number of
  // core periods, and a run may stretch one low phase to move the alignment
  initial begin
    wait (running);
    #(mgmt_offset);
    forever begin
      mgmt_clk = 1'b1;
      #5.0;
      mgmt_clk = 1'b0;
      #5.0;
      if (mgmt_stretch > 0.0) begin
        #(mgmt_stretch);
        mgmt_stretch = 0.0;
      end
    end
  end

  // ==========================================================================
  // Core cycle: observe, perform, then drive the next cycle
  // ==========================================================================
  always @(posedge core_clk) begin
    bit        next_host_valid;
    bit [63:0] next_host_header;
    bit        next_fab_ready;
    bit        next_read_credit;
    bit        next_write_credit;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run did not end within %0d cycles", cycle_limit));
    end

    track_core_reset();
    if (!core_resetting) begin
      take_host();
      copy_read_channel();
      if (read_seen) begin
        -> copy_read_event;
      end
      copy_write_channel();
      take_response();
      leave_fabric();
      check(model.exposed_error());
      watch_progress();
      count_lost_cycle();
    end

    // Credits sampled now belong to the engine from this edge
    if (!core_resetting && copy_rd_req_credit) begin
      fabric.read_credit_sampled();
    end
    if (!core_resetting && copy_wr_credit) begin
      fabric.write_credit_sampled();
    end

    // Next cycle
    next_host_valid = host_req_valid;
    next_host_header = host_req_header;
    drive_host(next_host_valid, next_host_header);
    next_fab_ready = 1'b1;
    if (fab_ready_percent < 100) begin
      next_fab_ready = chance(fab_ready_percent);
    end
    if (cycle < fab_stall_until) begin
      next_fab_ready = 1'b0;
    end
    next_read_credit = 1'b0;
    next_write_credit = 1'b0;
    if (!core_resetting) begin
      next_read_credit = fabric.read_credit_pulse(cycle + 1);
      next_write_credit = fabric.write_credit_pulse(cycle + 1);
      present_response();
    end

    host_req_valid <= next_host_valid;
    host_req_header <= next_host_header;
    fab_req_ready <= next_fab_ready;
    copy_rd_req_credit <= next_read_credit;
    copy_wr_credit <= next_write_credit;
    copy_rd_rsp_valid <= response_presented;
    copy_rd_rsp_tag <= presented_tag;
    copy_rd_rsp_data <= presented_data;
  end

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  // A core reset wipes the engine and leaves the media undefined, so the
  // bench clears its headers in flight, table, media and copy channels
  function automatic void track_core_reset();
    if (!core_rst_n) begin
      if (!core_resetting || core_fall_edges == 0) begin
        core_resetting = 1'b1;
        core_fall_edges = 0;
        flush_core();
      end
      core_fall_edges++;
      init_seen = 1'b0;
      core_waiting_init = 1'b0;
      if (core_fall_edges > ENTER_RESET_EDGES) begin
        check_core_quiet("in reset");
      end
      return;
    end
    if (core_resetting) begin
      core_resetting = 1'b0;
      core_rise_cycle = cycle;
      core_waiting_init = 1'b1;
    end
    if (core_waiting_init) begin
      if (host_req_ready === 1'b1) begin
        if (cycle - core_rise_cycle + 1 < INIT_EARLIEST + 1 || cycle - core_rise_cycle + 1 > INIT_LATEST + 1) begin
          fail($sformatf("host_req_ready rose %0d cycles after core_rst_n, expected %0d to %0d", cycle - core_rise_cycle, INIT_EARLIEST, INIT_LATEST));
        end
        core_waiting_init = 1'b0;
        init_seen = 1'b1;
        init_cycle = cycle;
      end else begin
        check_core_quiet("in initialization");
        if (cycle - core_rise_cycle > INIT_LATEST + 2) begin
          fail($sformatf("host_req_ready still low %0d cycles after core_rst_n rose", cycle - core_rise_cycle));
        end
      end
    end
  endfunction

  function automatic void check_core_quiet(string phase);
    if (host_req_ready !== 1'b0) begin
      fail($sformatf("host_req_ready is %b %s", host_req_ready, phase));
    end
    if (copy_rd_rsp_ready !== 1'b0) begin
      fail($sformatf("copy_rd_rsp_ready is %b %s", copy_rd_rsp_ready, phase));
    end
    if (fab_req_valid !== 1'b0) begin
      fail($sformatf("fab_req_valid is %b %s", fab_req_valid, phase));
    end
    if (copy_rd_req_valid !== 1'b0) begin
      fail($sformatf("copy_rd_req_valid is %b %s", copy_rd_req_valid, phase));
    end
    if (copy_wr_valid !== 1'b0) begin
      fail($sformatf("copy_wr_valid is %b %s", copy_wr_valid, phase));
    end
  endfunction

  function automatic void flush_core();
    flight_header.delete();
    flight_taken.delete();
    model.reset();
    counters.clear();
    sorted.clear();
    fabric.clear_memory();
    fabric.reset_channels();
    response_presented = 1'b0;
    previous_fab_valid = 1'b0;
    previous_leave = 0;
    headers_taken = 0;
    expected_set.delete();
    expected_way.delete();
    expected_new.delete();
    swaps_identified = swaps_finished;
    ready_low_cycles = 0;
    table_writes_expected = 0;
    uncorrectable_lookups = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------
  function automatic void take_host();
    if (host_req_valid && host_req_ready === 1'b1) begin
      flight_header.push_back(host_req_header);
      flight_taken.push_back(cycle);
      if (flight_header.size() > flight_peak) begin
        flight_peak = flight_header.size();
      end
      if (headers_taken == 0) begin
        first_take_cycle = cycle;
      end
      headers_taken++;
      if (recording_takes) begin
        take_cycles.push_back(cycle);
      end
      if (model.set_has_double_error(host_req_header[31:21])) begin
        uncorrectable_lookups++;
      end
      if (counting_samples && listing) begin
        counters.sample_listed(host_req_header[39:21], !model.page_is_fast(host_req_header[39:21]), sorted);
      end else if (counting_samples) begin
        counters.sample(host_req_header[39:21]);
      end
    end
    if (init_seen && host_req_ready !== 1'b0 && host_req_ready !== 1'b1) begin
      fail("host_req_ready is unknown");
    end
  endfunction

  function automatic bit [3:0] random_opcode();
    int draw;
    draw = random_below(100);
    if (draw < read_percent) begin
      return 4'd0;
    end
    if (draw < read_percent + full_percent) begin
      return 4'd1;
    end
    if (draw < read_percent + full_percent + partial_percent) begin
      return 4'd2;
    end
    return 4'(3 + random_below(13));
  endfunction

  function automatic host_line_t next_line();
    page_t     page;
    bit [14:0] line;
    int        offset;
    case (host_pattern)
      HOST_UNIFORM: begin
        return host_line_t'({$urandom, $urandom});
      end
      HOST_HOT: begin
        line = chance(hot_line_percent) ? hot_line : 15'($urandom);
        return {hot_page, line};
      end
      HOST_SWAP: begin
        if (chance(swap_elsewhere_percent)) begin
          return host_line_t'({$urandom, $urandom});
        end
        if (!model.swap_identified || chance(swap_hot_percent)) begin
          line = chance(hot_line_percent) ? hot_line : 15'($urandom);
          return {hot_page, line};
        end
        page = chance(swap_outgoing_percent) ? model.outgoing_page : model.incoming_page;
        offset = random_below(swap_window_behind + swap_window_ahead + 1) - swap_window_behind;
        line = 15'(int'(last_read_line) + offset);
        return {page, line};
      end
      HOST_PAGES: begin
        page = host_pages[host_page_index];
        host_page_index = (host_page_index + 1) % host_pages.size();
        return {page, 15'(hot_line)};
      end
      default: begin
        return '0;
      end
    endcase
  endfunction

  // A header not yet taken may be replaced, since the engine samples it only
  // at a transfer; the bench keeps it until it is taken to avoid churn
  function automatic void drive_host(inout bit valid, inout bit [63:0] header);
    bit taken;
    taken = valid && host_req_ready === 1'b1 && !core_resetting;
    if (valid && !taken && !core_resetting) begin
      return;
    end
    valid = 1'b0;
    if (directed_headers.size() > 0) begin
      valid = 1'b1;
      header = directed_headers.pop_front();
      return;
    end
    if (host_pattern == HOST_IDLE || (host_pattern == HOST_PAGES && host_pages.size() == 0)) begin
      return;
    end
    if (!chance(host_busy_percent)) begin
      return;
    end
    request_number++;
    valid = 1'b1;
    header = make_header(random_opcode(), next_line(), request_number);
  endfunction

  function automatic bit [63:0] directed(bit [3:0] opcode, host_line_t line);
    request_number++;
    return make_header(opcode, line, request_number);
  endfunction

  function automatic void count_lost_cycle();
    if (measuring && init_seen && host_req_valid && host_req_ready === 1'b0) begin
      lost_cycles++;
    end
    if (init_seen && host_req_ready === 1'b0) begin
      ready_low_cycles++;
      if (trace) begin
        note("host_req_ready low");
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fabric request side
  // --------------------------------------------------------------------------
  function automatic void leave_fabric();
    bit [63:0]  expected_header;
    longint     taken;
    host_line_t line;
    media_t     media;
    bit         poison;
    bit         first_cycle;
    operation_t operation;
    line_t      data;

    // A header on offer stays until taken
    if (previous_fab_valid && !previous_fab_ready) begin
      if (fab_req_valid !== 1'b1) begin
        fail("fab_req_valid fell before the header was taken");
      end
      if (fab_req_header !== previous_fab_header) begin
        fail($sformatf("fab_req_header changed from %016h to %016h while waiting", previous_fab_header, fab_req_header));
      end
    end
    first_cycle = (fab_req_valid === 1'b1) && !(previous_fab_valid && !previous_fab_ready);
    if (!fab_req_ready) begin
      fab_not_ready_cycle = cycle;
    end
    previous_fab_valid = (fab_req_valid === 1'b1);
    previous_fab_ready = fab_req_ready;
    previous_fab_header = fab_req_header;
    if (fab_req_valid !== 1'b0 && fab_req_valid !== 1'b1) begin
      fail("fab_req_valid is unknown");
    end
    if (first_cycle) begin
      present_header();
    end
    if (!(fab_req_valid && fab_req_ready)) begin
      return;
    end

    if (flight_header.size() == 0) begin
      return;
    end
    expected_header = flight_header.pop_front();
    taken = flight_taken.pop_front();
    last_fab_cycle = cycle;

    // Order and passed-through fields
    if (fab_req_header[63:42] !== expected_header[63:42] || fab_req_header[5:0] !== expected_header[5:0]) begin
      fail($sformatf("fab_req_header %016h does not carry the fields of the oldest request %016h (lost, duplicated or reordered)", fab_req_header, expected_header));
    end
    if ($isunknown(fab_req_header)) begin
      fail($sformatf("fab_req_header %016h has unknown bits", fab_req_header));
    end

    // Latency when nothing ahead of it waited and the line is not in a swap
    line = expected_header[39:6];
    media = fab_req_header[40:6];
    poison = fab_req_header[41];
    operation = header_operation(expected_header);
    if (cycle < taken + TRANSLATE_LATENCY) begin
      fail($sformatf("header taken at %0d left at %0d, before the pipeline latency", taken, cycle));
    end
    if (previous_leave < taken + TRANSLATE_LATENCY && !model.swap_open && fab_not_ready_cycle < taken + TRANSLATE_LATENCY) begin
      if (cycle != taken + TRANSLATE_LATENCY) begin
        fail($sformatf("header taken at %0d left at %0d with the fabric ready and nothing ahead of it", taken, cycle));
      end
      latency_checked++;
    end
    previous_leave = cycle;

    // Perform it on the media
    case (operation)
      OPERATION_READ: begin
        data = fabric.read(media);
        if (!poison && data != model.expected(line)) begin
          fail($sformatf("read of %s line %0d at %s returns %0h..., expected %0h...", page_text(line[33:15]), line[14:0], media_text(media), data[63:0], model.expected(line) >> 448));
        end
        reads_checked++;
      end
      OPERATION_FULL_WRITE: begin
        fabric.write(media, full_write_content(header_request(expected_header)));
        model.host_write(line, operation, header_request(expected_header));
      end
      default: begin
        fabric.write(media, partial_write_merge(fabric.read(media), header_request(expected_header)));
        model.host_write(line, operation, header_request(expected_header));
      end
    endcase
  endfunction

  // Location and poison of the header in its first cycle on fab_req_, where
  // it is decided against the copy operations issued up to this cycle
  function automatic void present_header();
    bit [63:0]  expected_header;
    longint     taken;
    longint     earliest;
    host_line_t line;
    media_t     media;
    media_t     home;
    bit         poison;
    bit         expect_poison;
    operation_t operation;

    if (flight_header.size() == 0) begin
      fail($sformatf("fab_req_ header %016h with no host request taken", fab_req_header));
      return;
    end
    expected_header = flight_header[0];
    taken = flight_taken[0];
    line = expected_header[39:6];
    media = fab_req_header[40:6];
    poison = fab_req_header[41];
    operation = header_operation(expected_header);

    // Cycles spent at the queue head after the output register was free
    earliest = taken + TRANSLATE_LATENCY;
    if (previous_leave + 1 > earliest) begin
      earliest = previous_leave + 1;
    end
    if (watched_wait.exists(header_request(expected_header))) begin
      watched_wait[header_request(expected_header)] = cycle - earliest;
    end
    if (watched_header.exists(header_request(expected_header))) begin
      watched_header[header_request(expected_header)] = fab_req_header;
    end

    if (trace && (model.swap_open || operation != OPERATION_READ || ready_low_trace)) begin
      note($sformatf("header %0h %s line %0d opcode %0d taken %0d to %s", header_request(expected_header), page_text(line[33:15]), line[14:0], expected_header[63:60], taken, media_text(media)));
    end

    expect_poison = model.poisoned(line[33:15]);
    if (poison !== expect_poison) begin
      fail($sformatf("%s line %0d left with poison %b, expected %b", page_text(line[33:15]), line[14:0], poison, expect_poison));
    end
    if (expect_poison) begin
      home = model.home_location(line);
      if (media !== home) begin
        fail($sformatf("poisoned %s line %0d went to %s, expected its home %s", page_text(line[33:15]), line[14:0], media_text(media), media_text(home)));
      end
    end else begin
      check(model.check_translation(line, media, operation));
    end
  endfunction

  // A copy operation on a media line must wait for a header to that line
  // that was decided before it and still waits for fab_req_ready
  function automatic void check_hold_back(string kind, media_t address);
    if (previous_fab_valid && !previous_fab_ready && previous_fab_header[40:6] == address) begin
      fail($sformatf("copy %s of %s issued while header %0h, decided before it, still waited on fab_req_", kind, media_text(address), header_request(previous_fab_header)));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Copy channels
  // --------------------------------------------------------------------------
  function automatic void copy_read_channel();
    bit opened;
    read_seen = 1'b0;
    if (copy_rd_req_valid !== 1'b0 && copy_rd_req_valid !== 1'b1) begin
      fail("copy_rd_req_valid is unknown");
    end
    if (!copy_rd_req_valid) begin
      return;
    end
    if (!init_seen) begin
      fail("copy read issued during initialization");
    end
    if (swaps_forbidden) begin
      fail($sformatf("copy read of %s while this run expects no swap", media_text(copy_rd_req_addr)));
    end
    opened = !model.swap_open;

    // A swap starts only when every header taken before the previous swap's
    // last copy write has left
    if (opened && flight_taken.size() > 0 && model.last_copy_write_cycle >= 0 && flight_taken[0] < model.last_copy_write_cycle) begin
      fail($sformatf("swap started while a header taken at %0d, before the previous swap's last copy write at %0d, is still in the engine", flight_taken[0], model.last_copy_write_cycle));
    end
    if (trace) begin
      note($sformatf("copy read %s tag %0d", media_text(copy_rd_req_addr), copy_rd_req_tag));
    end
    check_hold_back("read", copy_rd_req_addr);
    read_first = opened || (copy_rd_req_addr[34] ? !model.line_read[copy_rd_req_addr[14:0]] : !model.slow_read[copy_rd_req_addr[14:0]]);
    check(fabric.issue_read(copy_rd_req_tag, copy_rd_req_addr, cycle));
    read_tag_address[copy_rd_req_tag] = copy_rd_req_addr;
    check(model.copy_read(copy_rd_req_addr));
    read_seen = model.swap_identified;
    read_address = copy_rd_req_addr;
    if (opened) begin
      note($sformatf("swap opens with a read of %s", media_text(copy_rd_req_addr)));
    end
    copy_reads++;
    last_copy_cycle = cycle;
    last_read_line = copy_rd_req_addr[14:0];
    note_identification();
  endfunction

  function automatic void copy_write_channel();
    bit finished;
    if (copy_wr_valid !== 1'b0 && copy_wr_valid !== 1'b1) begin
      fail("copy_wr_valid is unknown");
    end
    if (!copy_wr_valid) begin
      return;
    end
    if (trace) begin
      note($sformatf("copy write %s", media_text(copy_wr_addr)));
    end
    check_hold_back("write", copy_wr_addr);
    check(fabric.issue_write(copy_wr_addr, copy_wr_data, cycle));
    check(model.copy_write(copy_wr_addr, copy_wr_data, cycle, finished));
    copy_writes++;
    last_copy_cycle = cycle;
    note_identification();
    if (finished) begin
      swaps_finished++;
      note($sformatf("swap %0d complete: set %0d way %0d now holds tag %0d", swaps_finished, model.completed_set[$], model.completed_way[$], model.completed_new[$]));
    end
  endfunction

  // Compare an identified swap with the one the run expects
  function automatic void note_identification();
    if (!model.swap_identified || swaps_identified > swaps_finished) begin
      return;
    end
    swaps_identified++;
    note($sformatf("swap %0d: set %0d way %0d, %s in, %s out", swaps_identified, model.swap_set, model.swap_way, page_text(model.incoming_page), page_text(model.outgoing_page)));
    if (expected_set.size() == 0 && only_expected_swaps) begin
      fail($sformatf("unexpected swap of set %0d way %0d to tag %0d", model.swap_set, model.swap_way, model.swap_new_occupant));
    end
    if (expected_set.size() > 0) begin
      if (model.swap_set != expected_set[0] || model.swap_way != expected_way[0] || model.swap_new_occupant != expected_new[0]) begin
        fail($sformatf("swap of set %0d way %0d to tag %0d, expected set %0d way %0d to tag %0d", model.swap_set, model.swap_way, model.swap_new_occupant, expected_set[0], expected_way[0], expected_new[0]));
      end
      void'(expected_set.pop_front());
      void'(expected_way.pop_front());
      void'(expected_new.pop_front());
    end
  endfunction

  function automatic void take_response();
    if (init_seen && copy_rd_rsp_ready !== 1'b1) begin
      fail($sformatf("copy_rd_rsp_ready is %b after initialization", copy_rd_rsp_ready));
    end
    if (response_presented && copy_rd_rsp_ready === 1'b1) begin
      fabric.response_taken(presented_tag);
      model.copy_response(read_tag_address[presented_tag]);
      response_presented = 1'b0;
    end
  endfunction

  function automatic void present_response();
    if (!response_presented) begin
      response_presented = fabric.pick_response(cycle + 1, presented_tag, presented_data);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Progress
  // --------------------------------------------------------------------------
  function automatic void watch_progress();
    if (flight_header.size() > 0 && cycle - last_fab_cycle > STALL_LIMIT && cycle - flight_taken[0] > STALL_LIMIT) begin
      fail($sformatf("no header has left for %0d cycles with %0d in the engine", cycle - last_fab_cycle, flight_header.size()));
    end
    if (model.swap_open && cycle - last_copy_cycle > STALL_LIMIT && cycle > fabric.credit_hold_until + STALL_LIMIT) begin
      fail($sformatf("swap has issued no copy request for %0d cycles (%0d of %0d lines done)", cycle - last_copy_cycle, model.lines_done, PAGE_LINES));
    end
  endfunction

  // ==========================================================================
  // Management side
  // ==========================================================================
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
  end

  // Acknowledge against resets, then the four-phase rules outside them. A
  // management reset reaches its half within four edges of its fall, a core
  // reset within 33 ns, and either lets go two or three edges after it rises.
  // The acknowledge seen at an edge was driven at the edge before, so the
  // rules are applied to the edge that drove it.
  always @(posedge mgmt_clk) begin
    if (core_ack_quiet && mgmt_ack !== 1'b0) begin
      fail($sformatf("mgmt_ack is high, driven %0.1f ns after core_rst_n fell", mgmt_previous_edge - core_fall_time));
    end
    // Edges since each reset input fell, kept until it has been high for
    // three. They are counted here rather than in a function, because the
    // simulator loses inout arguments that name module variables.
    if (!mgmt_rst_n) begin
      if (mgmt_rise_edges > 2) begin
        mgmt_fall_edges = 0;
      end
      mgmt_fall_edges++;
      mgmt_rise_edges = 0;
    end else begin
      mgmt_rise_edges++;
      if (mgmt_fall_edges > 0 && mgmt_rise_edges <= 3) begin
        mgmt_fall_edges++;
      end
      if (mgmt_rise_edges > 3) begin
        mgmt_fall_edges = 0;
      end
    end
    if (!core_rst_n) begin
      mgmt_core_rise_edges = 0;
    end else if (mgmt_core_rise_edges < 3) begin
      mgmt_core_rise_edges++;
    end
    if (mgmt_fall_edges > ENTER_RESET_EDGES && mgmt_rise_edges <= 2 && mgmt_ack !== 1'b0) begin
      fail("mgmt_ack is high while the management domain is in reset");
    end
    core_ack_quiet = (!core_rst_n && $realtime - core_fall_time > CORE_RESET_ACK_NS) || (core_ack_quiet && (!core_rst_n || mgmt_core_rise_edges <= 2));
    mgmt_previous_edge = $realtime;
    if (!mgmt_rst_n || !core_rst_n) begin
      mgmt_quiet_edges = 0;
    end else if (mgmt_quiet_edges < 8) begin
      mgmt_quiet_edges++;
    end
    if (mgmt_quiet_edges >= 8 && mgmt_ack !== mgmt_previous_ack) begin
      if (mgmt_ack === 1'b1 && !mgmt_previous_req) begin
        fail("mgmt_ack rose while mgmt_req was low");
      end
      if (mgmt_ack === 1'b0 && mgmt_previous_req) begin
        fail("mgmt_ack fell while mgmt_req was high");
      end
      if (mgmt_ack !== 1'b0 && mgmt_ack !== 1'b1) begin
        fail("mgmt_ack is unknown");
      end
    end
    mgmt_previous_req = mgmt_req;
    mgmt_previous_ack = (mgmt_ack === 1'b1);
  end

  // One access; the caller decides what an error means
  task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data, output bit error);
    int waited;
    @(posedge mgmt_clk);
    mgmt_write <= write;
    mgmt_addr <= address;
    mgmt_wdata <= data;
    mgmt_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > ACK_LIMIT + 1 + ack_allowance) begin
        fail($sformatf("no mgmt_ack within %0d mgmt_clk periods for %s of 0x%04h", ACK_LIMIT + ack_allowance, write ? "write" : "read", address));
      end
    end while (mgmt_ack !== 1'b1);
    read_data = mgmt_rdata;
    error = mgmt_error;
    if ($isunknown(mgmt_rdata) || $isunknown(mgmt_error)) begin
      fail($sformatf("mgmt_rdata or mgmt_error unknown for 0x%04h", address));
    end
    mgmt_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > ACK_LIMIT + 1) begin
        fail($sformatf("mgmt_ack still high %0d mgmt_clk periods after mgmt_req fell", ACK_LIMIT));
      end
    end while (mgmt_ack !== 1'b0);
  endtask

  task automatic register_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    register_access(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%04h refused", address));
    end
  endtask

  task automatic register_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    register_access(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%04h refused", data, address));
    end
  endtask

  task automatic register_expect(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    end
  endtask

  task automatic register_refused(input bit write, input bit [15:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit        error;
    register_access(write, address, data, read_data, error);
    if (!error) begin
      fail($sformatf("%s of 0x%04h was not refused", write ? "write" : "read", address));
    end
    if (read_data !== 32'h0) begin
      fail($sformatf("refused %s of 0x%04h returned 0x%08h, expected 0", write ? "write" : "read", address, read_data));
    end
  endtask

  // Counter read through the register window
  task automatic counter_read(input page_t page, output bit [4:0] tag, output int count);
    bit [31:0] result;
    int        tries;
    register_write(REG_COUNT_PAGE, {13'd0, page});
    tries = 0;
    do begin
      register_read(REG_COUNT_RESULT, result);
      tries++;
      if (tries > 20) begin
        fail($sformatf("COUNT_RESULT not done for %s", page_text(page)));
      end
    end while (!result[31]);
    tag = result[14:10];
    count = result[9:0];
  endtask

  task automatic counter_expect(input page_t page);
    bit [4:0] tag;
    int       count;
    counter_read(page, tag, count);
    check(counters.check_read(page, tag, count));
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!init_seen) begin
      @(posedge core_clk);
      waited++;
      if (waited > 3 * INIT_LATEST) begin
        fail("initialization did not end");
      end
    end
  endtask

  // Both resets from the start, released at fractional times
  task automatic start_run();
    real core_low;
    real mgmt_low;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    core_low = RESET_MINIMUM_NS + 3.0 + 0.01 * random_below(1000);
    mgmt_low = RESET_MINIMUM_NS + 3.0 + 0.01 * random_below(1000);
    fork
      begin
        #(core_low);
        core_rst_n = 1'b1;
      end
      begin
        #(mgmt_low);
        mgmt_rst_n = 1'b1;
      end
    join
    wait_init();
  endtask

  // Let every header leave and any open swap end
  task automatic drain(input int limit);
    int waited;
    host_pattern = HOST_IDLE;
    waited = 0;
    while (flight_header.size() > 0 || host_req_valid || directed_headers.size() > 0 || (model.swap_open && !end_with_open_swap)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("engine did not drain within %0d cycles (%0d headers, swap open %0b)", limit, flight_header.size(), model.swap_open));
      end
    end
    wait_cycles(8);
  endtask

  task automatic send(input bit [3:0] opcode, input host_line_t line);
    directed_headers.push_back(directed(opcode, line));
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (directed_headers.size() > 0 || host_req_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("directed headers were not taken");
      end
    end
  endtask

  task automatic wait_swaps_finished(input int count, input int limit);
    int waited;
    waited = 0;
    while (swaps_finished < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d swaps finished within %0d cycles", swaps_finished, count, limit));
      end
    end
  endtask

  task automatic wait_swap_identified(input int count, input int limit);
    int waited;
    waited = 0;
    while (swaps_identified < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("swap %0d did not start within %0d cycles", count, limit));
      end
    end
  endtask

  // Wait until STATUS[1] falls after the last remap update
  task automatic wait_promotion_idle(input int limit);
    bit [31:0] status;
    int        tries;
    tries = 0;
    do begin
      register_read(REG_STATUS, status);
      tries++;
      if (tries > limit) begin
        fail("STATUS[1] swap_active did not fall");
      end
    end while (status[1]);
  endtask

  // Every line written by the host and every line of a moved page must sit
  // at the location the table gives it
  task automatic audit_memory();
    host_line_t line;
    media_t     media;
    longint     checked;
    checked = 0;
    foreach (model.written[line_key]) begin
      line = line_key;
      if (model.set_has_double_error(line[25:15]) || model.page_in_swap(line[33:15])) begin
        continue;
      end
      media = model.location(line);
      if (fabric.read(media) != model.written[line_key]) begin
        fail($sformatf("audit: %s line %0d at %s holds %0h..., expected %0h...", page_text(line[33:15]), line[14:0], media_text(media), fabric.read(media) >> 448, model.written[line_key] >> 448));
      end
      checked++;
    end
    foreach (model.moved_pages[index]) begin
      if (model.page_in_swap(model.moved_pages[index])) begin
        continue;
      end
      for (int offset = 0; offset < PAGE_LINES; offset++) begin
        line = {model.moved_pages[index], 15'(offset)};
        media = model.location(line);
        if (fabric.read(media) != model.expected(line)) begin
          fail($sformatf("audit: moved %s line %0d at %s holds %0h..., expected %0h...", page_text(line[33:15]), offset, media_text(media), fabric.read(media) >> 448, model.expected(line) >> 448));
        end
      end
      checked += PAGE_LINES;
    end
    note($sformatf("audit: %0d lines at their locations", checked));
  endtask

  // Statistics against the bench's own counts
  task automatic check_statistics(input bit exact_samples);
    bit [31:0] value;
    register_read(REG_STAT_REQUESTS, value);
    if (value != 32'(headers_taken)) begin
      fail($sformatf("STAT_REQUESTS reads %0d, %0d headers were taken", value, headers_taken));
    end
    if (exact_samples) begin
      register_expect(REG_STAT_SAMPLES, 32'(headers_taken), 32'hFFFF_FFFF);
    end
    register_expect(REG_STAT_REMAP_UPDATES, 32'(model.swaps_completed), 32'hFFFF_FFFF);
  endtask

  function automatic void expect_swap(bit [10:0] set, bit [1:0] way, bit [7:0] new_occupant);
    expected_set.push_back(set);
    expected_way.push_back(way);
    expected_new.push_back(new_occupant);
  endfunction

  // Sorted list as the window shows it: packed at the head, ordered by
  // count, no page twice, and nothing beyond the depth
  task automatic check_sorter_structure();
    bit [31:0] entry;
    page_t     listed [$];
    int        previous;
    bit        ended;
    previous = 1024;
    ended = 1'b0;
    for (int index = 0; index < LIST_DEPTH; index++) begin
      register_write(REG_SORTER_INDEX, 32'(index));
      register_read(REG_SORTER_ENTRY, entry);
      if (!entry[31]) begin
        ended = 1'b1;
        continue;
      end
      if (ended) begin
        fail($sformatf("sorted list entry %0d is valid after an empty entry", index));
      end
      if (int'(entry[9:0]) > previous) begin
        fail($sformatf("sorted list entry %0d has count %0d above the %0d before it", index, entry[9:0], previous));
      end
      foreach (listed[other]) begin
        if (listed[other] == entry[28:10]) begin
          fail($sformatf("sorted list holds %s twice", page_text(entry[28:10])));
        end
      end
      if (model.swaps_completed == 0 && model.page_is_fast(entry[28:10])) begin
        fail($sformatf("sorted list holds fast-tier %s", page_text(entry[28:10])));
      end
      listed.push_back(entry[28:10]);
      previous = entry[9:0];
    end
    register_write(REG_SORTER_INDEX, 32'(LIST_DEPTH));
    register_expect(REG_SORTER_ENTRY, 32'h0, 32'hFFFF_FFFF);
    register_write(REG_SORTER_INDEX, 32'd63);
    register_expect(REG_SORTER_ENTRY, 32'h0, 32'hFFFF_FFFF);
    note($sformatf("sorted list holds %0d pages in order", listed.size()));
  endtask

  task automatic finish_run();
    drain(200000);
    audit_memory();
    foreach (model.judged[state]) begin
      note($sformatf("%0d headers judged in state '%s'", model.judged[state], state));
    end
    note($sformatf("%0d headers taken, %0d reads checked, %0d copy reads, %0d copy writes, %0d swaps, %0d latencies checked", headers_taken, reads_checked, copy_reads, copy_writes, swaps_finished, latency_checked));
    $display("FIGURE cycles %0d", cycle);
    if (failures > 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // --------------------------------------------------------------------------
  // uniform: sustained uniform traffic at 1:1 sampling
  // --------------------------------------------------------------------------
  task automatic run_uniform();
    bit [31:0] drops;
    bit [31:0] updates;
    longint    lost;
    int        length;
    length = 20000;
    void'($value$plusargs("cycles=%d", length));
    host_pattern = HOST_UNIFORM;
    host_busy_percent = 100;
    read_percent = 60;
    full_percent = 25;
    partial_percent = 15;
    measuring = 1'b1;
    start_run();
    wait_cycles(length);
    measuring = 1'b0;
    drain(2000);
    register_read(REG_STAT_DROPS, drops);
    register_read(REG_STAT_REMAP_UPDATES, updates);
    check_statistics(1'b1);
    check_sorter_structure();
    lost = lost_cycles - updates;
    $display("FIGURE uniform_lost_cycles %0d", lost);
    $display("FIGURE uniform_dropped %0d", drops);
    if (lost != 0) begin
      fail($sformatf("%0d cycles lost on uniform traffic with the fabric ready", lost));
    end
    if (drops != 0) begin
      fail($sformatf("%0d samples dropped on uniform traffic", drops));
    end
  endtask

  // --------------------------------------------------------------------------
  // hotpage: one slow page hit every cycle, shortest epoch, promotion running
  // --------------------------------------------------------------------------
  // Reads and full-line writes only, so that no header can wait on the swap
  task automatic run_hotpage();
    bit [31:0] drops;
    bit [31:0] updates;
    longint    lost;
    hot_page = {8'(4 + random_below(252)), 11'($urandom)};
    hot_line = 15'(PAGE_LINES - 1 - random_below(32));
    hot_line_percent = 75;
    read_percent = 70;
    full_percent = 30;
    partial_percent = 0;
    fabric.credit_delay_low = 1;
    fabric.credit_delay_high = 3;
    fabric.response_delay_low = 2;
    fabric.response_delay_high = 10;
    start_run();
    counters.ticks_followed = 1'b0;
    register_write(REG_EPOCH_LENGTH, 32'd4096);
    register_write(REG_CONTROL, 32'h3);
    expect_swap(hot_page[10:0], 2'd0, hot_page[18:11]);
    host_pattern = HOST_HOT;
    host_busy_percent = 100;
    measuring = 1'b1;
    wait_swaps_finished(1, 300000);
    wait_cycles(3000);
    measuring = 1'b0;
    drain(2000);
    wait_promotion_idle(50);
    register_read(REG_STAT_DROPS, drops);
    register_read(REG_STAT_REMAP_UPDATES, updates);
    register_expect(REG_STAT_PROMOTIONS, 32'd1, 32'hFFFF_FFFF);
    check_statistics(1'b1);
    lost = lost_cycles - updates;
    $display("FIGURE hotpage_lost_cycles %0d", lost);
    $display("FIGURE hotpage_dropped %0d", drops);
    if (lost != 0) begin
      fail($sformatf("%0d cycles lost with one page hit every cycle", lost));
    end
    if (drops != 0) begin
      fail($sformatf("%0d samples dropped with one page hit every cycle", drops));
    end
  endtask

  // --------------------------------------------------------------------------
  // swap_traffic: random accesses to both pages in every phase of a swap
  // --------------------------------------------------------------------------
  task automatic run_swap_traffic();
    hot_page = {8'(4 + random_below(252)), 11'($urandom)};
    hot_line = 15'($urandom);
    hot_line_percent = 50;
    start_run();
    register_write(REG_PROMOTE_THRESHOLD, 32'd48);
    register_write(REG_CONTROL, 32'h3);
    expect_swap(hot_page[10:0], 2'd0, hot_page[18:11]);
    fabric.credit_delay_low = 1;
    fabric.credit_delay_high = 4;
    fabric.credit_long_percent = 8;
    fabric.credit_long_high = 40;
    fabric.response_delay_low = 1;
    fabric.response_delay_high = 30;
    fab_ready_percent = 70;
    read_percent = 45;
    full_percent = 25;
    partial_percent = 25;
    swap_window_behind = 40;
    swap_window_ahead = 8;
    swap_elsewhere_percent = 5;
    host_busy_percent = 85;
    host_pattern = HOST_SWAP;
    wait_swaps_finished(1, 400000);
    wait_cycles(500);
    drain(5000);
    wait_promotion_idle(50);
    check_statistics(1'b0);
    register_expect(REG_STAT_PROMOTIONS, 32'd1, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Steps common to several runs
  // --------------------------------------------------------------------------
  function automatic page_t counter_page(int bank, int word, int slot, int tag);
    page_t page;
    page[3:0] = 4'(bank);
    page[11:4] = 8'(word);
    page[13:12] = 2'(slot);
    page[18:14] = 5'(tag);
    return page;
  endfunction

  function automatic page_t set_page(bit [10:0] set, int tag);
    return {8'(tag), set};
  endfunction

  task automatic send_many(input bit [3:0] opcode, input page_t page, input int count);
    for (int index = 0; index < count; index++) begin
      send(opcode, {page, 15'($urandom)});
    end
  endtask

  // Error test access. The table changes without moving data, so the bench
  // moves its view of the set's pages to what their new locations hold.
  task automatic test_write(input bit [10:0] set, input bit [1:0] way, input bit [7:0] occupant, input bit [38:0] mask);
    media_t located [256];
    int     weight;
    for (int tag = 0; tag < 256; tag++) begin
      located[tag] = model.page_location(set_page(set, tag), 15'd0);
    end
    test_write_prepare(set, way, occupant, mask);
    register_write(REG_TEST_COMMAND, 32'd1);
    weight = $countones(mask);
    model.occupant[set][way] = occupant;
    model.entry_error[set][way] = (weight >= 2) ? 2 : weight;
    table_writes_expected++;
    for (int tag = 0; tag < 256; tag++) begin
      if (model.page_location(set_page(set, tag), 15'd0) != located[tag]) begin
        rebase_page(set_page(set, tag));
      end
    end
  endtask

  task automatic test_write_prepare(input bit [10:0] set, input bit [1:0] way, input bit [7:0] occupant, input bit [38:0] mask);
    register_write(REG_TEST_LOCATION, {19'd0, way, set});
    register_write(REG_TEST_OCCUPANT, {24'd0, occupant});
    register_write(REG_TEST_MASK_LOW, mask[31:0]);
    register_write(REG_TEST_MASK_HIGH, {25'd0, mask[38:32]});
  endtask

  // Table view after a test command sent on its own
  function automatic void test_written(bit [10:0] set, bit [1:0] way, bit [7:0] occupant);
    media_t located [256];
    for (int tag = 0; tag < 256; tag++) begin
      located[tag] = model.page_location(set_page(set, tag), 15'd0);
    end
    model.occupant[set][way] = occupant;
    model.entry_error[set][way] = 0;
    for (int tag = 0; tag < 256; tag++) begin
      if (model.page_location(set_page(set, tag), 15'd0) != located[tag]) begin
        rebase_page(set_page(set, tag));
      end
    end
  endfunction

  function automatic void rebase_page(page_t page);
    media_t     base;
    host_line_t line;
    base = model.page_location(page, 15'd0);
    foreach (model.written[line_key]) begin
      line = line_key;
      if (line[33:15] == page) begin
        model.written.delete(line_key);
      end
    end
    foreach (fabric.memory[address]) begin
      if (address[34:15] == base[34:15]) begin
        model.written[{page, address[14:0]}] = fabric.memory[address];
      end
    end
    model.retarget_page(page, base);
  endfunction

  // --------------------------------------------------------------------------
  // registers: every register, refused accesses, counter reads and the
  // sorted list
  // --------------------------------------------------------------------------
  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] samples;
    page_t     first;
    page_t     rival;
    page_t     second;
    int        first_count;
    int        rival_count;
    int        second_count;
    bit [15:0] undefined [$];
    start_run();

    // Reset values
    register_expect(REG_ID, 32'h5445_0001, 32'hFFFF_FFFF);
    register_expect(REG_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF);
    register_expect(REG_SAMPLE_RATIO, 32'h0000_0001, 32'hFFFF_FFFF);
    register_expect(REG_EPOCH_LENGTH, 32'h0010_0000, 32'hFFFF_FFFF);
    register_expect(REG_PROMOTE_THRESHOLD, 32'h0000_0200, 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    register_expect(REG_ERROR_SET, 32'h0, 32'hFFFF_FFFF);
    for (int address = REG_STAT_REQUESTS; address <= REG_STAT_ABANDONED; address += 4) begin
      register_expect(16'(address), 32'h0, 32'hFFFF_FFFF);
    end
    register_expect(REG_SORTER_INDEX, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_SORTER_ENTRY, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_TEST_LOCATION, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_TEST_OCCUPANT, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_TEST_MASK_LOW, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_TEST_MASK_HIGH, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_TEST_COMMAND, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_COUNT_PAGE, 32'h0, 32'hFFFF_FFFF);
    register_expect(REG_COUNT_RESULT, 32'h0, 32'hFFFF_FFFF);

    // Writable bits
    check_writable(REG_SAMPLE_RATIO, 32'h0000_FFFF);
    check_writable(REG_EPOCH_LENGTH, 32'hFFFF_FFFF);
    check_writable(REG_PROMOTE_THRESHOLD, 32'h0000_03FF);
    check_writable(REG_SORTER_INDEX, 32'h0000_003F);
    check_writable(REG_TEST_LOCATION, 32'h0000_1FFF);
    check_writable(REG_TEST_OCCUPANT, 32'h0000_00FF);
    check_writable(REG_TEST_MASK_LOW, 32'hFFFF_FFFF);
    check_writable(REG_TEST_MASK_HIGH, 32'h0000_007F);
    register_write(REG_CONTROL, 32'hFFFF_FFFF);
    register_expect(REG_CONTROL, 32'h0000_0003, 32'hFFFF_FFFF);
    register_write(REG_CONTROL, 32'h0000_0000);
    register_expect(REG_CONTROL, 32'h0000_0000, 32'hFFFF_FFFF);
    register_write(REG_CONTROL, 32'h0000_0002);
    register_write(REG_SAMPLE_RATIO, 32'h0);
    register_expect(REG_SAMPLE_RATIO, 32'h0, 32'hFFFF_FFFF);
    register_write(REG_EPOCH_LENGTH, 32'd100);
    register_expect(REG_EPOCH_LENGTH, 32'd100, 32'hFFFF_FFFF);
    register_write(REG_EPOCH_LENGTH, 32'h0010_0000);
    register_write(REG_SAMPLE_RATIO, 32'd1);
    register_write(REG_SORTER_INDEX, 32'd0);
    register_write(REG_TEST_MASK_LOW, 32'h0);
    register_write(REG_TEST_MASK_HIGH, 32'h0);

    // Read-only registers refuse writes and keep their value
    register_refused(1'b1, REG_ID, 32'h0);
    register_expect(REG_ID, 32'h5445_0001, 32'hFFFF_FFFF);
    register_refused(1'b1, REG_ERROR_SET, 32'hFFFF_FFFF);
    for (int address = REG_STAT_REQUESTS; address <= REG_STAT_ABANDONED; address += 4) begin
      register_refused(1'b1, 16'(address), 32'hFFFF_FFFF);
      register_expect(16'(address), 32'h0, 32'hFFFF_FFFF);
    end
    register_refused(1'b1, REG_SORTER_ENTRY, 32'hFFFF_FFFF);
    register_refused(1'b1, REG_COUNT_RESULT, 32'hFFFF_FFFF);
    register_expect(REG_COUNT_RESULT, 32'h0, 32'hFFFF_FFFF);

    // STATUS takes writes on its W1C bits only
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);

    // Addresses outside the map, read and write
    undefined = '{16'h001C, 16'h0048, 16'h004C, 16'h0064, 16'h0068, 16'h006C, 16'h0078, 16'h007C, 16'h0080, 16'h0100, 16'h1004, 16'h8004, 16'hFFFC, 16'h0006};
    for (int position = 0; position < 16; position++) begin
      if (!(position inside {[2:8]})) begin
        undefined.push_back(16'(1) << position);
      end
    end
    foreach (undefined[index]) begin
      register_refused(1'b0, undefined[index], 32'h0);
      register_refused(1'b1, undefined[index], 32'h0000_0001);
    end
    register_expect(REG_CONTROL, 32'h0000_0002, 32'hFFFF_FFFF);

    // Test command: refused with promotion enabled, ignored when 0
    register_write(REG_CONTROL, 32'h0000_0003);
    register_refused(1'b1, REG_TEST_COMMAND, 32'h1);
    register_write(REG_CONTROL, 32'h0000_0002);
    register_write(REG_TEST_COMMAND, 32'h0);
    test_write(11'd5, 2'd1, 8'd1, 39'h0);
    test_write(11'd2047, 2'd3, 8'd3, 39'h0);

    // Counters: a page counted up, a rival in the same slot, another slot
    counting_samples = 1'b1;
    first = counter_page(random_below(16), random_below(256), random_below(4), 1 + random_below(31));
    rival = first;
    rival[18:14] = first[18:14] ^ 5'd1;
    if (rival[18:11] < 4) begin
      rival[18:14] = 5'd2;
    end
    second = counter_page(first[3:0] ^ 4'd1, random_below(256), random_below(4), 1 + random_below(31));
    first_count = 30 + random_below(20);
    rival_count = 3 + random_below(5);
    second_count = 5 + random_below(16);
    send_many(4'd0, first, first_count);
    send_many(4'd0, rival, rival_count);
    send_many(4'd1, second, second_count);
    wait_sent();
    drain(1000);
    counter_expect(first);
    counter_expect(rival);
    counter_expect(second);
    counter_expect(counter_page(random_below(16), random_below(256), random_below(4), random_below(32)));
    check_window_entry(0, first, first_count - rival_count);
    check_window_entry(1, second, second_count);
    check_window_entry(2, '0, -1);
    check_statistics(1'b1);
    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);

    // One page hit every cycle, one bank after another, drops nothing
    for (int bank = 0; bank < 8; bank++) begin
      send_many(4'd0, counter_page(bank, random_below(256), random_below(4), 1 + random_below(31)), 24 + random_below(40));
    end
    wait_sent();
    drain(1000);
    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);

    // Sampling ratio: one in four, then 0 acting as 1, then disabled
    counting_samples = 1'b0;
    register_write(REG_SAMPLE_RATIO, 32'd4);
    register_read(REG_STAT_SAMPLES, samples);
    ratio_base = headers_taken;
    host_pattern = HOST_UNIFORM;
    host_busy_percent = 50;
    wait_cycles(4000);
    drain(1000);
    register_read(REG_STAT_SAMPLES, value);
    check_ratio(value - samples, 4);
    register_write(REG_SAMPLE_RATIO, 32'd0);
    register_read(REG_STAT_SAMPLES, samples);
    run_uniform_burst(2000);
    register_read(REG_STAT_SAMPLES, value);
    check_ratio(value - samples, 1);
    register_write(REG_CONTROL, 32'h0);
    register_read(REG_STAT_SAMPLES, samples);
    run_uniform_burst(2000);
    register_expect(REG_STAT_SAMPLES, samples, 32'hFFFF_FFFF);
    register_write(REG_CONTROL, 32'h2);
    register_write(REG_SAMPLE_RATIO, 32'd1);
    check_statistics(1'b0);
    check_sorter_structure();
    register_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    check_table_write_cycles();
    list_and_counters();
    offers_in_contention();
    offers_of_neighbours();
    offers_two_cycles_apart();
  endtask

  // --------------------------------------------------------------------------
  // Sorted list against a removal, and every counter slot read back
  // --------------------------------------------------------------------------
  // Sweep pages use words 128 to 255 of their bank and the pages listed
  // before them words below 128, so the sweep never displaces a listed page.
  task automatic list_and_counters();
    bit [10:0] set;
    page_t     candidate;
    page_t     page;
    page_t     upper [$];
    page_t     lower [$];
    page_t     sweep [$];
    page_t     listed [$];
    int        word;
    int        samples;

    // A fresh core: empty list, clear counters and no counter read started
    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
    register_expect(REG_COUNT_RESULT, 32'h0, 32'hFFFF_FFFF);
    counting_samples = 1'b1;
    listing = 1'b1;
    fast_fabric();

    // Four pages listed below the candidate
    set = 11'($urandom);
    for (int index = 0; index < 4; index++) begin
      lower.push_back(counter_page((set[3:0] + 1 + index) % 16, random_below(128), random_below(4), 1 + random_below(31)));
      send_many(4'd0, lower[index], 100 + 20 * index);
    end
    wait_sent();

    // The candidate reaches the threshold and its set is captured
    candidate = set_page(set, 8'h40 + 2 * random_below(32));
    register_write(REG_PROMOTE_THRESHOLD, 32'd300);
    register_write(REG_CONTROL, 32'h3);
    expect_swap(set, 2'd0, candidate[18:11]);
    for (int index = 0; index < 308; index++) begin
      send(4'd0, {candidate, 15'(PAGE_LINES - 1 - random_below(64))});
    end
    wait_sent();
    wait_cycles(40);
    send_many(4'd0, set_page(set, 3), 4);
    expect_victim(set, 0);
    wait_swap_identified(swaps_identified + 1, 20000);
    register_write(REG_CONTROL, 32'h2);

    // Eleven pages overtake it while it is copied, so that it is removed
    // from index 11 with entries behind it
    for (int index = 0; index < 11; index++) begin
      upper.push_back(counter_page((set[3:0] + 5 + index) % 16, random_below(128), random_below(4), 1 + random_below(31)));
      send_many(4'd0, upper[index], 320 + 7 * index);
    end
    wait_sent();
    if (sorted.position(candidate) != 11) begin
      fail($sformatf("bench: candidate %s is at index %0d of the model's list, expected 11", page_text(candidate), sorted.position(candidate)));
    end
    wait_swaps_finished(swaps_finished + 1, 300000);
    drain(5000);
    wait_promotion_idle(100);
    sorted.remove(candidate);
    check_list("after the promotion");
    register_expect(REG_STAT_PROMOTIONS, 32'd1, 32'hFFFF_FFFF);

    // Every slot of every bank, with counts that set and clear each bit. One
    // slot of each bank leads: it saturates in banks 0 to 7 and ends just
    // below 1,023 in banks 8 to 15.
    for (int bank = 0; bank < 16; bank++) begin
      word = 128 + random_below(128);
      for (int slot = 0; slot < 4; slot++) begin
        case ((bank + 4 - slot) % 4)
          0:       samples = (bank < 8) ? COUNT_MAX + 3 : 992 + bank;
          1:       samples = 682;
          2:       samples = 341;
          default: samples = 1 + random_below(30);
        endcase
        page = counter_page(bank, word, slot, 1 + random_below(31));
        sweep.push_back(page);
        send_many(4'(random_below(2)), page, samples);
        wait_sent();
      end
    end
    drain(2000);
    foreach (sweep[index]) begin
      counter_expect(sweep[index]);
    end
    check_list("after the counter sweep");

    // Each bank holds the neighbouring word while one of its counters is
    // read twice from the SRAM, so the second read finds what the first left
    for (int bank = 0; bank < 16; bank++) begin
      page = sweep[4 * bank];
      send_many(4'd0, counter_page(bank, page[11:4] ^ 8'd1, 0, 1 + random_below(31)), 1);
      wait_sent();
      drain(200);
      counter_expect(page);
      counter_expect(page);
    end
    check_list("after the second counter reads");

    // The last entry loses a count to a rival of its slot, then moves up
    page = sorted.page[LIST_DEPTH - 1];
    page[18:14] = page[18:14] ^ 5'h10;
    send_many(4'd0, page, 1);
    wait_sent();
    drain(200);
    check_list("after a decrement of the last entry");
    send_many(4'd0, sorted.page[LIST_DEPTH - 1], 3);
    wait_sent();
    drain(200);
    check_list("after the last entry moved up");
    counter_expect(page);

    // One sample to the listed page of each bank, spaced so that each offer
    // finds its bank idle. Offers of different banks in the same cycles may
    // reach the list in either order, which would move pages of equal count.
    listed = sorted.page;
    foreach (listed[index]) begin
      send_many(4'd0, listed[index], 1);
      wait_sent();
      wait_cycles(24);
    end
    check_list("after single offers from every bank");

    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
    check_statistics(1'b1);
    listing = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Update-only offers that wait behind offers of other banks
  // --------------------------------------------------------------------------
  // A fast page owns a slot with a high count, and a slow rival of that slot
  // decrements it. Each decrement is an update-only offer of the fast page,
  // followed at once by a normal offer from the next slot of the same word.
  // A third bank streams just before, so that the bank is outside the lane,
  // and an offer of a fourth bank meets its first offer. The fast page must
  // never enter the list.
  task automatic offers_in_contention();
    page_t owner;
    page_t rival;
    page_t neighbour;
    page_t other;
    page_t filler;
    page_t streamer;
    page_t owners [$];
    int    other_bank;
    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
    counting_samples = 1'b1;
    for (int bank = 0; bank < 16; bank++) begin
      owner = counter_page(bank, random_below(256), 0, 0);
      rival = counter_page(bank, owner[11:4], 0, 1 + random_below(31));
      neighbour = counter_page(bank, owner[11:4], 1, 1 + random_below(31));
      filler = counter_page((bank + 4) % 16, random_below(256), 1, 0);
      streamer = counter_page((bank + 8) % 16, 200 + bank, 2, 1 + random_below(31));
      owners.push_back(owner);
      send_many(4'd0, owner, 80);
      for (int round = 0; round < 16; round++) begin
        other_bank = (bank + 1 + 3 * (round % 4) + round / 8) % 16;
        other = counter_page(other_bank, random_below(256), random_below(4), 1 + random_below(31));
        send_many(4'd0, streamer, 3);
        send(4'd0, {other, 15'($urandom)});
        for (int gap = 0; gap < (round / 4) % 4; gap++) begin
          send(4'd0, {filler, 15'($urandom)});
        end
        send(4'd0, {rival, 15'($urandom)});
        send(4'd0, {neighbour, 15'($urandom)});
        send(4'd0, {rival, 15'($urandom)});
        send(4'd0, {neighbour, 15'($urandom)});
      end
      wait_sent();
    end
    drain(1000);
    check_sorter_structure();
    foreach (owners[index]) begin
      counter_expect(owners[index]);
    end
    check_statistics(1'b1);
    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Offers of neighbouring banks, behind a streaming bank and on their own
  // --------------------------------------------------------------------------
  // Bank 0 streams two pages of one word in turn, so that the lane needs
  // the sorter in every cycle. Banks k and k + 1 each offer a new page at
  // count 1 in the middle of the stream, k first. Whether the two offers
  // meet the stream or each other, round robin above bank 0 sends k first.
  // Then, with the sorter idle and bank 0 granted last, k + 1 offers a
  // new page one cycle before k does, and the identical banks keep that
  // order. In both cases the list must rank the pages as the model does.
  task automatic offers_of_neighbours();
    page_t first;
    page_t second;
    page_t lower;
    page_t upper;
    int    last;
    for (int group = 0; group < 5; group++) begin
      pulse_reset(1'b1, 1'b0, 40.0, 0.0);
      counting_samples = 1'b1;
      listing = 1'b1;
      first = counter_page(0, random_below(256), 0, 1 + random_below(31));
      second = counter_page(0, first[11:4], 1, 1 + random_below(31));
      last = (3 * group + 3 < 14) ? 3 * group + 3 : 14;

      // Lower pages use words below 128 and upper pages the rest, so that
      // every new page needs a fetch in its bank
      for (int bank = 3 * group + 1; bank <= last; bank++) begin
        lower = counter_page(bank, random_below(128), random_below(4), 1 + random_below(31));
        upper = counter_page(bank + 1, 128 + random_below(128), random_below(4), 1 + random_below(31));

        // Behind the stream
        for (int turn = 0; turn < 4; turn++) begin
          send(4'd0, {first, 15'($urandom)});
          send(4'd0, {second, 15'($urandom)});
        end
        send(4'd0, {lower, 15'($urandom)});
        send(4'd0, {upper, 15'($urandom)});
        for (int turn = 0; turn < 8; turn++) begin
          send(4'd0, {first, 15'($urandom)});
          send(4'd0, {second, 15'($urandom)});
        end
        wait_sent();
        drain(200);
        wait_cycles(30);

        // On their own, after a grant to bank 0
        lower[11:4] = lower[11:4] ^ 8'h40;
        upper[11:4] = upper[11:4] ^ 8'h40;
        send(4'd0, {first, 15'($urandom)});
        wait_sent();
        drain(200);
        wait_cycles(30);
        send(4'd0, {upper, 15'($urandom)});
        send(4'd0, {lower, 15'($urandom)});
        wait_sent();
        drain(200);
        wait_cycles(30);
      end
      check_list($sformatf("after offers of banks %0d to %0d", 3 * group + 1, last + 1));
    end
    listing = 1'b0;
    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Offers of one bank two cycles apart
  // --------------------------------------------------------------------------
  // Each bank takes four new pages from two fresh words in turn, one slot
  // each, so that every sample is a load. The operation behind the first
  // waits a cycle for its fetch while a sample of another slot stands at
  // the queue head, and the offers leave two cycles apart, so every offer
  // after the first meets the collector slot still full and the bank's
  // offer buffer empty. Slots 3, 0, 2 and 1 set and clear both slot bits of
  // the offered page. Four banks fill the list, which must match the model.
  task automatic offers_two_cycles_apart();
    page_t pages [$];
    int    first_word;
    int    second_word;
    for (int group = 0; group < 4; group++) begin
      pulse_reset(1'b1, 1'b0, 40.0, 0.0);
      counting_samples = 1'b1;
      listing = 1'b1;
      for (int bank = 4 * group; bank < 4 * group + 4; bank++) begin
        first_word = random_below(256);
        second_word = (first_word + 1 + random_below(255)) % 256;
        pages.delete();
        pages.push_back(counter_page(bank, first_word, 3, 1 + random_below(31)));
        pages.push_back(counter_page(bank, second_word, 0, 1 + random_below(31)));
        pages.push_back(counter_page(bank, first_word, 2, 1 + random_below(31)));
        pages.push_back(counter_page(bank, second_word, 1, 1 + random_below(31)));
        foreach (pages[index]) begin
          send(4'd0, {pages[index], 15'($urandom)});
        end
        wait_sent();
        drain(200);
      end
      check_list($sformatf("after offers two cycles apart in banks %0d to %0d", 4 * group, 4 * group + 3));
    end
    listing = 1'b0;
    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // Every index of the list against the model
  task automatic check_list(input string phase);
    bit [31:0] entry;
    for (int index = 0; index < LIST_DEPTH; index++) begin
      register_write(REG_SORTER_INDEX, 32'(index));
      register_read(REG_SORTER_ENTRY, entry);
      if (entry !== sorted.entry(index)) begin
        fail($sformatf("sorted list entry %0d reads 0x%08h %s, expected 0x%08h", index, entry, phase, sorted.entry(index)));
      end
    end
  endtask

  task automatic check_writable(input bit [15:0] address, input bit [31:0] mask);
    register_write(address, 32'hFFFF_FFFF);
    register_expect(address, mask, 32'hFFFF_FFFF);
    register_write(address, 32'hA5A5_5A5A);
    register_expect(address, 32'hA5A5_5A5A & mask, 32'hFFFF_FFFF);
    register_write(address, 32'h0);
    register_expect(address, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic check_window_entry(input int index, input page_t page, input int count);
    bit [31:0] entry;
    register_write(REG_SORTER_INDEX, 32'(index));
    register_read(REG_SORTER_ENTRY, entry);
    if (count < 0) begin
      if (entry[31]) begin
        fail($sformatf("sorted list entry %0d holds %s, expected empty", index, page_text(entry[28:10])));
      end
      return;
    end
    if (!entry[31] || entry[28:10] != page || int'(entry[9:0]) != count) begin
      fail($sformatf("sorted list entry %0d reads 0x%08h, expected %s at count %0d", index, entry, page_text(page), count));
    end
  endtask

  // One access in N is sampled at a phase that is not specified
  function automatic void check_ratio(bit [31:0] samples, int ratio);
    longint taken;
    taken = headers_taken - ratio_base;
    ratio_base = headers_taken;
    if (longint'(samples) < taken / ratio || longint'(samples) > taken / ratio + 1) begin
      fail($sformatf("%0d samples for %0d headers at a ratio of %0d", samples, taken, ratio));
    end
  endfunction

  task automatic run_uniform_burst(input int length);
    ratio_base = headers_taken;
    host_pattern = HOST_UNIFORM;
    host_busy_percent = 100;
    wait_cycles(length);
    drain(1000);
  endtask

  // --------------------------------------------------------------------------
  // errors: single and double errors, scrub, poison, abandoned candidate
  // --------------------------------------------------------------------------
  task automatic run_errors();
    bit [10:0] set;
    bit [10:0] candidate_set;
    page_t     candidate;
    bit [38:0] mask;
    int        corrected;
    bit [31:0] value;
    start_run();
    poison_by_holder();
    set = 11'($urandom);
    corrected = 0;

    // Single error on an identity entry: corrected, then scrubbed once
    test_write(set, 2'd1, 8'd1, single_bit_mask());
    lookup_spaced(set_page(set, 1));
    scrub_expected(set, 2'd1);
    corrected++;
    lookup_spaced(set_page(set, 1));
    lookup_spaced(set_page(set, 0));
    register_expect(REG_STAT_CORRECTED, 32'(corrected), 32'hFFFF_FFFF);

    // Single error on a displaced entry: page 0x20 takes frame 2
    test_write(set, 2'd2, 8'h20, single_bit_mask());
    lookup_spaced(set_page(set, 8'h20));
    scrub_expected(set, 2'd2);
    corrected++;
    lookup_spaced(set_page(set, 2));
    lookup_spaced(set_page(set, 8'h20));
    register_expect(REG_STAT_CORRECTED, 32'(corrected), 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);

    // Double error on way 3: a correct match is trusted, tag 2 follows its
    // own way to slow page 0x20, and tags 3 and 0x41 go home with poison
    test_write(set, 2'd3, 8'd3, double_bit_mask());
    lookup_spaced(set_page(set, 3));
    lookup_spaced(set_page(set, 8'h20));
    lookup_spaced(set_page(set, 8'h41));
    lookup_spaced(set_page(set, 2));
    lookup_spaced(set_page(set, 1));
    lookup_spaced(set_page(set, 0));
    register_expect(REG_STAT_UNCORRECTABLE, 32'(uncorrectable_lookups), 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h0000_0201, 32'hFFFF_FFFF);
    register_expect(REG_ERROR_SET, {1'b1, 20'd0, set}, 32'hFFFF_FFFF);
    register_expect(REG_STAT_CORRECTED, 32'(corrected), 32'hFFFF_FFFF);

    // One lookup that meets a corrected and an uncorrectable entry
    test_write(set, 2'd0, 8'd0, single_bit_mask());
    lookup_spaced(set_page(set, 0));
    scrub_expected(set, 2'd0);
    corrected++;
    register_expect(REG_STAT_CORRECTED, 32'(corrected), 32'hFFFF_FFFF);
    register_expect(REG_STAT_UNCORRECTABLE, 32'(uncorrectable_lookups), 32'hFFFF_FFFF);

    // STATUS[9] and ERROR_SET clear together and set again
    register_write(REG_STATUS, 32'h0000_0200);
    register_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    register_expect(REG_ERROR_SET, 32'h0, 32'hFFFF_FFFF);
    lookup_spaced(set_page(set, 8'h77));
    register_expect(REG_STATUS, 32'h0000_0201, 32'hFFFF_FFFF);
    register_expect(REG_ERROR_SET, {1'b1, 20'd0, set}, 32'hFFFF_FFFF);
    register_write(REG_STATUS, 32'h0000_0200);

    // Repair the set
    test_write(set, 2'd3, 8'd3, 39'h0);
    test_write(set, 2'd2, 8'd2, 39'h0);
    lookup_spaced(set_page(set, 3));
    lookup_spaced(set_page(set, 8'h20));
    register_expect(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);

    // Double error in a candidate's set: the candidate is abandoned and no
    // swap starts there
    candidate_set = set ^ 11'h400;
    candidate = set_page(candidate_set, 8'h50 + random_below(64));
    test_write(candidate_set, 2'd1, 8'd1, double_bit_mask());
    register_write(REG_PROMOTE_THRESHOLD, 32'd40);
    register_write(REG_CONTROL, 32'h3);
    register_refused(1'b1, REG_TEST_COMMAND, 32'h1);
    swaps_forbidden = 1'b1;
    read_percent = 100;
    full_percent = 0;
    partial_percent = 0;
    hot_page = candidate;
    hot_line_percent = 0;
    host_busy_percent = 50;
    host_pattern = HOST_HOT;
    wait_cycles(600);
    host_pattern = HOST_IDLE;
    drain(2000);
    wait_cycles(2000);
    register_read(REG_STAT_ABANDONED, value);
    if (value == 0) begin
      fail("no candidate was abandoned in a set with an uncorrectable entry");
    end
    register_expect(REG_STATUS, 32'h0000_0301, 32'hFFFF_FFFF);
    register_write(REG_STATUS, 32'h0000_0100);
    register_expect(REG_STATUS, 32'h0000_0201, 32'hFFFF_FFFF);
    register_expect(REG_STAT_UNCORRECTABLE, 32'(uncorrectable_lookups), 32'hFFFF_FFFF);
    register_expect(REG_STAT_PROMOTIONS, 32'h0, 32'hFFFF_FFFF);
    register_write(REG_CONTROL, 32'h2);
    check_statistics(1'b1);
    check_table_write_cycles();
    broken_set_candidate(set ^ 11'h200, candidate_set);
  endtask

  // Ways 0 and 1 of a set hold each other's page, written by test commands.
  // Every occupant is cold, so way 0 is the victim, and restoring it would
  // put tag 0 in a second way. The check before the first swap must abandon
  // the candidate with no copy request.
  task automatic broken_set_candidate(input bit [10:0] set, input bit [10:0] damaged_set);
    page_t     candidate;
    bit [31:0] abandoned;
    bit [31:0] value;
    bit [31:0] entry;

    // Abandon the earlier candidate once more, so that it leaves the list
    register_write(REG_CONTROL, 32'h3);
    lookup_spaced(set_page(damaged_set, 8'hC0));
    register_write(REG_CONTROL, 32'h2);

    test_write(set, 2'd0, 8'd1, 39'h0);
    test_write(set, 2'd1, 8'd0, 39'h0);
    register_write(REG_STATUS, 32'h0000_0100);
    register_read(REG_STAT_ABANDONED, abandoned);

    // Hot candidate, captured by its own lookups
    candidate = set_page(set, 8'h50 + random_below(64));
    register_write(REG_CONTROL, 32'h3);
    hot_page = candidate;
    host_pattern = HOST_HOT;
    wait_cycles(600);
    host_pattern = HOST_IDLE;
    drain(2000);
    wait_cycles(2000);

    // One more lookup of the set removes the candidate if it was offered
    // again after its last abandon
    lookup_spaced(set_page(set, 8'hC0));
    register_read(REG_STAT_ABANDONED, value);
    if (value <= abandoned) begin
      fail($sformatf("candidate %s in a set whose ways 0 and 1 are crossed was not abandoned", page_text(candidate)));
    end
    register_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0102);
    register_expect(REG_STAT_PROMOTIONS, 32'h0, 32'hFFFF_FFFF);
    for (int index = 0; index < LIST_DEPTH; index++) begin
      register_write(REG_SORTER_INDEX, 32'(index));
      register_read(REG_SORTER_ENTRY, entry);
      if (entry[31] && entry[28:10] == candidate) begin
        fail($sformatf("abandoned candidate %s is still listed at entry %0d", page_text(candidate), index));
      end
    end
    register_write(REG_CONTROL, 32'h2);
    check_statistics(1'b1);
    check_table_write_cycles();
  endtask

  // Set 0x645 holds tag 240 in way 3 and a double error in way 1. Only way 3
  // can hold tag 3, so page 0x01e45 follows it to slow page {240, S} with no
  // poison, and a write there must leave frame {S, 3} to page 240. Tag 1
  // meets its own damaged way and tag 0x9C no match, so both go home with
  // poison.
  task automatic poison_by_holder();
    bit [10:0]  set;
    host_line_t line;
    bit [63:0]  read_header;
    bit [23:0]  read_request;
    set = 11'h645;
    line = {19'h01E45, 15'h6D21};
    test_write(set, 2'd3, 8'd240, 39'h0);
    test_write(set, 2'd1, 8'd1, double_bit_mask());

    // Read, full-line write, partial write and read of the tag 3 page
    read_header = make_header(4'd0, line, 24'h36F0F8);
    read_request = header_request(read_header);
    watched_header[read_request] = '0;
    directed_headers.push_back(read_header);
    send(4'd1, line);
    send(4'd2, line);
    send(4'd0, line);
    wait_sent();
    drain(200);
    if (watched_header[read_request] !== 64'h0F0F_88F0_C8BB_484D) begin
      fail($sformatf("read of %s line %0d left as %016h, expected 0f0f88f0c8bb484d", page_text(line[33:15]), line[14:0], watched_header[read_request]));
    end
    watched_header.delete(read_request);
    if (fabric.read(slow_address(8'd240, set, line[14:0])) != model.expected(line)) begin
      fail($sformatf("writes to %s line %0d did not land in slow page 240/%0d", page_text(line[33:15]), line[14:0], set));
    end
    if (fabric.read(fast_address(set, 2'd3, line[14:0])) != model.expected({set_page(set, 240), line[14:0]})) begin
      fail($sformatf("writes to %s line %0d reached fast frame %0d/3, which holds tag 240", page_text(line[33:15]), line[14:0], set));
    end

    // Own way damaged, then no match
    lookup_spaced(set_page(set, 1));
    lookup_spaced(set_page(set, 8'h9C));

    // Repair the set and clear STATUS[9]
    test_write(set, 2'd1, 8'd1, 39'h0);
    test_write(set, 2'd3, 8'd3, 39'h0);
    register_write(REG_STATUS, 32'h0000_0200);
  endtask

  function automatic bit [38:0] single_bit_mask();
    return 39'(1) << random_below(39);
  endfunction

  function automatic bit [38:0] double_bit_mask();
    int first;
    int second;
    first = random_below(39);
    second = (first + 1 + random_below(38)) % 39;
    return (39'(1) << first) | (39'(1) << second);
  endfunction

  // One read, alone in the pipeline, so that its scrub lands before the next
  task automatic lookup_spaced(input page_t page);
    send(4'd0, {page, 15'($urandom)});
    wait_sent();
    wait_cycles(40);
  endtask

  function automatic void scrub_expected(bit [10:0] set, bit [1:0] way);
    model.entry_error[set][way] = 0;
    table_writes_expected++;
  endfunction

  // Every table write costs exactly one host_req_ready cycle
  function automatic void check_table_write_cycles();
    if (ready_low_cycles != table_writes_expected) begin
      fail($sformatf("host_req_ready was low for %0d cycles after initialization, expected %0d table writes", ready_low_cycles, table_writes_expected));
    end
    note($sformatf("host_req_ready low for %0d cycles, one per table write", ready_low_cycles));
  endfunction

  // --------------------------------------------------------------------------
  // epoch: shortest epoch with one bank saturated by two alternating words
  // --------------------------------------------------------------------------
  task automatic run_epoch();
    int        bank;
    int        clock_bank;
    int        other_bank;
    int        first_word;
    int        second_word;
    int        first_slot;
    int        second_slot;
    int        word;
    page_t     clock_page;
    page_t     hot_first;
    page_t     hot_second;
    page_t     probes [$];
    int        word_probes [$];
    int        probe_counts [$];
    page_t     fast_probes [$];
    int        fast_counts [$];
    page_t     used [$];
    page_t     empty_pages [$];
    bit [4:0]  tag;
    int        count;
    int        previous;
    longint    poll_start;
    longint    previous_start;
    longint    preload_end;
    longint    saturate_start;
    longint    restart_start;
    int        tries;
    bit [31:0] entry;
    start_run();
    register_write(REG_EPOCH_LENGTH, 32'd1000);
    register_expect(REG_EPOCH_LENGTH, 32'd1000, 32'hFFFF_FFFF);

    // Slots: two hot words in one bank, probes around them and elsewhere
    bank = random_below(16);
    clock_bank = bank ^ 8;
    first_word = random_below(256);
    second_word = (first_word + 1 + random_below(254)) % 256;
    first_slot = random_below(4);
    second_slot = random_below(4);
    clock_page = counter_page(clock_bank, random_below(256), random_below(4), 1 + random_below(31));
    hot_first = counter_page(bank, first_word, first_slot, 1 + random_below(31));
    hot_second = counter_page(bank, second_word, second_slot, 1 + random_below(31));
    for (int slot = 0; slot < 4; slot++) begin
      if (slot != first_slot) begin
        probes.push_back(counter_page(bank, first_word, slot, 1 + random_below(31)));
      end
      if (slot != second_slot) begin
        probes.push_back(counter_page(bank, second_word, slot, 1 + random_below(31)));
      end
    end
    for (int index = 0; index < 3; index++) begin
      word = (second_word + 1 + 7 * index) % 256;
      if (word == first_word) begin
        word = (word + 3) % 256;
      end
      probes.push_back(counter_page(bank, word, random_below(4), 1 + random_below(31)));
      word_probes.push_back(probes.size() - 1);
      empty_pages.push_back(counter_page(bank, (word + 128) % 256 == first_word ? (word + 129) % 256 : (word + 128) % 256, random_below(4), 1 + random_below(31)));
    end
    // Every probe, the clock page and both hot pages fit in the list
    for (int index = 0; index < LIST_DEPTH - 12 && index < 5; index++) begin
      other_bank = (bank + 1 + index) % 16;
      if (other_bank == clock_bank) begin
        other_bank = (bank + 7) % 16;
      end
      probes.push_back(counter_page(other_bank, random_below(256), random_below(4), 1 + random_below(31)));
    end
    foreach (probes[index]) begin
      probe_counts.push_back(10 + random_below(150));
    end

    // Two fast-tier probes in every bank, counted but never offered, each in
    // a word that no other page of its bank uses. The second is loaded last
    // and stays the held word, so the first lies in the SRAM through every
    // sweep. Its count still reads nonzero after five halvings.
    used = probes;
    used.push_back(clock_page);
    used.push_back(hot_first);
    used.push_back(hot_second);
    foreach (empty_pages[index]) begin
      used.push_back(empty_pages[index]);
    end
    for (int probe_bank = 0; probe_bank < 16; probe_bank++) begin
      for (int held = 0; held < 2; held++) begin
        word = random_below(256);
        while (word_used(counter_page(probe_bank, word, 0, 0), used)) begin
          word = (word + 1) % 256;
        end
        fast_probes.push_back(counter_page(probe_bank, word, random_below(2), 0));
        fast_counts.push_back(held ? 1 + random_below(8) : 40 + random_below(70));
        used.push_back(fast_probes[fast_probes.size() - 1]);
      end
    end
    read_percent = 100;
    full_percent = 0;
    partial_percent = 0;

    // Find the tick from the clock page's count
    send_many(4'd0, clock_page, 600);
    wait_sent();
    wait_cycles(20);
    previous_start = cycle;
    counter_read(clock_page, tag, previous);
    while (1) begin
      poll_start = cycle;
      counter_read(clock_page, tag, count);
      if (count < previous) begin
        break;
      end
      previous = count;
      previous_start = poll_start;
      if (cycle > init_cycle + 5 * EPOCH_MINIMUM) begin
        fail("no epoch tick seen after EPOCH_LENGTH was set to its minimum");
      end
    end
    // The first tick falls one epoch after ready rose, and the length written
    // early in that epoch applies to it
    tick_first = init_cycle + EPOCH_MINIMUM;
    tick_margin = TICK_TOLERANCE;
    if (tick_first + tick_margin < previous_start || tick_first - tick_margin > cycle) begin
      fail($sformatf("counts halved between cycles %0d and %0d, the first tick is due at %0d", previous_start, cycle, tick_first));
    end
    note($sformatf("epoch tick at cycle %0d, seen between %0d and %0d", tick_first, previous_start, cycle));

    // Preload the probes between two ticks, clear of the sample path
    wait_cycles(int'(tick_first + 40 - cycle));
    foreach (probes[index]) begin
      send_many(4'd0, probes[index], probe_counts[index]);
    end
    foreach (fast_probes[index]) begin
      send_many(4'd0, fast_probes[index], fast_counts[index]);
    end
    wait_sent();
    wait_cycles(12);
    preload_end = cycle;
    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
    if (preload_end + 40 > tick_first + EPOCH_MINIMUM) begin
      fail("bench: probe preload did not fit between two ticks");
    end

    // Saturate the bank over three ticks
    host_pages.delete();
    host_pages.push_back(hot_first);
    host_pages.push_back(hot_second);
    host_page_index = 0;
    hot_line = 15'($urandom);
    host_busy_percent = 100;
    host_pattern = HOST_PAGES;
    saturate_start = cycle;
    wait_cycles(EPOCH_MINIMUM / 2);

    // A counter read of the saturated bank waits for a free port cycle, so
    // a second COUNT_PAGE write meets the first read still out
    register_write(REG_COUNT_PAGE, {13'd0, probes[word_probes[0]]});
    restart_start = cycle;
    register_write(REG_COUNT_PAGE, {13'd0, probes[word_probes[1]]});
    wait_cycles(int'(saturate_start + 3 * EPOCH_MINIMUM + random_below(1000) - cycle));
    host_pattern = HOST_IDLE;
    drain(2000);

    // The answer belongs to the page written last
    tries = 0;
    do begin
      register_read(REG_COUNT_RESULT, entry);
      tries++;
      if (tries > 20) begin
        fail($sformatf("COUNT_RESULT not done for %s after a second COUNT_PAGE write", page_text(probes[word_probes[1]])));
      end
    end while (!entry[31]);
    check_halved(probes[word_probes[1]], entry[14:10], entry[9:0], probe_counts[word_probes[1]], preload_end, restart_start, cycle);

    // Every probe halved once per tick since the preload
    foreach (probes[index]) begin
      poll_start = cycle;
      counter_read(probes[index], tag, count);
      check_halved(probes[index], tag, count, probe_counts[index], preload_end, poll_start, cycle);
    end
    foreach (fast_probes[index]) begin
      poll_start = cycle;
      counter_read(fast_probes[index], tag, count);
      check_halved(fast_probes[index], tag, count, fast_counts[index], preload_end, poll_start, cycle);
    end
    foreach (empty_pages[index]) begin
      counter_read(empty_pages[index], tag, count);
      if (tag != 0 || count != 0) begin
        fail($sformatf("untouched counter slot of %s reads tag %0d count %0d", page_text(empty_pages[index]), tag, count));
      end
    end
    counter_read(hot_first, tag, count);
    if (tag != hot_first[18:14] || count == 0) begin
      fail($sformatf("hot %s reads tag %0d count %0d", page_text(hot_first), tag, count));
    end
    counter_read(hot_second, tag, count);
    if (tag != hot_second[18:14] || count == 0) begin
      fail($sformatf("hot %s reads tag %0d count %0d", page_text(hot_second), tag, count));
    end

    // The list halves with the counters
    check_sorter_structure();
    for (int position = 0; position < LIST_DEPTH; position++) begin
      poll_start = cycle;
      register_write(REG_SORTER_INDEX, 32'(position));
      register_read(REG_SORTER_ENTRY, entry);
      foreach (probes[index]) begin
        if (entry[31] && entry[28:10] == probes[index]) begin
          check_halved(probes[index], probes[index][18:14], entry[9:0], probe_counts[index], preload_end, poll_start, cycle);
          probe_counts[index] = -1;
        end
      end
    end
    foreach (probes[index]) begin
      if (probe_counts[index] >= 0) begin
        fail($sformatf("probe %s is missing from the sorted list", page_text(probes[index])));
      end
    end
    check_statistics(1'b1);
    register_read(REG_STAT_DROPS, entry);
    note($sformatf("%0d samples dropped in the saturated bank", entry));
    samples_across_ticks();
  endtask

  // --------------------------------------------------------------------------
  // Samples that meet a tick, spread over the banks and in one bank
  // --------------------------------------------------------------------------
  // Every slot of one held word per bank stands at tag 0 and count 0 when an
  // epoch starts, so a sample of tag 0 leaves 0 there if it is counted
  // before the halving and 1 if after. Ticks are exactly one epoch apart,
  // so the first host cycle whose sample is counted after a tick keeps its
  // distance to every later tick. The second tick finds it from samples
  // spread over all banks, one every 16 cycles in each. At each tick from
  // the fourth on, one bank takes the slots of its word in four
  // consecutive cycles across that point, so that two of its samples are
  // still waiting when the tick comes. Each sample is judged by the cycle
  // in which the host port took it.
  task automatic samples_across_ticks();
    page_t    held [16];
    page_t    page;
    longint   tick;
    longint   sent;
    longint   delay;
    longint   last_before;
    longint   first_after;
    longint   offset;
    int       lowest;
    int       highest;
    int       middle;
    int       boundary;
    int       early;
    int       expected;
    bit [4:0] tag;
    int       count;
    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
    register_write(REG_EPOCH_LENGTH, 32'(EPOCH_MINIMUM));
    for (int bank = 0; bank < 16; bank++) begin
      held[bank] = counter_page(bank, random_below(256), 0, 0);
      send(4'd0, {held[bank], 15'($urandom)});
    end
    wait_sent();

    // The second tick against samples of every bank in turn
    tick = init_cycle + 2 * EPOCH_MINIMUM;
    if (cycle + 100 > tick - TICK_LEAD) begin
      fail("bench: the held words were not loaded before the second tick");
    end
    wait_cycles(int'(tick - TICK_LEAD - cycle));
    sent = cycle;
    take_cycles.delete();
    recording_takes = 1'b1;
    for (int index = 0; index < 64; index++) begin
      send(4'd0, {spread_page(held, index), 15'($urandom)});
    end
    wait_sent();
    recording_takes = 1'b0;
    drain(200);
    lowest = 0;
    highest = 64;
    while (lowest < highest) begin
      middle = (lowest + highest) / 2;
      counter_read(spread_page(held, middle), tag, count);
      if (tag != 0 || count > 1) begin
        fail($sformatf("%s reads tag %0d count %0d after one sample of tag 0 at a tick", page_text(spread_page(held, middle)), tag, count));
      end
      if (count == 0) begin
        lowest = middle + 1;
      end else begin
        highest = middle;
      end
    end
    boundary = lowest;
    if (boundary < 2 || boundary > 62 || take_cycles.size() != 64) begin
      fail($sformatf("bench: %0d of 64 samples around the second tick were counted before it", boundary));
    end
    delay = take_cycles[0] - sent;
    last_before = take_cycles[boundary - 1] - tick;
    first_after = take_cycles[boundary] - tick;
    if (cycle + 100 > tick + EPOCH_MINIMUM) begin
      fail("bench: the samples around the second tick were not read before the third");
    end
    note($sformatf("samples taken up to %0d cycles from a tick are counted before it, from %0d after it", last_before, first_after));

    // One bank at each later tick, two samples on either side
    for (int bank = 0; bank < 16; bank++) begin
      tick = init_cycle + (4 + bank) * EPOCH_MINIMUM;
      wait_cycles(int'(tick + last_before - 1 - delay - cycle));
      take_cycles.delete();
      recording_takes = 1'b1;
      for (int slot = 0; slot < 4; slot++) begin
        page = held[bank];
        page[13:12] = 2'(slot);
        send(4'd0, {page, 15'($urandom)});
      end
      wait_sent();
      recording_takes = 1'b0;
      drain(200);
      early = 0;
      foreach (take_cycles[index]) begin
        if (take_cycles[index] - tick <= last_before) begin
          early++;
        end else if (take_cycles[index] - tick < first_after) begin
          fail($sformatf("bench: a sample taken %0d cycles from a tick falls between the samples counted before and after it", take_cycles[index] - tick));
        end
      end
      if (early < 2 || early > 3 || take_cycles.size() != 4) begin
        fail($sformatf("bench: %0d of bank %0d's samples were taken before the tick, expected 2 or 3 of 4", early, bank));
      end
      for (int slot = 0; slot < 4; slot++) begin
        page = held[bank];
        page[13:12] = 2'(slot);
        offset = take_cycles[slot] - tick;
        expected = (offset <= last_before) ? 0 : 1;
        counter_read(page, tag, count);
        if (tag != 0 || count != expected) begin
          fail($sformatf("bank %0d streaming across a tick: the sample taken %0d cycles from it left count %0d, expected %0d", bank, offset, count, expected));
        end
      end
      if (cycle + 100 > tick + EPOCH_MINIMUM + last_before - 1 - delay) begin
        fail("bench: a streaming bank was not read back before the next tick");
      end
    end
  endtask

  // Sample number index of the spread: banks in turn, then slots
  function automatic page_t spread_page(page_t held [16], int index);
    page_t page;
    page = held[index % 16];
    page[13:12] = 2'(index / 16);
    return page;
  endfunction

  function automatic bit word_used(page_t page, page_t pages [$]);
    foreach (pages[index]) begin
      if (pages[index][11:0] == page[11:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A count preloaded before a tick and read later is halved once per tick
  function automatic void check_halved(page_t page, bit [4:0] tag, int count, int preload, longint loaded, longint read_start, longint read_end);
    int fewest;
    int most;
    longint tick;
    fewest = 0;
    most = 0;
    tick = tick_first + EPOCH_MINIMUM;
    while (tick - tick_margin <= read_end) begin
      if (tick > loaded) begin
        most++;
        if (tick + tick_margin < read_start) begin
          fewest++;
        end
      end
      tick += EPOCH_MINIMUM;
    end
    if (trace) begin
      note($sformatf("%s count %0d from %0d, %0d to %0d ticks", page_text(page), count, preload, fewest, most));
    end
    if (tag != page[18:14]) begin
      fail($sformatf("counter of %s reads tag %0d, expected %0d", page_text(page), tag, page[18:14]));
    end
    for (int ticks = fewest; ticks <= most; ticks++) begin
      if (count == (preload >> ticks)) begin
        return;
      end
    end
    fail($sformatf("count of %s is %0d; %0d halved %0d to %0d times gives %0d to %0d", page_text(page), count, preload, fewest, most, preload >> most, preload >> fewest));
  endfunction

  // --------------------------------------------------------------------------
  // epoch_starve: halvings of a bank whose offers wait behind the lane
  // --------------------------------------------------------------------------
  // Bank c alternates two pages of one word, so it holds the lane and offers
  // a new page in every cycle. Bank b has offers waiting from just before
  // tick 1 and then no traffic. Its swept pages, preloaded to 64, must read
  // 16 after tick 2 whether the stream ends before tick 2 (case 1, a sweep
  // cut short by the next flip) or runs past it (case 2, a tick lost).
  task automatic run_epoch_starve();
    start_run();
    starve_sweep_cut();
    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
    starve_tick_lost();
  endtask

  // Case 1: the stream ends 40 to 300 cycles before tick 2
  task automatic starve_sweep_cut();
    page_t  swept [$];
    longint first_tick;
    int     length;
    int     stream_end;
    stream_end = -(40 + random_below(261));
    starve_traffic(1, stream_end, swept, first_tick, length);
    wait_sent();
    starve_takes(1, first_tick, first_tick + length + stream_end);
    wait_edge(first_tick + length + 100);
    starve_read_swept(1, swept, first_tick + 2 * length);
  endtask

  // Case 2: the stream ends 20 to 620 cycles after tick 2, and one swept
  // page is read while it may still run. A COUNT_PAGE write first seen more
  // than 360 cycles after tick 2 must return the count halved by it.
  task automatic starve_tick_lost();
    page_t    swept [$];
    page_t    page;
    longint   first_tick;
    longint   second_tick;
    int       length;
    int       stream_end;
    int       choices;
    realtime  tick_time;
    realtime  management_period;
    realtime  seen;
    bit [4:0] tag;
    int       count;
    string    state;
    stream_end = 20 + random_below(601);
    starve_traffic(2, stream_end, swept, first_tick, length);
    second_tick = first_tick + length;

    // Read bound
    wait_edge(second_tick + 300);
    tick_time = $realtime - core_period / 4.0 - 300.0 * core_period;
    @(posedge mgmt_clk);
    seen = $realtime;
    @(posedge mgmt_clk);
    management_period = $realtime - seen;
    seen = $realtime;
    while (seen < tick_time + 361.0 * core_period) begin
      seen += management_period;
    end
    choices = 0;
    while (seen + choices * management_period <= tick_time + 400.0 * core_period) begin
      choices++;
    end
    seen += random_below(choices) * management_period;
    page = swept[random_below(swept.size())];

    // The access raises mgmt_req at the management edge before the one
    // that first sees it
    #(seen - 1.5 * management_period - $realtime);
    counter_read(page, tag, count);
    state = (stream_end > (seen - tick_time) / core_period) ? "running" : "ended";
    note($sformatf("case 2: %s of bank %0d word %0d first seen %0.2f cycles after tick 2 reads counter tag %0d count %0d, stream %s", page_text(page), page[3:0], page[11:4], (seen - tick_time) / core_period, tag, count, state));
    if (tag != page[18:14] || count != 16) begin
      fail($sformatf("case 2: %s of bank %0d word %0d first seen %0.2f cycles after tick 2 reads counter tag %0d count %0d, due counter tag %0d count 16", page_text(page), page[3:0], page[11:4], (seen - tick_time) / core_period, tag, count, page[18:14]));
    end

    wait_sent();
    starve_takes(2, first_tick, second_tick + stream_end);
    if (cycle < second_tick + stream_end + 100) begin
      wait_edge(second_tick + stream_end + 100);
    end
    starve_read_swept(2, swept, first_tick + 2 * length);
  endtask

  // Set-up and host traffic of both cases. Returns with the headers of
  // bank c's last stream queued, which ends stream_end cycles after tick 2.
  task automatic starve_traffic(input int number, input int stream_end, output page_t swept [$], output longint first_tick, output int length);
    int    bank;
    int    lane_bank;
    int    word;
    int    slot;
    int    first_word;
    int    second_word;
    int    lead;
    int    slow_length;
    int    pages;
    int    start;
    int    span;
    int    offset;
    page_t stream_first;
    page_t stream_second;
    page_t fast_first;
    page_t fast_second;
    page_t slow_first;
    page_t slow_second;
    page_t page;
    string words;
    length = EPOCH_MINIMUM + random_below(1000);
    register_write(REG_SAMPLE_RATIO, 32'd1);
    register_write(REG_CONTROL, 32'h2);
    register_write(REG_EPOCH_LENGTH, 32'(length));
    first_tick = init_cycle + length;

    // Pages
    bank = random_below(16);
    lane_bank = (bank + 1 + random_below(15)) % 16;
    word = random_below(256);
    slot = random_below(4);
    stream_first = counter_page(lane_bank, word, slot, 1 + random_below(31));
    stream_second = counter_page(lane_bank, word, (slot + 1 + random_below(3)) % 4, 1 + random_below(31));
    first_word = random_below(256);
    second_word = (first_word + 1 + random_below(255)) % 256;
    fast_first = counter_page(bank, first_word, random_below(2), 0);
    fast_second = counter_page(bank, second_word, random_below(2), 0);
    slow_first = counter_page(bank, first_word, (fast_first[13:12] + 1 + random_below(3)) % 4, 1 + random_below(31));
    slow_second = counter_page(bank, second_word, (fast_second[13:12] + 1 + random_below(3)) % 4, 1 + random_below(31));
    lead = 8 + random_below(9);
    slow_length = 8 + random_below(9);

    // One swept page in each of 10 to 12 equal parts of bank b, so that
    // some lie beyond any word that a cut sweep can reach
    pages = 10 + random_below(3);
    swept.delete();
    words = "";
    for (int index = 0; index < pages; index++) begin
      start = index * 256 / pages;
      span = (index + 1) * 256 / pages - start;
      offset = random_below(span);
      while (start + offset == first_word || start + offset == second_word) begin
        offset = (offset + 1) % span;
      end
      swept.push_back(counter_page(bank, start + offset, random_below(4), 1 + random_below(31)));
      words = $sformatf("%s %0d", words, start + offset);
    end
    note($sformatf("case %0d: epoch %0d, bank b %0d (words %0d and %0d), bank c %0d (word %0d), slow pages %0d cycles to %0d before tick 1, stream end %0d cycles from tick 2, swept words%s",
                   number, length, bank, first_word, second_word, lane_bank, stream_first[11:4], slow_length, lead, stream_end, words));

    // Preload
    foreach (swept[index]) begin
      send_many(4'd0, swept[index], 64);
    end
    wait_sent();
    drain(200);
    register_expect(REG_STAT_DROPS, 32'h0, 32'hFFFF_FFFF);
    if (cycle + 100 > first_tick - 380) begin
      fail($sformatf("bench: case %0d preload ended at cycle %0d, too close to tick 1 at %0d", number, cycle, first_tick));
    end

    // Bank c takes the lane
    take_cycles.delete();
    recording_takes = 1'b1;
    wait_edge(first_tick - 382);
    for (longint at = -380; at < -250; at++) begin
      send(4'd0, {(at % 2 == 0) ? stream_first : stream_second, 15'($urandom)});
    end

    // Bank b's offers behind the stream
    wait_edge(first_tick - 202);
    for (longint at = -200; at <= length + stream_end; at++) begin
      if (at < -lead - slow_length) begin
        page = (at % 2 == 0) ? fast_first : fast_second;
      end else if (at < -lead) begin
        page = (at % 2 == 0) ? slow_first : slow_second;
      end else begin
        page = (at % 2 == 0) ? stream_first : stream_second;
      end
      send(4'd0, {page, 15'($urandom)});
    end
  endtask

  // Every header of the two streams taken at its planned edge
  function automatic void starve_takes(int number, longint first_tick, longint last_take);
    recording_takes = 1'b0;
    if (take_cycles.size() != 130 + last_take - first_tick + 201 || take_cycles[0] != first_tick - 380 || take_cycles[129] != first_tick - 251
        || take_cycles[130] != first_tick - 200 || take_cycles[take_cycles.size() - 1] != last_take) begin
      fail($sformatf("bench: case %0d took %0d headers from cycle %0d to %0d, planned from %0d to %0d with a gap", number, take_cycles.size(), take_cycles[0], take_cycles[take_cycles.size() - 1], first_tick - 380, last_take));
    end
  endfunction

  // Swept pages, 64 halved at ticks 1 and 2
  task automatic starve_read_swept(input int number, input page_t swept [$], input longint third_tick);
    bit [4:0] tag;
    int       count;
    int       halved;
    halved = 0;
    foreach (swept[index]) begin
      counter_read(swept[index], tag, count);
      if (tag != swept[index][18:14] || count != 16) begin
        fail($sformatf("case %0d: %s of bank %0d word %0d reads counter tag %0d count %0d, due counter tag %0d count 16", number, page_text(swept[index]), swept[index][3:0], swept[index][11:4], tag, count, swept[index][18:14]));
      end else begin
        halved++;
      end
    end
    if (cycle + 1000 > third_tick) begin
      fail($sformatf("bench: case %0d reads ended at cycle %0d, tick 3 is at %0d", number, cycle, third_tick));
    end
    note($sformatf("case %0d: %0d of %0d swept pages read 16", number, halved, swept.size()));
  endtask

  // A quarter period after the edge that brings cycle to target, once the
  // bench's own work of that edge has run
  task automatic wait_edge(input longint target);
    do begin
      @(posedge core_clk);
      #(core_period / 4.0);
    end while (cycle < target);
    if (cycle != target) begin
      fail($sformatf("bench: waited for cycle %0d, reached %0d", target, cycle));
    end
  endtask

  // --------------------------------------------------------------------------
  // promotion_low_tag: candidates below 4 and displaced victims
  // --------------------------------------------------------------------------
  task automatic run_promotion_low_tag();
    bit [10:0] set;
    bit [10:0] second_set;
    fast_fabric();
    start_run();
    counting_samples = 1'b1;
    set = 11'($urandom);

    // Occupants (0x09, 1, 2, 3) with 0x09 hot and ways 1 to 3 cold: page 0
    // returns to its own frame and 0x09 then displaces the coldest way
    test_write(set, 2'd0, 8'h09, 39'h0);
    send_many(4'd0, set_page(set, 8'h09), 900);
    wait_sent();
    register_write(REG_PROMOTE_THRESHOLD, 32'd600);
    register_write(REG_CONTROL, 32'h3);
    expect_victim(set, 1);
    expect_swap(set, 2'd0, 8'd0);
    expect_swap(set, 2'd1, 8'h09);
    send_mixed(set_page(set, 0), 700);
    wait_swaps_finished(2, 450000);
    wait_promotion_idle(100);
    check_occupants(set, '{8'd0, 8'h09, 8'd2, 8'd3});
    register_expect(REG_STAT_PROMOTIONS, 32'd1, 32'hFFFF_FFFF);

    // Candidate page 0 again, its frame held by 0x0C, and the coldest way 2
    // displaced by 0x2A: way 0 is restored, way 2 is restored, then 0x0C
    // moves into way 2. The tags keep every occupant in a slot of its own.
    second_set = set ^ 11'h155;
    register_write(REG_CONTROL, 32'h2);
    test_write(second_set, 2'd0, 8'h0C, 39'h0);
    test_write(second_set, 2'd2, 8'h2A, 39'h0);
    send_many(4'd0, set_page(second_set, 8'h0C), 600);
    send_many(4'd0, set_page(second_set, 1), 40);
    send_many(4'd0, set_page(second_set, 3), 50);
    wait_sent();
    register_write(REG_CONTROL, 32'h3);
    expect_victim(second_set, 2);
    expect_swap(second_set, 2'd0, 8'd0);
    expect_swap(second_set, 2'd2, 8'd2);
    expect_swap(second_set, 2'd2, 8'h0C);
    send_mixed(set_page(second_set, 0), 700);
    wait_swaps_finished(5, 700000);
    wait_promotion_idle(100);
    check_occupants(second_set, '{8'd0, 8'd1, 8'h0C, 8'd3});
    register_expect(REG_STAT_PROMOTIONS, 32'd2, 32'hFFFF_FFFF);

    check_statistics(1'b1);
  endtask

  function automatic void fast_fabric();
    fabric.credit_delay_low = 1;
    fabric.credit_delay_high = 2;
    fabric.credit_long_percent = 0;
    fabric.response_delay_low = 2;
    fabric.response_delay_high = 6;
  endfunction

  task automatic send_mixed(input page_t page, input int count);
    for (int index = 0; index < count; index++) begin
      send(random_opcode(), {page, 15'($urandom)});
    end
  endtask

  // The victim is the way whose occupant has the lowest count, ties to the
  // lowest way, as the bench's counters see it before the promotion
  function automatic void expect_victim(bit [10:0] set, int way);
    int lowest;
    int victim;
    lowest = COUNT_MAX + 1;
    victim = 0;
    for (int index = 0; index < WAYS; index++) begin
      if (counters.occupant_count(set_page(set, model.occupant[set][index])) < lowest) begin
        lowest = counters.occupant_count(set_page(set, model.occupant[set][index]));
        victim = index;
      end
    end
    if (victim != way) begin
      fail($sformatf("bench: counters give victim way %0d in set %0d, the run expects %0d", victim, set, way));
    end
  endfunction

  function automatic void check_occupants(bit [10:0] set, bit [7:0] expected [4]);
    for (int way = 0; way < WAYS; way++) begin
      if (model.occupant[set][way] != expected[way]) begin
        fail($sformatf("set %0d way %0d holds tag %0d after the promotion, expected %0d", set, way, model.occupant[set][way], expected[way]));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // resets: each reset alone and together, against register transfers and
  // a swap, each followed by an access in its first cycle
  // --------------------------------------------------------------------------
  task automatic run_resets();
    page_t     hot;
    int        target;
    start_run();

    // Management reset alone in mid-traffic leaves the core untouched
    register_write(REG_PROMOTE_THRESHOLD, 32'd77);
    host_pattern = HOST_UNIFORM;
    host_busy_percent = 80;
    wait_cycles(300 + random_below(100));
    pulse_reset(1'b0, 1'b1, 40.0, 0.0, 32'd77);
    wait_cycles(200);

    // Core reset alone at its minimum length, host valid held across it
    host_busy_percent = 100;
    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
    check_first_take();

    // Both together, in either order
    register_write(REG_PROMOTE_THRESHOLD, 32'd91);
    wait_cycles(200);
    pulse_reset(1'b1, 1'b1, 40.0 + 0.01 * random_below(500), 0.01 * random_below(2000) - 10.0);
    check_first_take();

    // A reset in every part of a register transfer
    host_busy_percent = 50;
    for (int step = 0; step < 36; step++) begin
      transfer_against_reset(1'b0, 0.137 + 3.3 * step, step % 2 == 0, 32'(300 + step));
    end
    for (int step = 0; step < 12; step++) begin
      transfer_against_reset(1'b1, 0.413 + 9.7 * step, step % 3 != 0, 32'(400 + step));
    end

    // Core reset in the middle of a chunk of a swap, then a new swap
    fast_fabric();
    fabric.response_delay_high = 20;
    register_write(REG_PROMOTE_THRESHOLD, 32'd40);
    register_write(REG_CONTROL, 32'h3);
    hot = {8'(4 + random_below(124)), 11'($urandom)};
    hot_page = hot;
    hot_line = 15'($urandom);
    hot_line_percent = 30;
    read_percent = 60;
    full_percent = 25;
    partial_percent = 15;
    host_busy_percent = 90;
    host_pattern = HOST_HOT;
    wait_swap_identified(swaps_identified + 1, 20000);
    target = 40 + random_below(20);
    while (model.lines_done < target) begin
      @(posedge core_clk);
    end
    pulse_reset(1'b1, 1'b0, 40.0 + 0.01 * random_below(300), 0.0);
    register_write(REG_PROMOTE_THRESHOLD, 32'd40);
    register_write(REG_CONTROL, 32'h3);
    hot_page = {hot[18:11] ^ 8'h80, hot[10:0] ^ 11'h2AA};
    expect_swap(hot_page[10:0], 2'd0, hot_page[18:11]);
    wait_swaps_finished(swaps_finished + 1, 300000);
    drain(5000);
    wait_promotion_idle(100);
    register_expect(REG_STAT_PROMOTIONS, 32'd1, 32'hFFFF_FFFF);
    check_statistics(1'b0);
  endtask

  // Assert one or both resets for a length; a negative skew makes the
  // management reset fall first
  task automatic pulse_reset(input bit core, input bit management, input real length, input real skew, input bit [31:0] expected_threshold = 32'h200);
    wait_cycles(1 + random_below(5));
    #(0.01 * random_below(90));
    if (core && management && skew < 0.0) begin
      mgmt_rst_n = 1'b0;
      #(-skew);
      core_rst_n = 1'b0;
      #(length);
      mgmt_rst_n = 1'b1;
      #(-skew);
      core_rst_n = 1'b1;
    end else if (core && management) begin
      core_rst_n = 1'b0;
      #(skew);
      mgmt_rst_n = 1'b0;
      #(length);
      core_rst_n = 1'b1;
      #(skew);
      mgmt_rst_n = 1'b1;
    end else begin
      if (core) begin
        core_rst_n = 1'b0;
      end
      if (management) begin
        mgmt_rst_n = 1'b0;
      end
      #(length);
      core_rst_n = 1'b1;
      mgmt_rst_n = 1'b1;
    end
    first_access_after_reset(core ? 32'h200 : expected_threshold);
    if (core) begin
      wait_init();
    end
  endtask

  // The host held valid through the reset, so the first ready cycle takes
  // a header
  function automatic void check_first_take();
    if (headers_taken == 0 || first_take_cycle != init_cycle) begin
      fail($sformatf("first header after the core reset was taken at %0d, ready rose at %0d", first_take_cycle, init_cycle));
    end
  endfunction

  // A register read raised in the first management cycle after a reset
  // Each half of the bridge waits for the other to leave reset, so the first
  // acknowledge may come up to 15 periods after the later reset rises
  task automatic first_access_after_reset(input bit [31:0] threshold);
    bit [31:0] data;
    bit        error;
    ack_allowance = RESET_ACK_LIMIT - ACK_LIMIT;
    register_access(1'b0, REG_PROMOTE_THRESHOLD, 32'h0, data, error);
    ack_allowance = 0;
    if (error || data != threshold) begin
      fail($sformatf("first access after the reset reads 0x%08h (error %0b), expected 0x%08h", data, error, threshold));
    end
  endtask

  // A write of PROMOTE_THRESHOLD with a reset falling delay ns after the
  // request; the requester keeps or drops its request through the reset
  task automatic transfer_against_reset(input bit core, input real delay, input bit hold, input bit [31:0] value);
    bit [31:0] earlier;
    bit [31:0] after;
    bit        acknowledged;
    bit        acknowledged_after;
    realtime   acknowledge_time;
    realtime   acknowledge_edge;
    realtime   previous_edge;
    realtime   release_time;
    bit        dropped;
    bit        finished;
    int        waited;
    mgmt_stretch = 0.01 * random_below(400);
    register_read(REG_PROMOTE_THRESHOLD, earlier);
    acknowledged = 1'b0;
    acknowledged_after = 1'b0;
    dropped = 1'b0;
    finished = 1'b0;
    reset_started = 1'b0;
    @(posedge mgmt_clk);
    previous_edge = $realtime;
    mgmt_write <= 1'b1;
    mgmt_addr <= REG_PROMOTE_THRESHOLD;
    mgmt_wdata <= value;
    mgmt_req <= 1'b1;
    fork
      begin
        #(delay);
        reset_started = 1'b1;
        reset_time = $realtime;
        if (core) begin
          core_rst_n = 1'b0;
        end else begin
          mgmt_rst_n = 1'b0;
        end
        #(40.0 + 0.01 * random_below(200));
        core_rst_n = 1'b1;
        mgmt_rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        waited = 0;
        while (!finished) begin
          @(posedge mgmt_clk);
          waited++;
          if (waited > 400) begin
            fail($sformatf("register transfer against a %s reset did not end", core ? "core" : "management"));
          end
          if (!hold && reset_started && mgmt_req && !acknowledged) begin
            mgmt_req <= 1'b0;
            dropped = 1'b1;
          end
          if (mgmt_req && mgmt_ack === 1'b1 && !acknowledged) begin
            acknowledged = 1'b1;
            acknowledged_after = reset_started;
            acknowledge_time = $realtime;
            acknowledge_edge = previous_edge;
            if (trace) begin
              note($sformatf("acknowledge %0.3f ns after the reset fell, core_rst_n %b mgmt_rst_n %b", acknowledge_time - reset_time, core_rst_n, mgmt_rst_n));
            end
            if (mgmt_error) begin
              fail("write of PROMOTE_THRESHOLD refused");
            end
            mgmt_req <= 1'b0;
          end
          if (!mgmt_req && mgmt_ack === 1'b0 && (acknowledged || dropped) && reset_started && core_rst_n && mgmt_rst_n) begin
            finished = 1'b1;
          end
          previous_edge = $realtime;
        end
      end
    join
    if (core) begin
      wait_init();
    end
    wait_cycles(100);
    register_read(REG_PROMOTE_THRESHOLD, after);
    // An acknowledge driven while the core reset crosses into the management
    // half can belong to a write performed just before the core entered reset
    if (acknowledged_after && core && acknowledge_edge - reset_time <= CORE_RESET_ACK_NS && after == 32'h200) begin
      return;
    end
    if (acknowledged_after && acknowledge_edge - reset_time > CORE_RESET_ACK_NS && acknowledge_time - release_time > RESET_ACK_LIMIT * 10.0 + 10.0) begin
      fail($sformatf("repeated access acknowledged %0.1f ns after the resets ended", acknowledge_time - release_time));
    end
    if (acknowledged_after && after != value) begin
      fail($sformatf("write repeated after a %s reset left PROMOTE_THRESHOLD at %0d, expected %0d", core ? "core" : "management", after, value));
    end
    if (!acknowledged_after && core && after != 32'h200) begin
      fail($sformatf("PROMOTE_THRESHOLD reads %0d after a core reset, expected its reset value", after));
    end
    if (!acknowledged_after && !core && after != value && !(dropped && after == earlier)) begin
      fail($sformatf("PROMOTE_THRESHOLD reads %0d after a management reset, expected %0d%s", after, value, dropped ? " or the old value" : ""));
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed swap cases
  // --------------------------------------------------------------------------
  // First read of a line of the open swap, on the outgoing side (frame A)
  // or the incoming side (slow page B)
  task automatic wait_first_read(input bit outgoing, output bit [14:0] line);
    do begin
      @(copy_read_event);
    end while (!read_first || read_address[34] != outgoing || !model.swap_open);
    line = read_address[14:0];
  endtask

  // Wait until the last request sent has reached fab_req_
  task automatic wait_last_presented(input int limit);
    bit [23:0] last;
    int        waited;
    last = request_number;
    watched_wait[last] = -1;
    waited = 0;
    while (watched_wait[last] < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0h did not reach fab_req_ within %0d cycles", last, limit));
      end
    end
    watched_wait.delete(last);
  endtask

  function automatic void expect_reached(string state, int earlier, string scenario);
    if (model.judged_count(state) <= earlier) begin
      fail($sformatf("bench: %s never reached the state '%s'", scenario, state));
    end
  endfunction

  // A write, a read and a second write to a staged outgoing line, then a
  // read once the pair has moved
  task automatic staged_outgoing_writes(input int count);
    bit [14:0] line;
    int        earlier;
    earlier = model.judged_count("outgoing staged, write");
    repeat (count) begin
      wait_first_read(1'b1, line);
      send(4'd1, {model.outgoing_page, line});
      send(4'd0, {model.outgoing_page, line});
      send(4'd2, {model.outgoing_page, line});
      wait_sent();
      wait_cycles(60);
      send(4'd0, {model.outgoing_page, line});
    end
    wait_sent();
    wait_last_presented(STALL_LIMIT);
    expect_reached("outgoing staged, write", earlier, "staged_outgoing_writes");
  endtask

  // A full-line write, a partial write and a read to a staged incoming line
  task automatic staged_incoming_writes(input int count);
    bit [14:0] line;
    int        earlier_full;
    int        earlier_after;
    earlier_full = model.judged_count("incoming staged, full-line write");
    earlier_after = model.judged_count("incoming staged, A overwritten");
    repeat (count) begin
      wait_first_read(1'b0, line);
      send(4'd1, {model.incoming_page, line});
      send(4'd2, {model.incoming_page, line});
      send(4'd0, {model.incoming_page, line});
      wait_sent();
    end
    wait_last_presented(STALL_LIMIT);
    expect_reached("incoming staged, full-line write", earlier_full, "staged_incoming_writes");
    expect_reached("incoming staged, A overwritten", earlier_after, "staged_incoming_writes");
  endtask

  // Copy credits held back while host writes reach lines whose pair write
  // is pending, then released
  task automatic writes_against_held_credits(input int hold);
    bit [14:0] line;
    int        incoming_sent;
    int        outgoing_sent;
    fabric.credit_hold_until = cycle + hold;
    wait_cycles(60);
    incoming_sent = 0;
    outgoing_sent = 0;
    for (int back = 0; back < 2 * 32 && model.swap_open; back++) begin
      line = last_read_line - 15'(back);
      if (!model.line_read[line] || model.outgoing_landed[line] || model.incoming_landed[line]) begin
        continue;
      end
      if (model.slow_read[line] && incoming_sent <= outgoing_sent) begin
        send(4'd1, {model.incoming_page, line});
        send(4'd0, {model.incoming_page, line});
        incoming_sent++;
      end else if (outgoing_sent < 4) begin
        send(4'd2, {model.outgoing_page, line});
        send(4'd0, {model.outgoing_page, line});
        outgoing_sent++;
      end
    end
    wait_sent();
    if (incoming_sent == 0 || outgoing_sent == 0) begin
      fail($sformatf("bench: %0d incoming and %0d outgoing staged lines written while the copy credits were held", incoming_sent, outgoing_sent));
    end
    while (cycle < fabric.credit_hold_until) begin
      @(posedge core_clk);
    end
  endtask

  // Fabric stalled across the end of a swap, with headers of both pages
  // queued behind a header to a line already written
  task automatic stall_across_remap_update(input int swap_number, input int stall);
    int waited;
    waited = 0;
    while (!model.swap_open || model.lines_done < PAGE_LINES - 24) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400000) begin
        fail("bench: swap did not reach its last lines");
      end
    end
    host_pattern = HOST_IDLE;

    // Drain first, so that no earlier header can hold back a last copy
    waited = 0;
    while (flight_header.size() > 0 || host_req_valid) begin
      @(posedge core_clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("bench: headers did not drain before the stall");
      end
    end
    fab_stall_until = cycle + stall;

    // Lines already written, so that no header holds back the last copies
    send(4'd0, {model.incoming_page, 15'd0});
    for (int index = 1; index < 4; index++) begin
      send(4'd0, {model.incoming_page, 15'(index + 4)});
      send(4'd1, {model.outgoing_page, 15'(index + 8)});
      send(4'd2, {model.incoming_page, 15'(index)});
    end
    wait_swaps_finished(swap_number, stall);
    if (flight_header.size() == 0 || cycle >= fab_stall_until) begin
      fail("bench: no header was held across the end of the swap");
    end
    note($sformatf("%0d headers held across the end of swap %0d", flight_header.size(), swap_number));
  endtask

  // --------------------------------------------------------------------------
  // review_cases: the second review's cases S1 to S6, and R3
  // --------------------------------------------------------------------------
  // The half of S4 in which a scrub meets a remap update cannot be set up
  // from the ports. A correctable error comes only from a test write, which
  // is refused while promotion is enabled or a swap runs, and the capture
  // lookup of the set scrubs it long before the swap's remap update. The run
  // covers the same cancellation against a test write instead.
  task automatic run_review_cases();
    bit [10:0] set;
    page_t     candidate;
    page_t     idle_page;
    page_t     busy_page;
    bit [31:0] entry;
    int        lines_before;
    cycle_limit = 400000;
    start_run();

    // S4: scrub against a test write of the same entry
    scrub_race();
    counting_samples = 1'b1;

    // A displaced victim gives two swaps in a row: way 0 is restored from
    // 0x60, then the candidate moves in
    set = 11'($urandom);
    test_write(set, 2'd0, 8'h60, 39'h0);
    send_many(4'd0, set_page(set, 1), 20);
    send_many(4'd0, set_page(set, 2), 30);
    send_many(4'd0, set_page(set, 3), 40);
    wait_sent();
    candidate = set_page(set, 8'h74 + random_below(4));
    register_write(REG_PROMOTE_THRESHOLD, 32'd300);
    register_write(REG_CONTROL, 32'h3);
    expect_victim(set, 0);
    expect_swap(set, 2'd0, 8'd0);
    expect_swap(set, 2'd0, candidate[18:11]);
    only_expected_swaps = 1'b1;

    // Late credits and responses, a fabric that stalls at random
    fabric.credit_delay_low = 1;
    fabric.credit_delay_high = 4;
    fabric.credit_long_percent = 10;
    fabric.credit_long_high = 30;
    fabric.response_delay_low = 12;
    fabric.response_delay_high = 24;
    fab_ready_percent = 85;
    hot_page = candidate;
    hot_line = 15'(PAGE_LINES - 1 - random_below(32));
    hot_line_percent = 80;
    read_percent = 45;
    full_percent = 30;
    partial_percent = 20;
    swap_hot_percent = 30;
    swap_outgoing_percent = 60;
    swap_window_behind = 34;
    swap_window_ahead = 6;
    host_busy_percent = 60;
    host_pattern = HOST_SWAP;
    wait_swap_identified(1, 20000);

    // Later candidates stay out; the sequence runs to its end
    register_write(REG_CONTROL, 32'h2);

    // S1: writes to staged outgoing lines
    staged_outgoing_writes(4);

    // S5: a full-line write, then a partial write, to one staged incoming line
    staged_incoming_writes(4);

    // S2: copy credits held while host writes reach lines with a pending
    // pair write
    writes_against_held_credits(300);
    fabric.response_delay_low = 1;

    // S3: fabric stalled across the remap update, then the next swap
    stall_across_remap_update(1, 600);
    wait_swap_identified(2, 20000);

    // R3: one incoming line hit every cycle must not hold the copy back
    hot_line = 15'(3 + random_below(8));
    hot_line_percent = 100;
    host_busy_percent = 100;
    host_pattern = HOST_HOT;
    lines_before = model.lines_done;
    wait_cycles(3000);
    if (model.lines_done < lines_before + 200) begin
      fail($sformatf("swap moved %0d lines in 3000 cycles with one incoming line hit every cycle", model.lines_done - lines_before));
    end
    host_pattern = HOST_IDLE;
    fabric.response_delay_low = 12;
    staged_outgoing_writes(2);
    staged_incoming_writes(2);
    register_expect(REG_STAT_REMAP_UPDATES, 32'd1, 32'hFFFF_FFFF);
    register_expect(REG_STATUS, 32'h0000_0003, 32'hFFFF_FFFF);
    fab_ready_percent = 100;

    // S6: a candidate whose set goes idle must not stall promotion. A core
    // reset in the second swap starts it from a clean list.
    pulse_reset(1'b1, 1'b0, 40.0, 0.0);
    fast_fabric();
    idle_page = {8'(8 + random_below(120)), 11'($urandom)};
    busy_page = {8'(136 + random_below(120)), idle_page[10:0] ^ 11'h3C3};
    register_write(REG_PROMOTE_THRESHOLD, 32'd100);
    register_write(REG_CONTROL, 32'h3);
    send_many(4'd0, idle_page, 100);
    wait_sent();
    wait_cycles(300);
    register_write(REG_SORTER_INDEX, 32'd0);
    register_read(REG_SORTER_ENTRY, entry);
    if (!entry[31] || entry[28:10] != idle_page || entry[9:0] != 10'd100) begin
      fail($sformatf("head of the list reads 0x%08h, expected %s at count 100", entry, page_text(idle_page)));
    end
    expect_swap(busy_page[10:0], 2'd0, busy_page[18:11]);
    send_many(4'd0, busy_page, 300);
    wait_swap_identified(swaps_identified + 1, 20000);

    // The swap itself is covered above, so the run ends while it copies
    wait_cycles(2000);
    end_with_open_swap = 1'b1;
    check_statistics(1'b1);
  endtask

  // A lookup reads an entry with a single-bit error while a test write of
  // the same entry is on its way; its scrub must not undo the test write.
  // The lookup is swept across the test write's arrival in the core.
  task automatic scrub_race();
    bit [10:0] set;
    bit [7:0]  occupant;
    set = 11'($urandom);
    for (int delay = 0; delay < 48; delay += 2) begin
      occupant = (delay % 4 == 0) ? 8'h31 : 8'h32;
      test_write(set, 2'd1, occupant ^ 8'h03, single_bit_mask());
      test_write_prepare(set, 2'd1, occupant, 39'h0);
      fork
        begin
          register_write(REG_TEST_COMMAND, 32'd1);
        end
        begin
          wait_cycles(delay);
          directed_headers.push_back(directed(4'd0, {set_page(set, 0), 15'($urandom)}));
        end
      join
      wait_sent();
      wait_cycles(40);
      test_written(set, 2'd1, occupant);
      lookup_spaced(set_page(set, occupant));
      lookup_spaced(set_page(set, occupant ^ 8'h03));
      lookup_spaced(set_page(set, 1));
    end
    test_write(set, 2'd1, 8'd1, 39'h0);
  endtask

  // --------------------------------------------------------------------------
  // model_cases: the counterexamples of the two swap models
  // --------------------------------------------------------------------------
  // The pipeline model's sequence: way w holds a slow tag X, so the way is
  // restored (W in, X out) and the candidate C then moves in (C in, W out).
  // Host traffic stays next to the copy pointer on all three pages, with
  // tight credits, late responses and a fabric that stalls half the time.
  task automatic run_model_cases();
    bit [10:0] set;
    page_t     candidate;
    page_t     restored;
    page_t     displaced_page;
    bit [7:0]  displaced;
    bit [7:0]  occupants [4];
    int        way;
    cycle_limit = 500000;
    start_run();
    counting_samples = 1'b1;
    set = 11'($urandom);
    way = 1 + random_below(3);
    displaced = 8'h48 + 8'(random_below(8));
    displaced_page = set_page(set, displaced);
    restored = set_page(set, way);
    test_write(set, 2'(way), displaced, 39'h0);
    for (int other = 0; other < WAYS; other++) begin
      if (other != way) begin
        send_many(4'd0, set_page(set, model.occupant[set][other]), 30 + 10 * other);
      end
    end
    wait_sent();
    candidate = set_page(set, 8'hE4 + random_below(4));
    register_write(REG_PROMOTE_THRESHOLD, 32'd200);
    register_write(REG_CONTROL, 32'h3);
    expect_victim(set, way);
    expect_swap(set, 2'(way), 8'(way));
    expect_swap(set, 2'(way), candidate[18:11]);
    only_expected_swaps = 1'b1;
    fabric.credit_delay_low = 1;
    fabric.credit_delay_high = 8;
    fabric.credit_long_percent = 0;
    fabric.response_delay_low = 1;
    fabric.response_delay_high = 10;
    fab_ready_percent = 50;
    hot_page = candidate;
    hot_line = 15'($urandom);
    hot_line_percent = 50;
    read_percent = 40;
    full_percent = 30;
    partial_percent = 25;
    swap_hot_percent = 0;
    swap_outgoing_percent = 50;
    swap_window_behind = 6;
    swap_window_ahead = 4;
    swap_elsewhere_percent = 0;
    host_busy_percent = 100;
    host_pattern = HOST_SWAP;
    wait_swap_identified(1, 20000);
    register_write(REG_CONTROL, 32'h2);
    wait_cycles(2000);

    // P2 and P1: a second write to a staged outgoing line waits at the
    // queue head while the engine fills behind it
    second_write_wait(24);
    host_pattern = HOST_SWAP;
    wait_cycles(2000);

    // P3: write credits come back one at a time, late
    spaced_write_credits(60, 3000);

    // First writes to a pair whose write waits for credits
    first_writes_held_credits(300);
    host_pattern = HOST_SWAP;

    // M1: both swaps end, and all three pages then behave as memory
    wait_swaps_finished(1, 300000);
    wait_swap_identified(2, 20000);
    wait_swaps_finished(2, 300000);
    host_pattern = HOST_IDLE;
    drain(5000);
    wait_promotion_idle(100);
    occupants = '{8'd0, 8'd1, 8'd2, 8'd3};
    occupants[way] = candidate[18:11];
    check_occupants(set, occupants);
    fab_ready_percent = 100;
    pages_after_sequence('{displaced_page, restored, candidate});
    check_statistics(1'b1);
  endtask

  // The second write waits for the stale outgoing line to be read again,
  // which needs the first read's response and then a second round trip
  task automatic second_write_wait(input int latency);
    bit [14:0] line;
    bit [23:0] second;
    page_t     filler;
    int        waited;
    host_pattern = HOST_IDLE;
    fab_ready_percent = 100;
    fabric.response_delay_low = latency;
    fabric.response_delay_high = latency;
    wait_sent();
    wait_cycles(2 * latency);
    wait_first_read(1'b1, line);
    send(4'd1, {model.outgoing_page, line});
    send(4'd2, {model.outgoing_page, line});
    second = request_number;
    watched_wait[second] = -1;
    flight_peak = 0;
    filler = {8'(4 + random_below(252)), model.swap_set ^ 11'h400};
    for (int index = 0; index < 2 * (tiering_pkg::OUTPUT_QUEUE_DEPTH + 1); index++) begin
      send(4'd0, {filler, 15'($urandom)});
    end
    waited = 0;
    while (watched_wait[second] < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20 * latency) begin
        fail("bench: second write to the staged outgoing line did not leave");
      end
    end
    note($sformatf("second write to outgoing line %0d waited %0d cycles at the queue head, %0d headers held", line, watched_wait[second], flight_peak));
    if (watched_wait[second] == 0) begin
      fail("second write to a staged outgoing line did not wait for the outgoing write");
    end
    // With no other host writes, every other pair is written as it returns,
    // so the wait is the two read round trips, not the bound of 7.4
    if (watched_wait[second] > 2 * latency + 10) begin
      fail($sformatf("second write to a staged outgoing line waited %0d cycles at a read latency of %0d", watched_wait[second], latency));
    end
    wait_sent();
    if (flight_peak < tiering_pkg::OUTPUT_QUEUE_DEPTH + 1) begin
      fail($sformatf("engine held at most %0d headers behind a waiting head, expected %0d", flight_peak, tiering_pkg::OUTPUT_QUEUE_DEPTH + 1));
    end
    watched_wait.delete();
    fabric.response_delay_low = 1;
    fabric.response_delay_high = 10;
    fab_ready_percent = 50;
  endtask

  // Write credits returned one at a time after a long delay; pair writes
  // need two, so the engine must keep the ones it has
  task automatic spaced_write_credits(input int spacing, input int length);
    int lines_before;
    lines_before = model.lines_done;
    fabric.write_credit_delay = spacing;
    fabric.write_credit_spacing = spacing;
    wait_cycles(length);
    fabric.write_credit_delay = 0;
    fabric.write_credit_spacing = 1;
    note($sformatf("%0d line pairs moved in %0d cycles with one write credit every %0d cycles", model.lines_done - lines_before, length, spacing));
    if (model.lines_done - lines_before < length / spacing / 4) begin
      fail($sformatf("swap moved %0d line pairs in %0d cycles with write credits %0d cycles apart", model.lines_done - lines_before, length, spacing));
    end
  endtask

  // With the write credits held, the copy unit keeps one pair write pending
  // with both copies of the pair staged. A first write to either line of
  // such a pair must still leave at once: a partial write to the incoming
  // line goes to B, a write to the outgoing line goes to A, and a partial
  // write to the incoming line after the outgoing line was written and read
  // again goes to B. The pending pair cannot be seen at the ports, so each
  // case writes to every staged pair that qualifies.
  task automatic first_writes_held_credits(input int hold);
    bit [14:0] lines [$];
    int        waited;
    if (!model.swap_open || !model.swap_identified) begin
      fail("bench: no swap is open for the held-credit writes");
    end
    host_pattern = HOST_IDLE;
    fab_ready_percent = 100;
    waited = 0;
    while (flight_header.size() > 0 || host_req_valid || directed_headers.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("bench: headers did not drain before the held-credit writes");
      end
    end

    // Lines that earlier traffic wrote are moved first
    staged_lines(lines);
    wait_lines_written(lines, STALL_LIMIT);
    fabric.write_credit_spacing = 1;

    // Partial writes to incoming lines
    fabric.write_credit_delay = hold;
    wait_credits_held(hold / 2, 4 * hold);
    returned_pairs(1'b0, lines);
    first_writes(lines, 1'b0, "incoming staged, partial write, pair returned", 4 * hold);
    fabric.write_credit_delay = 0;
    wait_lines_written(lines, 4 * hold);

    // Writes to outgoing lines, then partial writes to the incoming lines
    // of the same pairs once A has been read again
    fabric.write_credit_delay = hold;
    wait_credits_held(hold / 2, 4 * hold);
    returned_pairs(1'b0, lines);
    first_writes(lines, 1'b1, "outgoing staged, write, pair returned", 4 * hold);
    wait_credits_held(hold / 4, 4 * hold);
    returned_pairs(1'b1, lines);
    first_writes(lines, 1'b0, "incoming staged, partial write after an outgoing write, pair returned", 4 * hold);
    fabric.write_credit_delay = 0;
    fab_ready_percent = 50;
  endtask

  // Copy reads answered and both copy channels quiet for 20 cycles, with
  // fewer than two write credits in the engine for the next span cycles
  task automatic wait_credits_held(input int span, input int limit);
    int waited;
    int credits;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("bench: copy reads did not settle with the write credits held");
      end
      credits = fabric.write_credits;
      foreach (fabric.write_credit_due[index]) begin
        if (fabric.write_credit_due[index] <= cycle + span) begin
          credits++;
        end
      end
    end while (fabric.response_tag.size() > 0 || response_presented || cycle - last_copy_cycle <= 20 || credits >= 2);
  endtask

  // Lines of the open swap staged and not yet written
  function automatic void staged_lines(ref bit [14:0] lines [$]);
    lines.delete();
    for (int index = 0; index < PAGE_LINES; index++) begin
      if (model.line_read[index] && !model.outgoing_landed[index]) begin
        lines.push_back(15'(index));
      end
    end
  endfunction

  // Staged pairs with both copies back, no copy write and no partial write
  // to the incoming line, with or without a write to the outgoing line
  function automatic void returned_pairs(bit outgoing_written, ref bit [14:0] lines [$]);
    lines.delete();
    for (int index = 0; index < PAGE_LINES; index++) begin
      if (model.line_read[index] && model.pair_returned(15'(index)) && !model.incoming_landed[index] && !model.outgoing_landed[index]
          && !model.incoming_partial_sent[index] && model.outgoing_write_sent[index] == outgoing_written) begin
        lines.push_back(15'(index));
      end
    end
    if (lines.size() == 0) begin
      fail("bench: no staged pair with both copies back for the held-credit writes");
    end
  endfunction

  task automatic wait_lines_written(input bit [14:0] lines [$], input int limit);
    int waited;
    waited = 0;
    foreach (lines[index]) begin
      while (!model.outgoing_landed[lines[index]]) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("bench: line %0d of the swap was not written within %0d cycles", lines[index], limit));
        end
      end
    end
  endtask

  // One write to each line, full-line and partial in turn on the outgoing
  // page and partial on the incoming page. None may wait at the queue head,
  // and each must be judged in the state aimed at.
  task automatic first_writes(input bit [14:0] lines [$], input bit outgoing, input string state, input int limit);
    bit [23:0] requests [$];
    int        earlier;
    int        waited;
    bit        presented;
    earlier = model.judged_count(state);
    foreach (lines[index]) begin
      if (outgoing) begin
        send((index % 2 == 0) ? 4'd1 : 4'd2, {model.outgoing_page, lines[index]});
      end else begin
        send(4'd2, {model.incoming_page, lines[index]});
      end
      requests.push_back(request_number);
      watched_wait[request_number] = -1;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      presented = 1'b1;
      foreach (requests[index]) begin
        if (watched_wait[requests[index]] < 0) begin
          presented = 1'b0;
        end
      end
    end while (!presented && waited < limit);
    foreach (requests[index]) begin
      if (watched_wait[requests[index]] < 0) begin
        fail($sformatf("first write to %s line %0d still waits after %0d cycles while its pair's write waits for credits", outgoing ? "outgoing" : "incoming", lines[index], limit));
      end else if (watched_wait[requests[index]] != 0) begin
        fail($sformatf("first write to %s line %0d waited %0d cycles at the queue head while its pair's write waited for credits", outgoing ? "outgoing" : "incoming", lines[index], watched_wait[requests[index]]));
      end
      watched_wait.delete(requests[index]);
    end
    note($sformatf("%0d first writes to %s lines of pairs held for write credits, %0d judged in the state '%s'", lines.size(), outgoing ? "outgoing" : "incoming", model.judged_count(state) - earlier, state));
    if (model.judged_count(state) - earlier != lines.size()) begin
      fail($sformatf("%0d of %0d first writes reached the state '%s'", model.judged_count(state) - earlier, lines.size(), state));
    end
  endtask

  // Reads and writes to lines that the swaps moved, and to lines that the
  // host wrote during them
  task automatic pages_after_sequence(input page_t pages [3]);
    host_line_t line;
    int         found;
    foreach (pages[index]) begin
      found = 0;
      foreach (model.written[line_key]) begin
        line = line_key;
        if (line[33:15] == pages[index] && found < 4) begin
          send(4'd0, line);
          found++;
        end
      end
      for (int step = 0; step < 4; step++) begin
        line = {pages[index], 15'($urandom)};
        send(4'd0, line);
        send(4'd2, line);
        send(4'd0, line);
        send(4'd1, line);
        send(4'd2, line);
        send(4'd0, line);
      end
    end
    wait_sent();
    drain(2000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    mgmt_offset = 0.137 + 0.731 * ((seed * 7) % 13) + 0.013 * (seed % 5);
    model = new();
    counters = new();
    sorted = new(LIST_DEPTH);
    fabric = new();
    note($sformatf("run %s, seed %0d, management clock offset %0.3f ns", test_name, seed, mgmt_offset));
    running = 1'b1;
    case (test_name)
      "uniform":           run_uniform();
      "hotpage":           run_hotpage();
      "swap_traffic":      run_swap_traffic();
      "resets":            run_resets();
      "registers":         run_registers();
      "errors":            run_errors();
      "epoch":             run_epoch();
      "epoch_starve":      run_epoch_starve();
      "promotion_low_tag": run_promotion_low_tag();
      "review_cases":      run_review_cases();
      "model_cases":       run_model_cases();
      default:             fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
