// ----------------------------------------------------------------------------
// counter_collect.sv  Round-robin fan-in of bank offers
// ----------------------------------------------------------------------------
module counter_collect
  import tiering_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  // Bank offers
  input  logic [BANKS-1:0]        bank_offer_valid,
  output logic [BANKS-1:0]        bank_offer_ready,
  input  logic [BANKS*PAGE_BITS-1:0]  bank_offer_page,
  input  logic [BANKS*COUNT_BITS-1:0] bank_offer_count,
  input  logic [BANKS-1:0]        bank_offer_update_only,

  // Toward the sorter, taken every cycle
  output logic                    offer_valid,
  output logic [18:0]             offer_page,
  output logic [9:0]              offer_count,
  output logic                    offer_update_only
);

  // --------------------------------------------------------------------------
  // Offer slots, one per bank
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      slot_valid;
  logic [PAGE_BITS-1:0]  slot_page [BANKS];
  logic [COUNT_BITS-1:0] slot_count [BANKS];
  logic [BANKS-1:0]      slot_update_only;
  logic [BANKS-1:0]      grant;
  logic [BANKS-1:0]      same_page;
  logic [BANKS-1:0]      accept;

  // A new offer of the page already waiting replaces it, so back-to-back
  // offers of one hot page take a single sorter cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : slots
    logic [PAGE_BITS-1:0] new_page;

    assign new_page               = bank_offer_page[bank*PAGE_BITS +: PAGE_BITS];
    assign same_page[bank]        = (slot_page[bank] == new_page);
    assign bank_offer_ready[bank] = ~slot_valid[bank] | grant[bank] | same_page[bank];
    assign accept[bank]           = bank_offer_valid[bank] & bank_offer_ready[bank];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[bank] <= 1'b0;
      end else if (accept[bank]) begin
        slot_valid[bank] <= 1'b1;
      end else if (grant[bank]) begin
        slot_valid[bank] <= 1'b0;
      end
    end

    // A merged offer may insert if either of its parts could
    always_ff @(posedge clk) begin
      if (accept[bank]) begin
        slot_page[bank]  <= new_page;
        slot_count[bank] <= bank_offer_count[bank*COUNT_BITS +: COUNT_BITS];
        if (slot_valid[bank] & ~grant[bank]) begin
          slot_update_only[bank] <= slot_update_only[bank] & bank_offer_update_only[bank];
        end else begin
          slot_update_only[bank] <= bank_offer_update_only[bank];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  // Banks above the last grant come first
  logic [BANKS-1:0] priority_mask;
  logic [BANKS-1:0] masked_requests;
  logic [BANKS-1:0] requests;

  assign masked_requests = slot_valid & priority_mask;
  assign requests        = (masked_requests != '0) ? masked_requests : slot_valid;

  // Lowest request wins, found with a log-depth prefix OR of the requests
  // below each bank rather than an increment, which maps to a ripple chain.
  logic [BANKS-1:0] below [5];

  assign below[0] = {requests[BANKS-2:0], 1'b0};

  for (genvar level = 0; level < 4; level++) begin : prefix
    assign below[level+1] = below[level] | (below[level] << (1 << level));
  end

  assign grant = requests & ~below[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (grant != '0) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [PAGE_BITS-1:0]  select_page;
  logic [COUNT_BITS-1:0] select_count;
  logic                  select_update_only;

  always_comb begin
    select_page        = '0;
    select_count       = '0;
    select_update_only = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      select_page        = select_page | ({PAGE_BITS{grant[bank]}} & slot_page[bank]);
      select_count       = select_count | ({COUNT_BITS{grant[bank]}} & slot_count[bank]);
      select_update_only = select_update_only | (grant[bank] & slot_update_only[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid       <= 1'b0;
      offer_page        <= '0;
      offer_count       <= '0;
      offer_update_only <= 1'b0;
    end else begin
      offer_valid <= (slot_valid != '0);
      if (slot_valid != '0) begin
        offer_page        <= select_page;
        offer_count       <= select_count;
        offer_update_only <= select_update_only;
      end
    end
  end

endmodule
