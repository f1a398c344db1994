// ----------------------------------------------------------------------------
// lookup_tb.sv  Unit test of the lookup pipeline and remap table
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module lookup_tb;
  import tiering_pkg::*;
  import remap_code_pkg::*;

  logic clk = 0;
  logic reset = 1;
  always #0.5 clk = ~clk;

  // DUT signals
  logic        host_req_valid;
  logic [63:0] host_req_header;
  logic        host_req_ready;
  logic        lookup_read;
  logic [10:0] lookup_set;
  logic [155:0] lookup_entries;
  logic        remap_generation;
  logic        init_done_table;
  logic        write_request, write_slot;
  logic        scrub_valid; logic [10:0] scrub_set; logic [1:0] scrub_way; logic [7:0] scrub_occupant;
  logic        capture_valid; logic [10:0] capture_set; logic [31:0] capture_occupants; logic [3:0] capture_uncorrectable;
  logic        sample_valid; logic [18:0] sample_page; logic sample_slow;
  logic        entry_valid; logic [63:0] entry_header; logic [33:0] entry_host_line; logic entry_generation;
  logic        header_sent;
  logic        pipeline_old_generation_busy;
  logic        stat_request, stat_corrected, stat_uncorrectable; logic [10:0] error_set;
  logic        update_valid; logic [10:0] update_set; logic [1:0] update_way; logic [7:0] update_occupant;
  logic        update_done;
  logic        test_write_valid; logic [10:0] test_set; logic [1:0] test_way; logic [7:0] test_occupant;
  logic [38:0] test_error_mask; logic test_write_done; logic stat_remap_update;
  logic        fab_req_ready;

  host_translate u_translate (
    .clk, .reset, .host_req_valid, .host_req_header, .host_req_ready,
    .lookup_read, .lookup_set, .lookup_entries, .remap_generation,
    .init_done (init_done_table), .write_request, .write_slot,
    .scrub_valid, .scrub_set, .scrub_way, .scrub_occupant,
    .capture_valid, .capture_set, .capture_occupants, .capture_uncorrectable,
    .sample_valid, .sample_page, .sample_slow,
    .entry_valid, .entry_header, .entry_host_line, .entry_generation, .header_sent,
    .pipeline_old_generation_busy,
    .stat_request, .stat_corrected, .stat_uncorrectable, .error_set
  );

  remap_table u_table (
    .clk, .reset, .scan_en (1'b0),
    .lookup_read, .lookup_set, .lookup_entries,
    .write_request, .write_slot, .init_done_table, .remap_generation,
    .update_valid, .update_set, .update_way, .update_occupant, .update_done,
    .scrub_valid, .scrub_set, .scrub_way, .scrub_occupant,
    .test_write_valid, .test_set, .test_way, .test_occupant, .test_error_mask, .test_write_done,
    .stat_remap_update
  );

  // ------------------------------------------------------------------
  // Stub output stage: queue of OUTPUT_QUEUE_DEPTH plus output register
  // ------------------------------------------------------------------
  typedef struct { logic [63:0] header; logic [33:0] line; int accept_cycle; } out_t;
  out_t out_queue[$];
  out_t out_reg;
  logic out_valid = 0;
  assign header_sent = out_valid & fab_req_ready;
  int fab_count = 0;
  int max_queue = 0;
  int cycle = 0;
  int errors = 0;

  // accept cycle per request, in order
  int accept_cycles[$];
  int latency_entry_min = 1000, latency_entry_max = 0;
  int latency_fab_min = 1000, latency_fab_max = 0;

  always @(posedge clk) begin
    out_t incoming;
    logic sent;
    sent = out_valid & fab_req_ready;
    if (sent) begin
      int l;
      l = cycle - out_reg.accept_cycle;
      if (l < latency_fab_min) latency_fab_min = l;
      if (l > latency_fab_max) latency_fab_max = l;
      fab_count++;
    end
    if (entry_valid) begin
      incoming.header = entry_header;
      incoming.line = entry_host_line;
      incoming.accept_cycle = accept_cycles.pop_front();
      if (cycle - incoming.accept_cycle < latency_entry_min) latency_entry_min = cycle - incoming.accept_cycle;
      if (cycle - incoming.accept_cycle > latency_entry_max) latency_entry_max = cycle - incoming.accept_cycle;
    end
    if (!out_valid || sent) begin
      if (out_queue.size() > 0) begin
        out_reg = out_queue.pop_front();
        out_valid = 1;
        if (entry_valid) out_queue.push_back(incoming);
      end else if (entry_valid) begin
        out_reg = incoming;
        out_valid = 1;
      end else begin
        out_valid = 0;
      end
    end else if (entry_valid) begin
      out_queue.push_back(incoming);
    end
    if (out_queue.size() > max_queue) max_queue = out_queue.size();
    if (out_queue.size() > OUTPUT_QUEUE_DEPTH) begin
      $display("ERROR: output queue overflow %0d at cycle %0d", out_queue.size(), cycle);
      errors++;
    end
  end

  // ------------------------------------------------------------------
  // Reference code: brute-force nearest codeword with zero reserved bits
  // ------------------------------------------------------------------
  function automatic logic [38:0] ref_encode(logic [7:0] occupant);
    logic [6:0] check;
    check = 0;
    for (int i = 0; i < 8; i++) if (occupant[i]) check ^= CHECK_COLUMNS[7*i +: 7];
    return {check, 24'b0, occupant};
  endfunction

  // returns 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ref_decode(logic [38:0] word, output logic [7:0] occupant);
    occupant = word[7:0];
    for (int o = 0; o < 256; o++) begin
      int d;
      d = $countones(word ^ ref_encode(o[7:0]));
      if (d == 0) begin occupant = o[7:0]; return 0; end
      if (d == 1) begin occupant = o[7:0]; return 1; end
    end
    return 2;
  endfunction

  // memory peek
  function automatic logic [38:0] peek(int set, int way);
    case (way)
      0: return u_table.way_ram[0].ram.macro.memory[set];
      1: return u_table.way_ram[1].ram.macro.memory[set];
      2: return u_table.way_ram[2].ram.macro.memory[set];
      default: return u_table.way_ram[3].ram.macro.memory[set];
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Expected results, computed from the SRAM contents when the lookup reads
  // ------------------------------------------------------------------
  typedef struct {
    logic [63:0] header;
    logic [7:0]  occ [4];
    logic [3:0]  unc;
    logic [3:0]  cor;
    logic        generation;
    int          read_cycle;
  } expect_t;
  expect_t expect_queue[$];
  logic [2:0] read_valid_history = 0;
  logic [2:0] read_gen_history = 0;
  int busy_cycles = 0;

  // model occupant table (reference for the decode of clean/single entries)
  logic [7:0] model_occ [2048][4];

  int lookups = 0, entries = 0, scrubs_seen = 0, corrected_seen = 0, uncorrectable_seen = 0;
  int poisoned_seen = 0;
  int ready_low_after_init = 0;
  int ready_low_any = 0;
  int any_before;
  int remap_writes = 0;
  logic valid_prev;
  int scrub_write_count = 0;

  always @(negedge clk) cycle++;

  always @(posedge clk) begin
    if (!reset && init_done_table) begin
      if (host_req_valid && !host_req_ready) ready_low_after_init++;
      if (!host_req_ready) ready_low_any++;
      if (u_table.write_now) remap_writes++;
      if (u_table.write_now && !u_table.select_update && !u_table.select_test) scrub_write_count++;
    end
    if (host_req_valid && host_req_ready) accept_cycles.push_back(cycle);
    if (lookup_read) begin
      expect_t e;
      e.header = u_translate.stage1_header;
      e.generation = remap_generation;
      e.read_cycle = cycle;
      for (int w = 0; w < 4; w++) begin
        int r;
        logic [7:0] o;
        r = ref_decode(peek(lookup_set, w), o);
        e.occ[w] = o;
        e.unc[w] = (r == 2);
        e.cor[w] = (r == 1);
        if (r != 2 && o != model_occ[lookup_set][w]) begin
          $display("ERROR: SRAM set %0d way %0d holds %0d, model %0d", lookup_set, w, o, model_occ[lookup_set][w]);
          errors++;
        end
      end
      if (lookup_set != e.header[31:21]) begin
        $display("ERROR: lookup_set mismatch"); errors++;
      end
      expect_queue.push_back(e);
      lookups++;
    end
    if (capture_valid) begin
      expect_t e;
      int found;
      found = 0;
      foreach (expect_queue[k]) if (expect_queue[k].read_cycle == cycle - 2) begin e = expect_queue[k]; found = 1; end
      if (!found) begin $display("ERROR: capture without lookup"); errors++; end
      if (capture_set != e.header[31:21] || capture_uncorrectable != e.unc) begin
        $display("ERROR: capture set/unc %0d %b expected %0d %b", capture_set, capture_uncorrectable, e.header[31:21], e.unc);
        errors++;
      end
      for (int w = 0; w < 4; w++)
        if (!e.unc[w] && capture_occupants[8*w +: 8] != e.occ[w]) begin
          $display("ERROR: capture occupant way %0d = %0d expected %0d", w, capture_occupants[8*w +: 8], e.occ[w]);
          errors++;
        end
      if (stat_corrected != (|e.cor)) begin $display("ERROR: stat_corrected"); errors++; end
      if (stat_uncorrectable != (|e.unc)) begin $display("ERROR: stat_uncorrectable"); errors++; end
      if (stat_uncorrectable && error_set != e.header[31:21]) begin $display("ERROR: error_set"); errors++; end
      if (scrub_valid != (|e.cor)) begin $display("ERROR: scrub_valid"); errors++; end
      if (scrub_valid) begin
        scrubs_seen++;
        if (!e.cor[scrub_way] || scrub_occupant != e.occ[scrub_way] || scrub_set != e.header[31:21]) begin
          $display("ERROR: scrub content"); errors++;
        end
      end
      if (stat_corrected) corrected_seen++;
      if (stat_uncorrectable) uncorrectable_seen++;
    end
    if (entry_valid) begin
      expect_t e;
      logic [7:0] tag; logic [10:0] set; logic [14:0] line;
      logic hit; logic [1:0] hw; logic fast; logic poison; logic [33:0] media;
      logic [63:0] expected;
      e = expect_queue.pop_front();
      if (e.read_cycle != cycle - 3) begin $display("ERROR: entry latency from read %0d", cycle - e.read_cycle); errors++; end
      tag = e.header[39:32]; set = e.header[31:21]; line = e.header[20:6];
      hit = 0; hw = 0;
      for (int w = 0; w < 4; w++) if (!e.unc[w] && e.occ[w] == tag) begin hit = 1; hw = w[1:0]; end
      poison = 0;
      if (hit) begin fast = 1; media = {6'b0, set, hw, line}; end
      else if (|e.unc) begin
        poison = 1;
        if (tag < 4) begin fast = 1; media = {6'b0, set, tag[1:0], line}; end
        else begin fast = 0; media = {tag, set, line}; end
      end
      else if (tag < 4) begin fast = 0; media = {e.occ[tag[1:0]], set, line}; end
      else begin fast = 0; media = {tag, set, line}; end
      expected = {e.header[63:42], poison, fast, media, e.header[5:0]};
      if (entry_header !== expected) begin
        $display("ERROR: cycle %0d header %h expected %h", cycle, entry_header, expected);
        errors++;
      end
      if (entry_host_line !== e.header[39:6] || entry_generation !== e.generation) begin
        $display("ERROR: host line / generation"); errors++;
      end
      if (!sample_valid || sample_page != e.header[39:21] || sample_slow != !fast || !stat_request) begin
        $display("ERROR: sample"); errors++;
      end
      if (poison) poisoned_seen++;
      entries++;
    end else if (sample_valid || stat_request) begin
      $display("ERROR: sample without entry"); errors++;
    end
    // generation busy: lookups read two and three cycles ago sit in stages 3 and 4
    begin
      logic busy;
      busy = (read_valid_history[1] && read_gen_history[1] != remap_generation)
          || (read_valid_history[2] && read_gen_history[2] != remap_generation);
      if (busy != pipeline_old_generation_busy) begin $display("ERROR: busy at cycle %0d", cycle); errors++; end
      if (busy) busy_cycles++;
      read_valid_history = {read_valid_history[1:0], lookup_read};
      read_gen_history = {read_gen_history[1:0], remap_generation};
    end
  end

  // model update on completion pulses (the write was made in the previous cycle)
  logic [10:0] pend_update_set; logic [1:0] pend_update_way; logic [7:0] pend_update_occ;
  logic [10:0] pend_test_set; logic [1:0] pend_test_way; logic [7:0] pend_test_occ;
  always @(posedge clk) begin
    if (update_done) model_occ[pend_update_set][pend_update_way] = pend_update_occ;
    if (test_write_done) model_occ[pend_test_set][pend_test_way] = pend_test_occ;
  end

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------
  logic [18:0] hot_page;
  int mode_hot = 0;
  int host_rate = 100;    // percent of cycles with valid
  int fab_rate = 100;
  int host_enable = 0;

  function automatic logic [63:0] random_header(logic [18:0] page);
    logic [63:0] h;
    h = {$urandom, $urandom};
    h[39:21] = page;
    h[41:40] = 2'b00;
    return h;
  endfunction

  function automatic logic [18:0] random_page();
    logic [18:0] p;
    p = $urandom;
    // bias some pages to small tags so both home rules are exercised
    if (($urandom % 4) == 0) p[18:11] = $urandom % 8;
    return p;
  endfunction

  always @(negedge clk) begin
    fab_req_ready = (($urandom % 100) < fab_rate);
    if (host_enable) begin
      host_req_valid = (($urandom % 100) < host_rate);
      host_req_header = random_header(mode_hot ? hot_page : random_page());
    end
  end

  task automatic do_update(input logic [10:0] set, input logic [1:0] way, input logic [7:0] occ);
    @(negedge clk);
    update_valid = 1; update_set = set; update_way = way; update_occupant = occ;
    pend_update_set = set; pend_update_way = way; pend_update_occ = occ;
    @(negedge clk);
    update_valid = 0;
    while (!update_done) @(posedge clk);
  endtask

  task automatic do_test_write(input logic [10:0] set, input logic [1:0] way, input logic [7:0] occ, input logic [38:0] mask);
    @(negedge clk);
    test_write_valid = 1; test_set = set; test_way = way; test_occupant = occ; test_error_mask = mask;
    pend_test_set = set; pend_test_way = way; pend_test_occ = occ;
    @(negedge clk);
    test_write_valid = 0;
    while (!test_write_done) @(posedge clk);
  endtask

  task automatic wait_drain();
    host_enable = 0;
    @(negedge clk);
    host_req_valid = 0;
    repeat (40) @(posedge clk);
  endtask

  function automatic logic [38:0] random_mask(int weight);
    logic [38:0] m;
    m = 0;
    while ($countones(m) < weight) m[$urandom % 39] = 1;
    return m;
  endfunction

  // Pick an occupant for (set, way) keeping one tag per set
  function automatic logic [7:0] fresh_occupant(logic [10:0] set);
    logic [7:0] o;
    logic ok;
    do begin
      o = 4 + ($urandom % 252);
      ok = 1;
      for (int w = 0; w < 4; w++) if (model_occ[set][w] == o) ok = 0;
    end while (!ok);
    return o;
  endfunction

  // single lookup of a page issued at a given cycle
  task automatic single_lookup(input logic [18:0] page);
    @(negedge clk);
    while (!host_req_ready) @(negedge clk);
    host_req_valid = 1;
    host_req_header = random_header(page);
    @(negedge clk);
    host_req_valid = 0;
  endtask

  initial begin
    int init_cycles;
    int lost_before, writes_before, accepts;
    int phase_errors;
    host_req_valid = 0; host_req_header = 0;
    update_valid = 0; test_write_valid = 0; fab_req_ready = 1;
    update_set = 0; update_way = 0; update_occupant = 0;
    test_set = 0; test_way = 0; test_occupant = 0; test_error_mask = 0;
    for (int s = 0; s < 2048; s++) for (int w = 0; w < 4; w++) model_occ[s][w] = w[7:0];
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 0;
    init_cycles = 0;
    while (!init_done_table) begin @(posedge clk); init_cycles++; end
    $display("RESULT init cycles after reset release: %0d", init_cycles);
    begin
      int bad;
      bad = 0;
      for (int s = 0; s < 2048; s++) for (int w = 0; w < 4; w++)
        if (peek(s, w) !== ref_encode(w[7:0])) bad++;
      $display("RESULT identity entries wrong after init: %0d", bad);
      errors += bad;
    end
    @(posedge clk);
    @(posedge clk);
    if (!host_req_ready) begin $display("ERROR: ready low after init"); errors++; end

    // ---------------- Phase 1: identity, full rate ----------------
    host_enable = 1; host_rate = 100; fab_rate = 100;
    lost_before = ready_low_after_init;
    repeat (5000) @(posedge clk);
    wait_drain();
    $display("RESULT phase1 identity: entries %0d lost cycles %0d latency entry %0d..%0d fab %0d..%0d errors %0d",
             entries, ready_low_after_init - lost_before, latency_entry_min, latency_entry_max,
             latency_fab_min, latency_fab_max, errors);

    // ---------------- Phase 2: updates at full rate ----------------
    lost_before = ready_low_after_init;
    writes_before = remap_writes;
    host_enable = 1;
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          logic [10:0] s; logic [1:0] w; logic [7:0] o;
          s = $urandom; w = $urandom;
          // alternate between a fresh tag and restoring the identity
          if (model_occ[s][w] == w) o = fresh_occupant(s);
          else o = w;
          do_update(s, w, o);
          repeat ($urandom % 5) @(posedge clk);
        end
      end
    join
    wait_drain();
    $display("RESULT phase2 updates: writes %0d lost cycles %0d generation %0d errors %0d",
             remap_writes - writes_before, ready_low_after_init - lost_before, remap_generation, errors);
    if (remap_writes - writes_before != ready_low_after_init - lost_before) begin
      $display("ERROR: lost cycles differ from writes"); errors++;
    end

    // ---------------- Phase 3: random backpressure ----------------
    fab_rate = 60; host_rate = 90; host_enable = 1;
    repeat (5000) @(posedge clk);
    fab_rate = 100;
    wait_drain();
    $display("RESULT phase3 backpressure: entries %0d fab sent %0d max queue %0d errors %0d",
             entries, fab_count, max_queue, errors);

    // ---------------- Phase 4: single errors ----------------
    begin
      int scrubs_before, cor_before, remaining;
      scrubs_before = scrub_write_count; cor_before = corrected_seen;
      for (int i = 0; i < 40; i++) begin
        logic [10:0] s; logic [1:0] w; logic [18:0] page;
        s = $urandom; w = $urandom;
        do_test_write(s, w, model_occ[s][w], random_mask(1));
        page = {8'($urandom), s};
        single_lookup(page);
        repeat (12) @(posedge clk);
        if (peek(s, w) !== ref_encode(model_occ[s][w])) begin
          $display("ERROR: set %0d way %0d not scrubbed", s, w); errors++;
        end
      end
      $display("RESULT phase4 single errors: 40 injected, corrected lookups %0d, scrub writes %0d errors %0d",
               corrected_seen - cor_before, scrub_write_count - scrubs_before, errors);
    end

    // ---------------- Phase 4b: single error on a hot page ----------------
    begin
      int scrubs_before, lost0, writes0;
      logic [10:0] s;
      s = 11'h155;
      do_test_write(s, 2, model_occ[s][2], random_mask(1));
      do_test_write(s, 1, model_occ[s][1], random_mask(1));
      scrubs_before = scrub_write_count; lost0 = ready_low_after_init; writes0 = remap_writes;
      hot_page = {8'd2, s}; mode_hot = 1; host_enable = 1; host_rate = 100;
      repeat (200) @(posedge clk);
      wait_drain(); mode_hot = 0;
      $display("RESULT phase4b hot page, two single errors: scrub writes %0d lost cycles %0d writes %0d",
               scrub_write_count - scrubs_before, ready_low_after_init - lost0, remap_writes - writes0);
      if (peek(s, 2) !== ref_encode(model_occ[s][2]) || peek(s, 1) !== ref_encode(model_occ[s][1])) begin
        $display("ERROR: hot set not scrubbed"); errors++;
      end
    end

    // ---------------- Phase 5: double errors ----------------
    begin
      int unc_before, poison_before;
      unc_before = uncorrectable_seen; poison_before = poisoned_seen;
      for (int i = 0; i < 40; i++) begin
        logic [10:0] s; logic [1:0] w; logic [18:0] page; logic [38:0] entry_before;
        s = $urandom; w = $urandom;
        do_test_write(s, w, model_occ[s][w], random_mask(2));
        entry_before = peek(s, w);
        // page whose tag is the occupant of that way (would hit), a page homed there, and a random page
        single_lookup({model_occ[s][w], s});
        single_lookup({6'b0, w, s});
        single_lookup({model_occ[s][w + 2'd1], s});
        single_lookup({8'($urandom), s});
        repeat (12) @(posedge clk);
        if (peek(s, w) !== entry_before) begin $display("ERROR: double error entry changed"); errors++; end
        // restore a clean entry
        do_test_write(s, w, model_occ[s][w], 39'b0);
      end
      $display("RESULT phase5 double errors: 40 injected, 160 lookups, uncorrectable lookups %0d poisoned %0d errors %0d",
               uncorrectable_seen - unc_before, poisoned_seen - poison_before, errors);
    end

    // ---------------- Phase 6: update and scrub race ----------------
    begin
      int race_cases;
      race_cases = 0;
      for (int offset = -6; offset <= 10; offset++) begin
        for (int rep = 0; rep < 8; rep++) begin
          logic [10:0] s; logic [1:0] w; logic [7:0] new_occ;
          s = $urandom; w = $urandom;
          do_test_write(s, w, model_occ[s][w], random_mask(1));
          new_occ = (model_occ[s][w] == w) ? fresh_occupant(s) : {6'b0, w};
          repeat (3) @(posedge clk);
          fork
            begin
              // a stream of lookups of the set around the update
              for (int k = 0; k < 6; k++) begin
                @(negedge clk);
                host_req_valid = 1;
                host_req_header = random_header({8'($urandom), s});
              end
              @(negedge clk);
              host_req_valid = 0;
            end
            begin
              repeat (offset + 6) @(negedge clk);
              update_valid = 1; update_set = s; update_way = w; update_occupant = new_occ;
              pend_update_set = s; pend_update_way = w; pend_update_occ = new_occ;
              @(negedge clk);
              update_valid = 0;
            end
          join
          while (u_table.update_pending) @(posedge clk);
          repeat (20) @(posedge clk);
          if (peek(s, w) !== ref_encode(new_occ)) begin
            $display("ERROR: race offset %0d: set %0d way %0d holds %h expected %h", offset, s, w, peek(s, w), ref_encode(new_occ));
            errors++;
          end
          race_cases++;
        end
      end
      $display("RESULT phase6 update/scrub race: %0d cases errors %0d", race_cases, errors);
    end

    // ---------------- Phase 7: mixed traffic with updates and errors ----------------
    lost_before = ready_low_after_init;
    any_before = ready_low_any;
    writes_before = remap_writes;
    host_enable = 1; host_rate = 100; fab_rate = 100;
    for (int i = 0; i < 100; i++) begin
      logic [10:0] s; logic [1:0] w; logic [7:0] o;
      s = $urandom % 16; w = $urandom;
      if ($urandom % 3 == 0) do_test_write(s, w, model_occ[s][w], random_mask(1));
      else begin
        if (model_occ[s][w] == w) o = fresh_occupant(s); else o = w;
        do_update(s, w, o);
      end
    end
    wait_drain();
    $display("RESULT phase7 mixed: writes %0d lost cycles %0d ready-low cycles %0d errors %0d",
             remap_writes - writes_before, ready_low_after_init - lost_before, ready_low_any - any_before, errors);
    if (remap_writes - writes_before != ready_low_any - any_before) begin
      $display("ERROR: lost cycles differ from writes"); errors++;
    end

    // ---------------- Phase 8: reset in mid-traffic ----------------
    begin
      int entries0, ready_in_reset;
      host_enable = 1; host_rate = 100; fab_rate = 70;
      do_test_write(11'd7, 2'd1, model_occ[7][1], random_mask(2));
      repeat (37) @(posedge clk);
      @(negedge clk);
      reset = 1;
      ready_in_reset = 0;
      repeat (2) @(posedge clk);
      expect_queue.delete(); accept_cycles.delete(); out_queue.delete(); out_valid = 0;
      read_valid_history = 0;
      for (int s = 0; s < 2048; s++) for (int w = 0; w < 4; w++) model_occ[s][w] = w[7:0];
      repeat (3) begin @(posedge clk); if (host_req_ready || entry_valid || lookup_read || write_slot) ready_in_reset++; end
      @(negedge clk);
      reset = 0;
      while (!init_done_table) begin
        @(posedge clk);
        if (host_req_ready || entry_valid || scrub_valid) ready_in_reset++;
      end
      entries0 = entries;
      repeat (3000) @(posedge clk);
      fab_rate = 100;
      wait_drain();
      $display("RESULT phase8 reset mid-traffic: activity during reset or init %0d, entries after %0d, set 7 way 1 clean %0d errors %0d",
               ready_in_reset, entries - entries0, peek(7, 1) === ref_encode(8'd1), errors);
      if (ready_in_reset != 0 || peek(7, 1) !== ref_encode(8'd1)) errors++;
    end

    $display("RESULT generation busy cycles %0d", busy_cycles);
    $display("RESULT totals: lookups %0d entries %0d fab %0d scrub pulses %0d remaining expectations %0d",
             lookups, entries, fab_count, scrubs_seen, expect_queue.size());
    if (errors == 0) $display("PASS"); else $display("FAIL errors %0d", errors);
    $finish;
  end

endmodule
