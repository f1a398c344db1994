// ----------------------------------------------------------------------------
// translate_output.sv  Output queue, swap redirect and output register
// ----------------------------------------------------------------------------
module translate_output
  import tiering_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Stage 4 result
  input  logic                      entry_valid,
  input  logic [63:0]               entry_header,
  input  logic [LINE_ADDR_BITS-1:0] entry_host_line,
  input  logic                      entry_generation,
  output logic                      header_sent,

  // Fabric request port
  output logic                      fab_req_valid,
  input  logic                      fab_req_ready,
  output logic [63:0]               fab_req_header,

  // Generation tracking
  input  logic                      remap_generation,
  output logic                      output_old_generation_busy,

  // Redirect state from the copy unit
  input  logic                      redirect_active,
  input  logic                      redirect_generation,
  input  logic [PAGE_BITS-1:0]      redirect_incoming_page,
  input  logic [PAGE_BITS-1:0]      redirect_outgoing_page,
  input  logic [FRAME_BITS-1:0]     redirect_frame,
  input  logic [PAGE_BITS-1:0]      redirect_slow_page,
  input  logic [LINE_BITS+1:0]      redirect_read_pointer,
  input  logic [LINE_BITS:0]        redirect_retire,
  input  logic [STAGING_PAIRS-1:0]  redirect_incoming_moved,
  input  logic [STAGING_PAIRS-1:0]  redirect_outgoing_moved,
  input  logic [STAGING_PAIRS-1:0]  redirect_incoming_dirty,
  input  logic [STAGING_PAIRS-1:0]  redirect_outgoing_dirty,
  input  logic [STAGING_PAIRS-1:0]  redirect_outgoing_stale,

  // Marks to the copy unit
  output logic                      mark_valid,
  output logic [4:0]                mark_slot,
  output logic                      mark_incoming,
  output logic                      mark_outgoing,
  output logic                      mark_skip,

  // Output register line for the copy unit's wait rule
  output logic [COPY_ADDR_BITS-1:0] output_line
);

  // A header that waits at the head leaves the output register empty, so the
  // queue has a head register in front of its OUTPUT_QUEUE_DEPTH entries. The
  // head register also keeps the storage read mux off the redirect path.
  localparam int POINTER_BITS = $clog2(OUTPUT_QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  logic [63:0]                 queue_header     [OUTPUT_QUEUE_DEPTH];
  logic [LINE_ADDR_BITS-1:0]   queue_host_line  [OUTPUT_QUEUE_DEPTH];
  logic [OUTPUT_QUEUE_DEPTH-1:0] queue_generation;
  logic [OUTPUT_QUEUE_DEPTH-1:0] queue_valid;
  logic [POINTER_BITS-1:0]     queue_read;
  logic [POINTER_BITS-1:0]     queue_write;

  logic                        head_valid;
  logic [63:0]                 head_header;
  logic [LINE_ADDR_BITS-1:0]   head_host_line;
  logic                        head_generation;
  logic                        output_generation;

  logic                        stored;
  logic                        push;
  logic                        pop;
  logic                        load;
  logic                        head_load;

  assign stored = queue_valid[queue_read];

  // Candidate for the output register
  logic [63:0]               candidate_header;
  logic [LINE_ADDR_BITS-1:0] candidate_host_line;
  logic                      candidate_generation;
  logic                      candidate_valid;

  always_comb begin
    if (head_valid) begin
      candidate_header     = head_header;
      candidate_host_line  = head_host_line;
      candidate_generation = head_generation;
      candidate_valid      = 1'b1;
    end else begin
      candidate_header     = entry_header;
      candidate_host_line  = entry_host_line;
      candidate_generation = entry_generation;
      candidate_valid      = entry_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Redirect decision
  // --------------------------------------------------------------------------
  logic [PAGE_BITS-1:0] page;
  logic [LINE_BITS-1:0] line;
  logic [4:0]           slot;
  logic                 full_write;
  logic                 partial_write;
  logic                 is_incoming;
  logic                 is_outgoing;
  logic                 redirected;
  logic                 line_retired;
  logic                 outgoing_staged;
  logic                 incoming_staged;
  logic                 fast_overwritten;
  logic                 choose_new;
  logic                 choose_wait;
  logic                 to_fast;

  assign page          = candidate_host_line[LINE_ADDR_BITS-1:LINE_BITS];
  assign line          = candidate_host_line[LINE_BITS-1:0];
  assign slot          = line[4:0];
  assign full_write    = candidate_header[63:60] == OPCODE_FULL_WRITE;
  assign partial_write = candidate_header[63:60] == OPCODE_PARTIAL_WRITE;

  assign is_incoming = page == redirect_incoming_page;
  assign is_outgoing = page == redirect_outgoing_page;
  assign redirected  = redirect_active
                     & (candidate_generation == redirect_generation)
                     & (is_incoming | is_outgoing);

  // Read pointer counts halves: 2*line for the outgoing read, 2*line+1 incoming
  assign line_retired     = {1'b0, line} < redirect_retire;
  assign outgoing_staged  = redirect_read_pointer > {1'b0, line, 1'b0};
  assign incoming_staged  = redirect_read_pointer > {1'b0, line, 1'b1};
  assign fast_overwritten = redirect_incoming_moved[slot];

  always_comb begin
    choose_new  = 1'b0;
    choose_wait = 1'b0;
    if (line_retired) begin
      choose_new = 1'b1;
    end else if (!outgoing_staged) begin
      choose_new = 1'b0;
    end else if (is_outgoing) begin
      if (redirect_outgoing_moved[slot]) begin
        choose_new = 1'b1;
      end else if (fast_overwritten) begin
        choose_wait = 1'b1;
      end else if ((full_write | partial_write) & redirect_outgoing_dirty[slot]) begin
        choose_wait = 1'b1;
      end
    end else if (!incoming_staged) begin
      choose_new = 1'b0;
    end else if (fast_overwritten) begin
      choose_new = 1'b1;
    end else if (full_write) begin
      choose_wait = redirect_outgoing_stale[slot];
      choose_new  = ~redirect_outgoing_stale[slot];
    end else if (partial_write) begin
      choose_wait = redirect_incoming_dirty[slot];
    end
  end

  // Marks for the staged copy
  logic marks_allowed;

  assign marks_allowed = redirected & ~line_retired & outgoing_staged & ~choose_wait;

  assign mark_valid    = load & (mark_incoming | mark_outgoing | mark_skip);
  assign mark_slot     = slot;
  assign mark_outgoing = marks_allowed & is_outgoing & ~choose_new & (full_write | partial_write);
  assign mark_incoming = marks_allowed & is_incoming & incoming_staged & ~choose_new & partial_write;
  assign mark_skip     = marks_allowed & is_incoming & incoming_staged & ~fast_overwritten & full_write;

  // Media line from the redirect
  logic [COPY_ADDR_BITS-1:0] fast_line;
  logic [COPY_ADDR_BITS-1:0] slow_line;
  logic [63:0]               decided_header;

  assign fast_line = {1'b1, {(LINE_ADDR_BITS-FRAME_BITS-LINE_BITS){1'b0}}, redirect_frame, line};
  assign slow_line = {1'b0, redirect_slow_page, line};
  assign to_fast   = is_incoming == choose_new;

  always_comb begin
    decided_header = candidate_header;
    if (redirected) begin
      decided_header[40:6] = to_fast ? fast_line : slow_line;
    end
  end

  // --------------------------------------------------------------------------
  // Queue and output register control
  // --------------------------------------------------------------------------
  assign header_sent = fab_req_valid & fab_req_ready;
  assign load        = candidate_valid & ~(redirected & choose_wait) & (~fab_req_valid | fab_req_ready);

  // The head refills from storage first, then from stage 4
  assign pop       = head_valid & load & stored;
  assign head_load = head_valid ? (load & (stored | entry_valid)) : (entry_valid & ~load);
  assign push      = entry_valid & head_valid & (stored | ~load);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      queue_valid <= '0;
      queue_read  <= '0;
      queue_write <= '0;
    end else begin
      if (head_valid) begin
        head_valid <= ~load | stored | entry_valid;
      end else begin
        head_valid <= entry_valid & ~load;
      end
      if (push) begin
        queue_valid[queue_write] <= 1'b1;
        queue_write              <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_valid[queue_read] <= 1'b0;
        queue_read              <= queue_read + 1'b1;
      end
    end
  end

  // The slot at the write pointer is always free while a header arrives,
  // because the credits cover the queue, so the data is written without
  // waiting for the redirect decision and only the pointer follows push.
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      queue_header[queue_write]     <= entry_header;
      queue_host_line[queue_write]  <= entry_host_line;
      queue_generation[queue_write] <= entry_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (head_valid & stored) begin
        head_header     <= queue_header[queue_read];
        head_host_line  <= queue_host_line[queue_read];
        head_generation <= queue_generation[queue_read];
      end else begin
        head_header     <= entry_header;
        head_host_line  <= entry_host_line;
        head_generation <= entry_generation;
      end
    end
  end

  // Output register at the east edge
  always_ff @(posedge clk) begin
    if (reset) begin
      fab_req_valid <= 1'b0;
    end else if (~fab_req_valid | fab_req_ready) begin
      fab_req_valid <= load;
    end
  end

  // Data follows the register's free state, not the wait decision, to keep
  // the redirect off the load enable; it is ignored while fab_req_valid is low.
  always_ff @(posedge clk) begin
    if (~fab_req_valid | fab_req_ready) begin
      fab_req_header    <= decided_header;
      output_generation <= candidate_generation;
    end
  end

  assign output_line = fab_req_header[40:6];

  // --------------------------------------------------------------------------
  // Old generation
  // --------------------------------------------------------------------------
  logic [OUTPUT_QUEUE_DEPTH-1:0] queue_old;

  always_comb begin
    for (int i = 0; i < OUTPUT_QUEUE_DEPTH; i++) begin
      queue_old[i] = queue_valid[i] & (queue_generation[i] != remap_generation);
    end
  end

  assign output_old_generation_busy = (|queue_old)
                                    | (head_valid & (head_generation != remap_generation))
                                    | (fab_req_valid & (output_generation != remap_generation));

endmodule
