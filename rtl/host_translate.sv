// ----------------------------------------------------------------------------
// host_translate.sv  Remap lookup pipeline, stages 1 to 4
// ----------------------------------------------------------------------------
module host_translate
  import tiering_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Host requests
  input  logic                        host_req_valid,
  input  logic [63:0]                 host_req_header,
  output logic                        host_req_ready,

  // Remap SRAM read port
  output logic                        lookup_read,
  output logic [SET_BITS-1:0]         lookup_set,
  input  logic [WAYS*ENTRY_BITS-1:0]  lookup_entries,
  input  logic                        remap_generation,
  input  logic                        init_done,
  input  logic                        write_request,
  output logic                        write_slot,

  // Scrub
  output logic                        scrub_valid,
  output logic [SET_BITS-1:0]         scrub_set,
  output logic [1:0]                  scrub_way,
  output logic [TAG_BITS-1:0]         scrub_occupant,

  // Capture for promotion
  output logic                        capture_valid,
  output logic [SET_BITS-1:0]         capture_set,
  output logic [WAYS*TAG_BITS-1:0]    capture_occupants,
  output logic [WAYS-1:0]             capture_uncorrectable,

  // Samples
  output logic                        sample_valid,
  output logic [PAGE_BITS-1:0]        sample_page,
  output logic                        sample_slow,

  // Stage 4 result to the output stage
  output logic                        entry_valid,
  output logic [63:0]                 entry_header,
  output logic [LINE_ADDR_BITS-1:0]   entry_host_line,
  output logic                        entry_generation,
  input  logic                        header_sent,
  output logic                        pipeline_old_generation_busy,

  // Statistics and errors
  output logic                        stat_request,
  output logic                        stat_corrected,
  output logic                        stat_uncorrectable,
  output logic [SET_BITS-1:0]         error_set
);

  localparam int CREDITS     = OUTPUT_QUEUE_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Header fields
  localparam int TIER_BIT = 40;
  localparam int LINE_LOW = 6;
  localparam int SET_LOW  = LINE_LOW + LINE_BITS;
  localparam int TAG_LOW  = SET_LOW + SET_BITS;

  // --------------------------------------------------------------------------
  // Credits, write slots and ready
  // --------------------------------------------------------------------------

  logic                   accept;
  logic [CREDIT_BITS-1:0] credit_count;
  logic [CREDIT_BITS-1:0] credit_kept;
  logic [CREDIT_BITS-1:0] credit_returned;
  logic [CREDIT_BITS-1:0] credit_next;
  logic                   write_claim;
  logic                   claim_outstanding;
  logic                   slot_hold;

  assign accept = host_req_valid & host_req_ready;

  // header_sent follows fab_req_ready, which arrives late in the cycle, so
  // both counts are formed ahead and it only selects between them.
  assign credit_kept     = accept ? credit_count - 1'b1 : credit_count;
  assign credit_returned = accept ? credit_count : credit_count + 1'b1;
  assign credit_next     = header_sent ? credit_returned : credit_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_count <= credit_next;
    end
  end

  // One claim per pending write. Ready falls in the cycle after the claim,
  // so the empty slot reaches the SRAM port one cycle later as write_slot.
  assign write_claim = init_done & write_request & ~claim_outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      claim_outstanding <= 1'b0;
      slot_hold         <= 1'b0;
      write_slot        <= 1'b0;
      host_req_ready    <= 1'b0;
    end else begin
      if (write_claim) begin
        claim_outstanding <= 1'b1;
      end else if (write_slot) begin
        claim_outstanding <= 1'b0;
      end
      slot_hold      <= write_claim;
      write_slot     <= slot_hold;
      host_req_ready <= init_done & ~write_claim
                      & (header_sent ? (credit_returned != '0) : (credit_kept != '0));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1, west edge
  // --------------------------------------------------------------------------

  logic        stage1_valid;
  logic [63:0] stage1_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage1_header <= host_req_header;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, SRAM address
  // --------------------------------------------------------------------------

  logic        stage2_valid;
  logic [63:0] stage2_header;
  logic        stage2_generation;

  assign lookup_read = stage1_valid;
  assign lookup_set  = stage1_header[SET_LOW +: SET_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_header     <= stage1_header;
      stage2_generation <= remap_generation;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3, entry decode and correction
  // --------------------------------------------------------------------------

  // The macros hold no read data while disabled, so lookup_entries is loaded
  // only in the cycle after lookup_read (stage2_valid).
  logic [WAYS-1:0][TAG_BITS-1:0] decoded_occupant;
  logic [WAYS-1:0]               decoded_corrected;
  logic [WAYS-1:0]               decoded_uncorrectable;

  for (genvar way = 0; way < WAYS; way++) begin : way_decode
    logic [ENTRY_DATA_BITS-1:0] decoded_data;

    secded_decode decoder (
      .codeword      (lookup_entries[way*ENTRY_BITS +: ENTRY_BITS]),
      .data          (decoded_data),
      .corrected     (decoded_corrected[way]),
      .uncorrectable (decoded_uncorrectable[way])
    );

    assign decoded_occupant[way] = decoded_data[TAG_BITS-1:0];
  end

  logic                          stage3_valid;
  logic [63:0]                   stage3_header;
  logic                          stage3_generation;
  logic [WAYS-1:0][TAG_BITS-1:0] stage3_occupant;
  logic [WAYS-1:0]               stage3_corrected;
  logic [WAYS-1:0]               stage3_uncorrectable;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3_header        <= stage2_header;
      stage3_generation    <= stage2_generation;
      stage3_occupant      <= decoded_occupant;
      stage3_corrected     <= decoded_corrected;
      stage3_uncorrectable <= decoded_uncorrectable;
    end
  end

  logic [SET_BITS-1:0]  stage3_set;
  logic [TAG_BITS-1:0]  stage3_tag;
  logic [LINE_BITS-1:0] stage3_line;

  assign stage3_set  = stage3_header[SET_LOW +: SET_BITS];
  assign stage3_tag  = stage3_header[TAG_LOW +: TAG_BITS];
  assign stage3_line = stage3_header[LINE_LOW +: LINE_BITS];

  // Capture and errors
  assign capture_valid         = stage3_valid;
  assign capture_set           = stage3_set;
  assign capture_occupants     = stage3_occupant;
  assign capture_uncorrectable = stage3_uncorrectable;
  assign stat_corrected        = stage3_valid & (|stage3_corrected);
  assign stat_uncorrectable    = stage3_valid & (|stage3_uncorrectable);
  assign error_set             = stage3_set;

  // Scrub of the lowest corrected way
  always_comb begin
    scrub_way = 2'd3;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (stage3_corrected[way]) begin
        scrub_way = 2'(way);
      end
    end
  end

  assign scrub_valid    = stage3_valid & (|stage3_corrected);
  assign scrub_set      = stage3_set;
  assign scrub_occupant = stage3_occupant[scrub_way];

  // --------------------------------------------------------------------------
  // Stage 4, tag compare and location
  // --------------------------------------------------------------------------

  logic [WAYS-1:0]           way_match;
  logic                      hit;
  logic [1:0]                hit_way;
  logic                      home_fast;
  logic [TAG_BITS-1:0]       home_occupant;
  logic                      any_uncorrectable;
  logic                      holder_uncorrectable;
  logic                      location_fast;
  logic                      location_poison;
  logic [LINE_ADDR_BITS-1:0] media_line;

  for (genvar way = 0; way < WAYS; way++) begin : way_compare
    assign way_match[way] = (stage3_occupant[way] == stage3_tag) & ~stage3_uncorrectable[way];
  end

  // The table never holds one tag in two ways, so the match is one-hot
  assign hit               = |way_match;
  assign hit_way           = {way_match[3] | way_match[2], way_match[3] | way_match[1]};
  assign home_fast         = (stage3_tag < TAG_BITS'(WAYS));
  assign home_occupant     = stage3_occupant[stage3_tag[1:0]];
  assign any_uncorrectable = |stage3_uncorrectable;

  // Only way t can hold a tag t below 4 (Interface, section 4.3); a tag of 4
  // or above can be held by any way
  assign holder_uncorrectable = home_fast ? stage3_uncorrectable[stage3_tag[1:0]]
                                          : any_uncorrectable;

  // Location
  // Without a match, an uncorrectable way that might hold the page sends the
  // request to its home location with poison instead of a guessed one.
  always_comb begin
    location_fast   = 1'b0;
    location_poison = 1'b0;
    media_line      = {stage3_tag, stage3_set, stage3_line};
    if (hit) begin
      location_fast = 1'b1;
      media_line    = LINE_ADDR_BITS'({stage3_set, hit_way, stage3_line});
    end else if (holder_uncorrectable) begin
      location_poison = 1'b1;
      if (home_fast) begin
        location_fast = 1'b1;
        media_line    = LINE_ADDR_BITS'({stage3_set, stage3_tag[1:0], stage3_line});
      end
    end else if (home_fast) begin
      media_line = {home_occupant, stage3_set, stage3_line};
    end
  end

  logic                      stage4_valid;
  logic [63:0]               stage4_header;
  logic [LINE_ADDR_BITS-1:0] stage4_host_line;
  logic                      stage4_generation;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4_header     <= {stage3_header[63:42], location_poison, location_fast, media_line, stage3_header[5:0]};
      stage4_host_line  <= stage3_header[LINE_LOW +: LINE_ADDR_BITS];
      stage4_generation <= stage3_generation;
    end
  end

  // Outputs
  assign entry_valid      = stage4_valid;
  assign entry_header     = stage4_header;
  assign entry_host_line  = stage4_host_line;
  assign entry_generation = stage4_generation;
  assign sample_valid     = stage4_valid;
  assign sample_page      = stage4_host_line[LINE_BITS +: PAGE_BITS];
  assign sample_slow      = ~stage4_header[TIER_BIT];
  assign stat_request     = stage4_valid;

  // Generation still in flight
  assign pipeline_old_generation_busy = (stage3_valid & (stage3_generation != remap_generation))
                                      | (stage4_valid & (stage4_generation != remap_generation));

endmodule
