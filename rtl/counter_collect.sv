// ----------------------------------------------------------------------------
// counter_collect.sv  Round-robin fan-in of bank offers
// ----------------------------------------------------------------------------
module counter_collect
  import tiering_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Bank offers
  // An offer is taken in every cycle in which valid and ready are both high.
  // Ready is a register set a cycle ahead from the slot state alone, never
  // from the offer of the same cycle, because both wires cross the die.
  input  logic [BANKS-1:0]            bank_offer_valid,
  output logic [BANKS-1:0]            bank_offer_ready,
  input  logic [BANKS*PAGE_BITS-1:0]  bank_offer_page,
  input  logic [BANKS*COUNT_BITS-1:0] bank_offer_count,
  input  logic [BANKS-1:0]            bank_offer_update_only,

  // Toward the sorter, taken every cycle
  output logic                        offer_valid,
  output logic [PAGE_BITS-1:0]        offer_page,
  output logic [COUNT_BITS-1:0]       offer_count,
  output logic                        offer_update_only
);

  // The low page bits name the bank, so a slot keeps only the rest
  localparam int BANK_BITS  = 4;
  localparam int UPPER_BITS = PAGE_BITS - BANK_BITS;

  // Set above the lowest set bit, as a log-depth prefix OR, not an adder chain
  function automatic logic [BANKS-1:0] any_below(input logic [BANKS-1:0] bits);
    logic [BANKS-1:0] result;
    result = {bits[BANKS-2:0], 1'b0};
    for (int level = 0; level < BANK_BITS; level++) begin
      result = result | (result << (1 << level));
    end
    return result;
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_index(input logic [BANKS-1:0] one_hot);
    logic [BANK_BITS-1:0] result;
    result = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      result = result | ({BANK_BITS{one_hot[bank]}} & BANK_BITS'(bank));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Slots, one per bank
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]      slot_valid;
  logic [UPPER_BITS-1:0] slot_upper [BANKS];
  logic [COUNT_BITS-1:0] slot_count [BANKS];
  logic [BANKS-1:0]      slot_update_only;
  logic [BANKS-1:0]      slot_leave;
  logic [BANKS-1:0]      slot_kept;
  logic [BANKS-1:0]      lane;
  logic [BANKS-1:0]      lane_next;
  logic                  lane_yield;

  // Ready is given to an empty slot and to the lane slot, which is emptied in
  // every cycle. A slot with ready is therefore always free to take the
  // incoming offer, and the bank wires reach the slot through one mux.
  assign slot_kept = slot_valid & ~slot_leave;

  for (genvar bank = 0; bank < BANKS; bank++) begin : slots
    always_ff @(posedge clk) begin
      if (bank_offer_ready[bank]) begin
        slot_upper[bank]       <= bank_offer_page[bank*PAGE_BITS+BANK_BITS +: UPPER_BITS];
        slot_count[bank]       <= bank_offer_count[bank*COUNT_BITS +: COUNT_BITS];
        slot_update_only[bank] <= bank_offer_update_only[bank];
      end
    end

    // Next ready is worked out for both values of the incoming valid
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[bank]       <= 1'b0;
        bank_offer_ready[bank] <= 1'b0;
      end else begin
        if (bank_offer_ready[bank]) begin
          slot_valid[bank] <= bank_offer_valid[bank];
        end else begin
          slot_valid[bank] <= slot_kept[bank];
        end
        if (lane_yield & lane[bank]) begin
          bank_offer_ready[bank] <= 1'b0;
        end else if (bank_offer_valid[bank]) begin
          bank_offer_ready[bank] <= lane_next[bank] | ~(bank_offer_ready[bank] | slot_kept[bank]);
        end else begin
          bank_offer_ready[bank] <= lane_next[bank] | ~slot_kept[bank];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane and hold register
  // --------------------------------------------------------------------------

  // The lane is the bank that may stream one offer per cycle. Its slot moves
  // into the hold register in every cycle that it is full, so a later offer
  // of the same page replaces the one in hold while other banks are served.
  logic                  hold_valid;
  logic [PAGE_BITS-1:0]  hold_page;
  logic [COUNT_BITS-1:0] hold_count;
  logic                  hold_update_only;
  logic [BANKS-1:0]      hold_owner;

  for (genvar bank = 0; bank < BANKS; bank++) begin : owners
    assign hold_owner[bank] = hold_valid & (hold_page[BANK_BITS-1:0] == BANK_BITS'(bank));
  end

  logic                  lane_busy;
  logic                  lane_held;
  logic [UPPER_BITS-1:0] lane_upper;
  logic [COUNT_BITS-1:0] lane_count;
  logic                  lane_update_only;
  logic                  same_page;

  assign lane_busy = |(lane & slot_valid);
  assign lane_held = |(lane & hold_owner);

  always_comb begin
    lane_upper       = '0;
    lane_count       = '0;
    lane_update_only = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_upper       = lane_upper | ({UPPER_BITS{lane[bank]}} & slot_upper[bank]);
      lane_count       = lane_count | ({COUNT_BITS{lane[bank]}} & slot_count[bank]);
      lane_update_only = lane_update_only | (lane[bank] & slot_update_only[bank]);
    end
  end

  assign same_page = lane_held & (lane_upper == hold_page[PAGE_BITS-1:BANK_BITS]);

  // Hold is sent ahead of the round-robin choice when the lane slot must
  // move in and cannot merge with it.
  logic force_hold;

  assign force_hold = lane_busy & hold_valid & ~same_page;

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  // A bank requests with its offer in hold or else with its slot, since hold
  // is the older of the two. The lane slot never requests.
  logic [BANKS-1:0] priority_mask;
  logic [BANKS-1:0] requests;
  logic [BANKS-1:0] masked_requests;
  logic [BANKS-1:0] below_masked;
  logic [BANKS-1:0] below_any;
  logic             masked_waiting;
  logic [BANKS-1:0] round_robin;
  logic             send_hold;

  // Both searches run in parallel, off the test for a masked request
  assign requests        = (slot_valid & ~lane) | hold_owner;
  assign masked_requests = requests & priority_mask;
  assign below_masked    = any_below(masked_requests);
  assign below_any       = any_below(requests);
  assign masked_waiting  = (masked_requests != '0);
  assign round_robin     = masked_waiting ? (masked_requests & ~below_masked) : (requests & ~below_any);
  assign send_hold       = force_hold | ((round_robin & hold_owner) != '0);

  assign slot_leave = lane | (round_robin & ~hold_owner & {BANKS{~force_hold}});

  // The banks above the winner are the banks above its lowest request, so
  // the next mask reuses the searches instead of following the grant. A
  // forced send of hold grants no bank and leaves the mask as it is.
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (force_hold) begin
      priority_mask <= priority_mask;
    end else if (masked_waiting) begin
      priority_mask <= below_masked;
    end else if (requests != '0) begin
      priority_mask <= below_any;
    end
  end

  // Lane yield
  // A lane that offers a new page in every cycle forces hold out in every
  // cycle, and the round robin would never run. While other slots wait, the
  // lane's ready is therefore dropped for one cycle after each forced send,
  // so that the lane slot is empty in a later cycle, which goes to the round
  // robin.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_yield <= 1'b0;
    end else begin
      lane_yield <= force_hold & ((slot_valid & ~lane) != '0) & ~lane_yield;
    end
  end

  // A bank outside the lane that streams is refused every other cycle while
  // its offer stays valid. After a second such refusal it is streaming, and
  // the lane passes to it in the first cycle that the lane slot is empty, so
  // a new hot bank runs at half rate for only a few cycles. A single refusal
  // is not enough, because a uniform bank often has two offers close
  // together and must not pull the lane off a hot page that shares its bank
  // with other traffic.
  logic [BANKS-1:0] pressure;
  logic [BANKS-1:0] streaming;
  logic [BANKS-1:0] lane_candidates;
  logic [BANKS-1:0] lane_pick;
  logic             lane_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      pressure  <= '0;
      streaming <= '0;
    end else begin
      pressure  <= bank_offer_valid & (pressure | ~bank_offer_ready);
      streaming <= bank_offer_valid & (streaming | (pressure & ~bank_offer_ready));
    end
  end

  assign lane_candidates = streaming & ~lane;
  assign lane_pick       = lane_candidates & ~any_below(lane_candidates);
  assign lane_move       = ~lane_busy & (lane_candidates != '0);
  assign lane_next       = lane_move ? lane_pick : lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane <= BANKS'(1);
    end else begin
      lane <= lane_next;
    end
  end

  // Hold update
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (lane_busy) begin
      hold_valid <= 1'b1;
    end else if (send_hold) begin
      hold_valid <= 1'b0;
    end
  end

  // A merged offer may insert if either of its parts could
  always_ff @(posedge clk) begin
    if (lane_busy) begin
      hold_page  <= {lane_upper, bank_index(lane)};
      hold_count <= lane_count;
      if (same_page & ~send_hold) begin
        hold_update_only <= hold_update_only & lane_update_only;
      end else begin
        hold_update_only <= lane_update_only;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The slot side is selected by the round-robin choice alone, since a forced
  // grant always sends hold.
  logic [UPPER_BITS-1:0] select_upper;
  logic [COUNT_BITS-1:0] select_count;
  logic                  select_update_only;

  always_comb begin
    select_upper       = '0;
    select_count       = '0;
    select_update_only = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      select_upper       = select_upper | ({UPPER_BITS{round_robin[bank]}} & slot_upper[bank]);
      select_count       = select_count | ({COUNT_BITS{round_robin[bank]}} & slot_count[bank]);
      select_update_only = select_update_only | (round_robin[bank] & slot_update_only[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= (requests != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (send_hold) begin
      offer_page        <= hold_page;
      offer_count       <= hold_count;
      offer_update_only <= hold_update_only;
    end else begin
      offer_page        <= {select_upper, bank_index(round_robin)};
      offer_count       <= select_count;
      offer_update_only <= select_update_only;
    end
  end

endmodule
