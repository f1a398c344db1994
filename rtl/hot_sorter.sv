// ----------------------------------------------------------------------------
// hot_sorter.sv  Sorted list of the hottest slow-tier pages
// ----------------------------------------------------------------------------
module hot_sorter
  import tiering_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        offer_valid,
  input  logic [18:0] offer_page,
  input  logic [9:0]  offer_count,
  input  logic        offer_update_only,
  input  logic        epoch_tick,

  output logic        head_valid,
  output logic [18:0] head_page,
  output logic [9:0]  head_count,

  input  logic        remove_valid,
  input  logic [18:0] remove_page,

  input  logic [5:0]  window_index,
  output logic [31:0] window_entry
);

  localparam int DEPTH       = SORTER_DEPTH;
  localparam int ENTRY_WIDTH = 1 + PAGE_BITS + COUNT_BITS;

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  // Every request is registered here and applied to the list in the next
  // cycle. While a request waits in this stage its page is compared with the
  // list, so the match is a register when the list is updated.
  logic                  staged_offer_valid;
  logic [PAGE_BITS-1:0]  staged_offer_page;
  logic [COUNT_BITS-1:0] staged_offer_count;
  logic                  staged_update_only;
  logic                  staged_tick;
  logic                  staged_remove_valid;
  logic [PAGE_BITS-1:0]  staged_remove_page;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_offer_valid  <= 1'b0;
      staged_offer_page   <= '0;
      staged_offer_count  <= '0;
      staged_update_only  <= 1'b0;
      staged_tick         <= 1'b0;
      staged_remove_valid <= 1'b0;
      staged_remove_page  <= '0;
    end else begin
      staged_offer_valid  <= offer_valid;
      staged_offer_page   <= offer_page;
      staged_offer_count  <= offer_count;
      staged_update_only  <= offer_update_only;
      staged_tick         <= epoch_tick;
      staged_remove_valid <= remove_valid;
      staged_remove_page  <= remove_page;
    end
  end

  // --------------------------------------------------------------------------
  // List registers
  // --------------------------------------------------------------------------
  // Entry 0 is the hottest. Valid entries are packed at the head, and an
  // invalid entry always holds zero page and count. offer_match and
  // remove_match mark the entry that holds the staged page.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] next_entry;
  logic [DEPTH-1:0]                  offer_match;
  logic [DEPTH-1:0]                  next_offer_match;
  logic [DEPTH-1:0]                  remove_match;
  logic [DEPTH-1:0]                  next_remove_match;
  logic [DEPTH-1:0]                  entry_valid;
  logic [DEPTH-1:0][PAGE_BITS-1:0]   entry_page;
  logic [DEPTH-1:0][COUNT_BITS-1:0]  entry_count;
  logic                              list_clock;
  logic                              list_enable;

  // Enable is forced on in reset so that the clear reaches every entry. The
  // matches are clocked with the list, which only needs them when a request
  // follows.
  assign list_enable = reset
                     | offer_valid
                     | remove_valid
                     | epoch_tick
                     | staged_offer_valid
                     | staged_remove_valid
                     | staged_tick;

  clock_gate list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clock)
  );

  always_ff @(posedge list_clock) begin
    entry        <= next_entry;
    offer_match  <= next_offer_match;
    remove_match <= next_remove_match;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : field_g
    assign entry_valid[i] = entry[i][ENTRY_WIDTH-1];
    assign entry_page[i]  = entry[i][COUNT_BITS +: PAGE_BITS];
    assign entry_count[i] = entry[i][COUNT_BITS-1:0];
  end

  assign head_valid = entry_valid[0];
  assign head_page  = entry_page[0];
  assign head_count = entry_count[0];

  // --------------------------------------------------------------------------
  // Staged request
  // --------------------------------------------------------------------------
  logic             offer_blocked;
  logic             offer_live;
  logic             offer_listed;
  logic             placing;
  logic [DEPTH-1:0] moved;
  logic [DEPTH-1:0] removed;
  logic [DEPTH-1:0] deleted;

  // A remove and an offer of one page in the same cycle: the remove wins and
  // the offer is dropped, so a page being removed is never listed again here.
  assign offer_blocked = staged_remove_valid & (staged_remove_page == staged_offer_page);
  assign offer_live    = staged_offer_valid & ~offer_blocked;
  assign offer_listed  = |offer_match;
  assign placing       = offer_live & (offer_listed | ~staged_update_only);

  assign moved   = offer_match & {DEPTH{offer_live}};
  assign removed = remove_match & {DEPTH{staged_remove_valid}};
  assign deleted = moved | removed;

  // --------------------------------------------------------------------------
  // Rank against the offered count
  // --------------------------------------------------------------------------
  // The epoch halving is applied to the listed counts first, and the offered
  // count is then ranked against the halved counts as it stands. Ties go to
  // the existing entry: an inserted or moved entry is placed after every
  // other entry of equal count.
  logic [DEPTH-1:0][COUNT_BITS-1:0] source_count;
  logic [DEPTH:0]                   below;

  for (genvar i = 0; i < DEPTH; i++) begin : rank_g
    logic ahead_of_full;
    logic ahead_of_half;

    assign ahead_of_full   = staged_offer_count > entry_count[i];
    assign ahead_of_half   = staged_offer_count > {1'b0, entry_count[i][COUNT_BITS-1:1]};
    assign source_count[i] = staged_tick ? {1'b0, entry_count[i][COUNT_BITS-1:1]} : entry_count[i];
    assign below[i]        = ~entry_valid[i] | (staged_tick ? ahead_of_half : ahead_of_full);
  end

  assign below[DEPTH] = 1'b1;

  // --------------------------------------------------------------------------
  // Deletions above each position
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] moved_prefix;
  logic [DEPTH-1:0] removed_prefix;
  logic [DEPTH:0]   moved_before;
  logic [DEPTH:0]   removed_before;
  logic [DEPTH:0]   none_before;
  logic [DEPTH:0]   one_before;
  logic [DEPTH:0]   two_before;
  logic [DEPTH:0]   boundary;
  logic [DEPTH-1:0] pushed;

  sorter_prefix_or #(
    .WIDTH (DEPTH)
  ) moved_scan (
    .bits   (moved),
    .prefix (moved_prefix)
  );

  sorter_prefix_or #(
    .WIDTH (DEPTH)
  ) removed_scan (
    .bits   (removed),
    .prefix (removed_prefix)
  );

  assign moved_before   = {moved_prefix, 1'b0};
  assign removed_before = {removed_prefix, 1'b0};
  assign none_before    = ~moved_before & ~removed_before;
  assign one_before     = moved_before ^ removed_before;
  assign two_before     = moved_before & removed_before;

  // First entry that the offer ranks ahead of
  assign boundary = below & ~{below[DEPTH-1:0], 1'b0};

  assign pushed = below[DEPTH-1:0] & {DEPTH{placing}};

  // --------------------------------------------------------------------------
  // Matches for the next request
  // --------------------------------------------------------------------------
  // The pages at the ports are compared with the current list and with the
  // staged offer, and the results travel with their entries below.
  logic [DEPTH+1:0] early_offer_hit;
  logic [DEPTH+1:0] early_remove_hit;
  logic             offer_repeats;
  logic             remove_repeats;

  for (genvar i = 0; i < DEPTH; i++) begin : early_g
    assign early_offer_hit[i]  = entry_valid[i] & (entry_page[i] == offer_page);
    assign early_remove_hit[i] = entry_valid[i] & (entry_page[i] == remove_page);
  end

  assign early_offer_hit[DEPTH+1:DEPTH]  = '0;
  assign early_remove_hit[DEPTH+1:DEPTH] = '0;
  assign offer_repeats                   = staged_offer_page == offer_page;
  assign remove_repeats                  = staged_offer_page == remove_page;

  // --------------------------------------------------------------------------
  // Next list
  // --------------------------------------------------------------------------
  // A kept entry j moves to j + pushed[j] minus the deletions above it, so
  // position i takes entry i-1, i, i+1 or i+2, or the offer. The offer lands
  // where the kept entries ranked ahead of it end, which drops it when the
  // list is full and it ranks behind the last entry.
  logic [DEPTH+1:0][ENTRY_WIDTH-1:0] source;
  logic [ENTRY_WIDTH-1:0]            offer_entry;

  for (genvar i = 0; i < DEPTH; i++) begin : source_g
    assign source[i] = {entry_valid[i], entry_page[i], source_count[i]};
  end

  assign source[DEPTH]   = '0;
  assign source[DEPTH+1] = '0;
  assign offer_entry     = {1'b1, staged_offer_page, staged_offer_count};

  for (genvar i = 0; i < DEPTH; i++) begin : next_g
    localparam int ABOVE = (i > 0) ? i - 1 : 0;

    logic take_above;
    logic take_same;
    logic take_below;
    logic take_two_below;
    logic take_offer;
    logic offer_after_none;
    logic offer_after_one;
    logic offer_after_two;

    if (i > 0) begin : above_g
      assign take_above = ~deleted[i-1] & pushed[i-1] & none_before[i-1];
    end else begin : top_g
      assign take_above = 1'b0;
    end

    assign take_same = ~deleted[i] & (pushed[i] ? one_before[i] : none_before[i]);

    if (i + 1 < DEPTH) begin : below_g
      assign take_below = ~deleted[i+1] & (pushed[i+1] ? two_before[i+1] : one_before[i+1]);
    end else begin : last_g
      assign take_below = 1'b0;
    end

    if (i + 2 < DEPTH) begin : two_below_g
      assign take_two_below = ~deleted[i+2] & ~pushed[i+2] & two_before[i+2];
    end else begin : near_last_g
      assign take_two_below = 1'b0;
    end

    assign offer_after_none = boundary[i] & none_before[i];
    assign offer_after_one  = boundary[i+1] & one_before[i+1];

    if (i + 2 <= DEPTH) begin : offer_two_g
      assign offer_after_two = boundary[i+2] & two_before[i+2];
    end else begin : offer_last_g
      assign offer_after_two = 1'b0;
    end

    assign take_offer = placing & (offer_after_none | offer_after_one | offer_after_two);

    // Reset selects nothing, which clears the entry and its matches
    assign next_entry[i] = ({ENTRY_WIDTH{take_above & ~reset}} & source[ABOVE])
                         | ({ENTRY_WIDTH{take_same & ~reset}} & source[i])
                         | ({ENTRY_WIDTH{take_below & ~reset}} & source[i+1])
                         | ({ENTRY_WIDTH{take_two_below & ~reset}} & source[i+2])
                         | ({ENTRY_WIDTH{take_offer & ~reset}} & offer_entry);

    assign next_offer_match[i] = (take_above & ~reset & early_offer_hit[ABOVE])
                               | (take_same & ~reset & early_offer_hit[i])
                               | (take_below & ~reset & early_offer_hit[i+1])
                               | (take_two_below & ~reset & early_offer_hit[i+2])
                               | (take_offer & ~reset & offer_repeats);

    assign next_remove_match[i] = (take_above & ~reset & early_remove_hit[ABOVE])
                                | (take_same & ~reset & early_remove_hit[i])
                                | (take_below & ~reset & early_remove_hit[i+1])
                                | (take_two_below & ~reset & early_remove_hit[i+2])
                                | (take_offer & ~reset & remove_repeats);
  end

  // --------------------------------------------------------------------------
  // Register window
  // --------------------------------------------------------------------------
  // Registered, so the window shows entry window_index as it stood one cycle
  // earlier.
  logic [DEPTH-1:0][31:0] window_word;
  logic [31:0]            window_next;

  for (genvar i = 0; i < DEPTH; i++) begin : window_g
    assign window_word[i] = {entry_valid[i], 2'b00, entry_page[i], entry_count[i]};
  end

  always_comb begin
    window_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (window_index == 6'(i)) begin
        window_next = window_word[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_entry <= '0;
    end else begin
      window_entry <= window_next;
    end
  end

endmodule
