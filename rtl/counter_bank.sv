// ----------------------------------------------------------------------------
// counter_bank.sv  Tagged access counters for one bank
// ----------------------------------------------------------------------------
module counter_bank
  import tiering_pkg::*;
#(
  parameter int unsigned BANK = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic        clear_done,

  // Samples
  input  logic        sample_valid,
  input  logic [7:0]  sample_word,
  input  logic [1:0]  sample_slot,
  input  logic [4:0]  sample_tag,
  input  logic        sample_slow,
  output logic        sample_drop,
  input  logic        epoch_tick,

  // Counter read
  input  logic        query_valid,
  input  logic [7:0]  query_word,
  input  logic [1:0]  query_slot,
  output logic        query_done,
  output logic [4:0]  query_tag,
  output logic [9:0]  query_count,

  // Offers toward the sorter
  // An offer is taken in every cycle in which valid and ready are both high.
  // Both come from registers, and ready never depends on the offer.
  output logic        offer_valid,
  input  logic        offer_ready,
  output logic [18:0] offer_page,
  output logic [9:0]  offer_count,
  output logic        offer_update_only
);

  localparam logic [3:0] BANK_INDEX = 4'(BANK);
  localparam int         WORD_BITS  = 64;
  localparam int         SAMPLE_BITS = 16;
  localparam int         OFFER_BITS = PAGE_BITS + COUNT_BITS + 1;

  // Bit 63, the reserved bit of slot 3, holds the epoch mark of the word.
  // A word whose mark differs from the bank's mark has not been halved in
  // this epoch yet, so the sweep, a load and the held word all halve it
  // exactly once, whichever reaches it first.
  localparam int MARK_BIT = 63;

  // Brings a word into the current epoch
  function automatic logic [WORD_BITS-1:0] current_word(
    input logic [WORD_BITS-1:0] word,
    input logic                 mark
  );
    logic [WORD_BITS-1:0] result;
    result = word;
    if (word[MARK_BIT] != mark) begin
      for (int slot = 0; slot < 4; slot++) begin
        result[16*slot +: COUNT_BITS] = {1'b0, word[16*slot+1 +: COUNT_BITS-1]};
      end
      result[MARK_BIT] = mark;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic bank_clk;
  logic clock_enable;

  clock_gate gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      clear_done    <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------

  logic [SAMPLE_BITS-1:0] queue_entry [BANK_QUEUE_DEPTH];
  logic [2:0]             queue_write_pointer;
  logic [2:0]             queue_read_pointer;
  logic [3:0]             queue_count;
  logic [3:0]             queue_count_next;
  logic                   queue_full;
  logic                   queue_push;
  logic                   queue_pop;
  logic [SAMPLE_BITS-1:0] queue_sample;
  logic [SAMPLE_BITS-1:0] queue_head;
  logic                   head_write;

  assign queue_full   = (queue_count == 4'(BANK_QUEUE_DEPTH));
  assign queue_push   = sample_valid & ~queue_full;
  assign queue_sample = {sample_slow, sample_tag, sample_slot, sample_word};

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push & ~queue_pop) begin
      queue_count_next = queue_count + 4'd1;
    end else if (queue_pop & ~queue_push) begin
      queue_count_next = queue_count - 4'd1;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (queue_push) begin
      queue_entry[queue_write_pointer] <= queue_sample;
    end
  end

  // The head is a register copy of the entry at the read pointer, so the
  // read mux stays off the fetch decision. A push lands on the next head
  // when the queue is empty, or holds one entry that is popped.
  assign head_write = queue_push & (queue_pop ? (queue_count == 4'd1) : (queue_count == 4'd0));

  always_ff @(posedge bank_clk) begin
    if (head_write) begin
      queue_head <= queue_sample;
    end else if (queue_pop) begin
      queue_head <= queue_entry[queue_read_pointer + 3'd1];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      sample_drop         <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count_next;
      sample_drop <= sample_valid & queue_full;
    end
  end

  // --------------------------------------------------------------------------
  // Operation register
  // --------------------------------------------------------------------------

  logic       op_valid;
  logic [7:0] op_word;
  logic [1:0] op_slot;
  logic [4:0] op_tag;
  logic       op_slow;
  logic       op_load;
  logic       op_valid_next;
  logic       op_hit;
  logic [3:0] slot_select;

  // Kept through synthesis as the late change's hooks: its generator
  // advances on op_apply and its gate cuts decrement_enable.
  (* keep *) logic op_apply;

  assign op_load       = ~clearing & (~op_valid | op_apply);
  assign queue_pop     = op_load & (queue_count != 4'd0);
  assign op_valid_next = op_load ? (queue_count != 4'd0) : op_valid;

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= op_valid_next;
    end
  end

  // slot_select is op_slot decoded, for the slot mux and the write-back
  always_ff @(posedge bank_clk) begin
    if (queue_pop) begin
      {op_slow, op_tag, op_slot, op_word} <= queue_head;
      slot_select <= 4'b0001 << queue_head[9:8];
    end
  end

  // --------------------------------------------------------------------------
  // Epoch mark
  // --------------------------------------------------------------------------

  // Samples that reached the bank up to the tick are counted before the
  // halving, so the mark flips only once they have all been applied.
  logic       epoch_mark;
  logic       tick_waiting;
  logic [3:0] tick_wait_count;
  logic [3:0] pending_samples;
  logic       epoch_flip;

  assign pending_samples = queue_count_next + {3'd0, op_valid_next};
  assign epoch_flip      = tick_waiting
                         & ((tick_wait_count == 4'd0) | (op_apply & (tick_wait_count == 4'd1)));

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      epoch_mark      <= 1'b0;
      tick_waiting    <= 1'b0;
      tick_wait_count <= '0;
    end else begin
      if (epoch_flip) begin
        epoch_mark   <= ~epoch_mark;
        tick_waiting <= 1'b0;
      end else if (epoch_tick & ~tick_waiting) begin
        tick_waiting    <= 1'b1;
        tick_wait_count <= pending_samples;
      end else if (tick_waiting & op_apply) begin
        tick_wait_count <= tick_wait_count - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held word and update loop
  // --------------------------------------------------------------------------

  logic                 held_valid;
  logic [7:0]           held_word;
  logic [WORD_BITS-1:0] held_data;
  logic                 loading;
  logic [3:0]           slot_loading;
  logic [WORD_BITS-1:0] read_data;
  logic                 offer_full;

  assign op_apply = (op_hit | loading) & ~offer_full;

  // Hit on the held word
  // op_hit is registered and always equals op_valid & held_valid &
  // (op_word == held_word). A load makes the operation's word the held
  // word and a pop brings in the head, so its next value is one of three
  // compares between registers.
  logic [7:0] head_word;
  logic       head_hit;
  logic       head_is_op;
  logic       op_hit_next;

  assign head_word  = queue_head[7:0];
  assign head_hit   = held_valid & (head_word == held_word);
  assign head_is_op = (head_word == op_word);

  always_comb begin
    if (queue_pop & loading) begin
      op_hit_next = head_is_op;
    end else if (queue_pop) begin
      op_hit_next = head_hit;
    end else begin
      op_hit_next = op_valid_next & (op_hit | loading);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      op_hit <= 1'b0;
    end else begin
      op_hit <= op_hit_next;
    end
  end

  // Source word, brought into the epoch
  // Each slot takes its source from its own copy of loading.
  logic [WORD_BITS-1:0] base_word;
  logic [WORD_BITS-1:0] fresh_word;
  logic                 base_stale;
  logic                 read_stale;
  logic                 held_stale;
  logic [3:0]           slot_stale;

  assign read_stale = (read_data[MARK_BIT] != epoch_mark);
  assign held_stale = (held_data[MARK_BIT] != epoch_mark);
  assign base_stale = (base_word[MARK_BIT] != epoch_mark);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      base_word[16*slot +: 16] = slot_loading[slot] ? read_data[16*slot +: 16] : held_data[16*slot +: 16];
      slot_stale[slot]         = slot_loading[slot] ? read_stale : held_stale;
    end
  end

  always_comb begin
    fresh_word = base_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_stale[slot]) begin
        fresh_word[16*slot +: COUNT_BITS] = {1'b0, base_word[16*slot+1 +: COUNT_BITS-1]};
      end
    end
    fresh_word[MARK_BIT] = epoch_mark;
  end

  // Slot select
  // The slot is taken before halving, and the zero and full tests are made
  // on both forms, so the mark bit of the read data stays off the front of
  // the loop.
  logic [14:0] slot_bits;
  logic [4:0]  owner_tag;
  logic [9:0]  count;
  logic        count_zero;
  logic        count_full;

  always_comb begin
    slot_bits = '0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_bits = slot_bits | (base_word[16*slot +: 15] & {15{slot_select[slot]}});
    end
  end

  assign owner_tag  = slot_bits[14:10];
  assign count      = base_stale ? {1'b0, slot_bits[9:1]} : slot_bits[9:0];
  assign count_zero = base_stale ? (slot_bits[9:1] == 9'd0) : (slot_bits[9:0] == 10'd0);
  assign count_full = ~base_stale & (slot_bits[9:0] == 10'd1023);

  // Tag compare and count rule
  logic            tag_match;
  logic            take_over;
  logic            decrement_wanted;
  (* keep *) logic decrement_enable;

  assign tag_match        = (owner_tag == op_tag);
  assign take_over        = ~tag_match & count_zero;
  assign decrement_wanted = ~tag_match & ~count_zero;

  // Synthesis would build the count and offer from tag_match and
  // count_zero directly, so the late change's gate would have no single
  // net to cut. A kept buffer makes decrement_enable that net.
  hook_buffer decrement_hook (
    .in  (decrement_wanted),
    .out (decrement_enable)
  );

  logic [9:0] count_next;
  logic [4:0] tag_next;

  always_comb begin
    count_next = count;
    if (tag_match) begin
      if (~count_full) begin
        count_next = count + 10'd1;
      end
    end else if (count_zero) begin
      count_next = 10'd1;
    end else if (decrement_enable) begin
      count_next = count - 10'd1;
    end
  end

  assign tag_next = take_over ? op_tag : owner_tag;

  // Write the slot back
  logic [WORD_BITS-1:0] updated_word;

  always_comb begin
    updated_word = fresh_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (op_apply & slot_select[slot]) begin
        updated_word[16*slot +: 15] = {tag_next, count_next};
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (loading) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (loading) begin
      held_word <= op_word;
    end
    held_data <= updated_word;
  end

  // --------------------------------------------------------------------------
  // Offer buffer
  // --------------------------------------------------------------------------

  // A match or take-over offers the accessed page, a decrement the owner's
  logic                  offer_push;
  logic [OFFER_BITS-1:0] offer_new;
  logic [OFFER_BITS-1:0] offer_head;
  logic [OFFER_BITS-1:0] offer_second;
  logic [1:0]            offer_fill;

  assign offer_push = op_apply & (((tag_match | count_zero) & op_slow) | decrement_enable);
  assign offer_new  = {decrement_enable, tag_next, op_slot, op_word, BANK_INDEX, count_next};
  assign offer_full = (offer_fill == 2'd2);

  // offer_ready is a register in counter_collect and crosses a long wire,
  // so it only selects between next states worked out for both of its values.
  // The free entry takes the new offer in every cycle and only the fill
  // count depends on the push, which keeps the update loop off the entry
  // enables.
  logic [1:0] fill_kept;
  logic [1:0] fill_taken;

  assign fill_kept  = offer_fill + {1'b0, offer_push};
  assign fill_taken = fill_kept - {1'b0, offer_valid};

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      offer_fill  <= '0;
      offer_valid <= 1'b0;
    end else if (offer_ready) begin
      offer_fill  <= fill_taken;
      offer_valid <= (fill_taken != 2'd0);
    end else begin
      offer_fill  <= fill_kept;
      offer_valid <= (fill_kept != 2'd0);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (offer_ready) begin
      if (offer_fill == 2'd2) begin
        offer_head <= offer_second;
      end else begin
        offer_head <= offer_new;
      end
    end else if (offer_fill == 2'd0) begin
      offer_head <= offer_new;
    end
    if (~offer_ready & (offer_fill == 2'd1)) begin
      offer_second <= offer_new;
    end
  end

  assign offer_update_only = offer_head[OFFER_BITS-1];
  assign offer_page        = offer_head[COUNT_BITS +: PAGE_BITS];
  assign offer_count       = offer_head[COUNT_BITS-1:0];

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  // The walk is due one word every 8 cycles after the flip, so it ends by
  // about cycle 2,048 even with the bank saturated, half the shortest epoch.
  logic        walk_active;
  logic [7:0]  walk_address;
  logic [11:0] walk_elapsed;
  logic        walk_writing;
  logic [7:0]  walk_write_address;
  logic        walk_skip;
  logic        walk_wants;
  logic        walk_behind;
  logic        walk_advance;
  logic        grant_walk;

  assign walk_skip    = walk_active & held_valid & (walk_address == held_word);
  assign walk_wants   = walk_active & ~walk_skip;
  assign walk_behind  = ({1'b0, walk_address} < walk_elapsed[11:3]);
  assign walk_advance = walk_skip | grant_walk;

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      walk_active  <= 1'b0;
      walk_address <= '0;
      walk_elapsed <= '0;
      walk_writing <= 1'b0;
    end else begin
      walk_writing <= grant_walk;
      if (epoch_flip) begin
        walk_active  <= 1'b1;
        walk_address <= '0;
        walk_elapsed <= '0;
      end else if (walk_active) begin
        if (walk_elapsed != 12'hfff) begin
          walk_elapsed <= walk_elapsed + 12'd1;
        end
        if (walk_advance) begin
          walk_address <= walk_address + 8'd1;
          if (walk_address == 8'd255) begin
            walk_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (grant_walk) begin
      walk_write_address <= walk_address;
    end
  end

  // --------------------------------------------------------------------------
  // Counter read
  // --------------------------------------------------------------------------

  logic       query_pending;
  logic [7:0] query_word_held;
  logic [1:0] query_slot_held;
  logic       query_hit;
  logic       query_reading;
  logic       grant_query;

  assign query_hit = query_pending & held_valid & (query_word_held == held_word);

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      query_pending <= 1'b0;
      query_reading <= 1'b0;
    end else begin
      query_reading <= grant_query;
      if (query_valid) begin
        query_pending <= 1'b1;
      end else if (query_hit | grant_query) begin
        query_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (query_valid) begin
      query_word_held <= query_word;
      query_slot_held <= query_slot;
    end
  end

  // Answer from the held word or from the word read last cycle
  logic [WORD_BITS-1:0] query_source;
  logic [14:0]          query_bits;
  logic                 query_stale;

  assign query_source = query_reading ? read_data : held_data;
  assign query_bits   = query_source[16*query_slot_held +: 15];
  assign query_stale  = (query_source[MARK_BIT] != epoch_mark);

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      query_done <= 1'b0;
    end else begin
      query_done <= query_hit | query_reading;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (query_hit | query_reading) begin
      query_tag   <= query_bits[14:10];
      query_count <= query_stale ? {1'b0, query_bits[9:1]} : query_bits[9:0];
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // Order: clear, write-back of a load, sweep write, late sweep read, fetch,
  // sweep read, counter read. A load or sweep write always follows its read,
  // so the read data is never taken after an idle cycle.
  logic       port_reserved;
  logic       fetch_wants;
  logic       grant_fetch;
  logic       op_fetch;
  logic       head_fetch;

  // A sample to a new word is fetched as it moves into the operation
  // register, so a change of word costs no cycle. Bursts to different words
  // of one bank would otherwise lose a cycle at each change and fill the
  // queue. A fetch ahead that is not granted is made from the operation
  // register in the next cycle as before.
  assign op_fetch      = op_valid & ~op_hit & ~loading;
  assign head_fetch    = queue_pop & ~loading & ~head_hit;

  assign port_reserved = clearing | loading | walk_writing;
  assign fetch_wants   = op_fetch | head_fetch;
  assign grant_walk    = ~port_reserved & walk_wants & (walk_behind | ~fetch_wants);
  assign grant_fetch   = ~port_reserved & fetch_wants & ~(walk_wants & walk_behind) & ~epoch_flip;
  assign grant_query   = ~port_reserved & query_pending & ~query_hit & ~walk_wants & ~fetch_wants;

  // The copies of loading in slot_loading drive the source select of the
  // update loop. Every one is kept, because synthesis merges equal
  // registers and the merged net would again need a buffer tree.
  (* keep *)
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      loading <= 1'b0;
    end else begin
      loading <= grant_fetch;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : load_copies
    (* keep *)
    always_ff @(posedge bank_clk) begin
      if (reset) begin
        slot_loading[slot] <= 1'b0;
      end else begin
        slot_loading[slot] <= grant_fetch;
      end
    end
  end

  logic                 ram_enable;
  logic                 ram_write;
  logic [7:0]           ram_address;
  logic [WORD_BITS-1:0] ram_write_data;

  assign ram_enable = clearing | (loading & held_valid) | walk_writing
                    | grant_walk | grant_fetch | grant_query;
  assign ram_write  = clearing | loading | walk_writing;

  always_comb begin
    if (clearing) begin
      ram_address = clear_address;
    end else if (loading) begin
      ram_address = held_word;
    end else if (walk_writing) begin
      ram_address = walk_write_address;
    end else if (grant_walk) begin
      ram_address = walk_address;
    end else if (grant_fetch & op_fetch) begin
      ram_address = op_word;
    end else if (grant_fetch) begin
      ram_address = head_word;
    end else begin
      ram_address = query_word_held;
    end
  end

  // The held word is brought into the epoch in the cycle after a flip, and
  // no load is allowed in that cycle, so its write-back needs no halving.
  always_comb begin
    if (clearing) begin
      ram_write_data = '0;
    end else if (walk_writing) begin
      ram_write_data = current_word(read_data, epoch_mark);
    end else begin
      ram_write_data = held_data;
    end
  end

  counter_ram ram (
    .clk        (bank_clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  assign clock_enable = clearing | sample_valid | sample_drop | epoch_tick
                      | (queue_count != 4'd0) | op_valid | loading
                      | tick_waiting | walk_active | walk_writing
                      | query_valid | query_pending | query_reading | query_done
                      | offer_valid;

endmodule
