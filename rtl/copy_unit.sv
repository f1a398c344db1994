// ----------------------------------------------------------------------------
// copy_unit.sv  Swap engine with staging buffer and copy channels
// ----------------------------------------------------------------------------
module copy_unit
  import tiering_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      init_done,

  // Swap control
  input  logic                      swap_start,
  input  logic [SET_BITS-1:0]       swap_set,
  input  logic [1:0]                swap_way,
  input  logic [TAG_BITS-1:0]       swap_old_occupant,
  input  logic [TAG_BITS-1:0]       swap_new_occupant,
  output logic                      swap_copied,
  input  logic                      update_done,
  input  logic                      remap_generation,
  input  logic                      old_generation_busy,
  output logic                      copy_busy,

  // Copy read channel
  output logic                      copy_rd_req_valid,
  input  logic                      copy_rd_req_credit,
  output logic [COPY_ADDR_BITS-1:0] copy_rd_req_addr,
  output logic [COPY_TAG_BITS-1:0]  copy_rd_req_tag,
  input  logic                      copy_rd_rsp_valid,
  output logic                      copy_rd_rsp_ready,
  input  logic [COPY_TAG_BITS-1:0]  copy_rd_rsp_tag,
  input  logic [511:0]              copy_rd_rsp_data,

  // Copy write channel
  output logic                      copy_wr_valid,
  input  logic                      copy_wr_credit,
  output logic [COPY_ADDR_BITS-1:0] copy_wr_addr,
  output logic [511:0]              copy_wr_data,

  // Redirect state to the output stage
  output logic                      redirect_active,
  output logic                      redirect_generation,
  output logic [PAGE_BITS-1:0]      redirect_incoming_page,
  output logic [PAGE_BITS-1:0]      redirect_outgoing_page,
  output logic [FRAME_BITS-1:0]     redirect_frame,
  output logic [PAGE_BITS-1:0]      redirect_slow_page,
  output logic [LINE_BITS+1:0]      redirect_read_pointer,
  output logic [LINE_BITS:0]        redirect_retire,
  output logic [STAGING_PAIRS-1:0]  redirect_incoming_moved,
  output logic [STAGING_PAIRS-1:0]  redirect_outgoing_moved,
  output logic [STAGING_PAIRS-1:0]  redirect_incoming_dirty,
  output logic [STAGING_PAIRS-1:0]  redirect_outgoing_dirty,
  output logic [STAGING_PAIRS-1:0]  redirect_outgoing_stale,

  // Marks and output register from the output stage
  input  logic                      mark_valid,
  input  logic [4:0]                mark_slot,
  input  logic                      mark_incoming,
  input  logic                      mark_outgoing,
  input  logic                      mark_skip,
  input  logic                      output_valid,
  input  logic [COPY_ADDR_BITS-1:0] output_line,
  input  logic                      header_sent
);

  localparam int RESPONSES     = 3;
  localparam int CREDIT_BITS   = $clog2(COPY_CREDITS + 1);

  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_COPY,
    SWAP_UPDATE,
    SWAP_DRAIN
  } swap_phase_t;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_RESERVED,
    WRITE_IN_WAIT,
    WRITE_IN_SENT,
    WRITE_OUT_WAIT,
    WRITE_OUT_SENT
  } write_phase_t;

  // --------------------------------------------------------------------------
  // Swap registers
  // --------------------------------------------------------------------------
  swap_phase_t          phase;
  logic [SET_BITS-1:0]  set;
  logic [1:0]           way;
  logic [TAG_BITS-1:0]  old_tag;
  logic [TAG_BITS-1:0]  new_tag;
  logic [TAG_BITS-1:0]  slow_tag;
  logic                 generation;
  logic [LINE_BITS+1:0] read_pointer;
  logic [LINE_BITS:0]   retire;
  logic [1:0]           quiet;

  // Per-slot marks
  logic [STAGING_PAIRS-1:0] incoming_returned;
  logic [STAGING_PAIRS-1:0] outgoing_returned;
  logic [STAGING_PAIRS-1:0] incoming_stale;
  logic [STAGING_PAIRS-1:0] outgoing_stale;
  logic [STAGING_PAIRS-1:0] incoming_dirty;
  logic [STAGING_PAIRS-1:0] outgoing_dirty;
  logic [STAGING_PAIRS-1:0] skip;
  logic [STAGING_PAIRS-1:0] incoming_done;
  logic [STAGING_PAIRS-1:0] outgoing_done;

  assign slow_tag = (old_tag >= TAG_BITS'(WAYS)) ? old_tag : new_tag;

  // Media lines of a pair
  function automatic logic [COPY_ADDR_BITS-1:0] fast_address(input logic [LINE_BITS-1:0] line);
    fast_address = {1'b1, {(LINE_ADDR_BITS-FRAME_BITS-LINE_BITS){1'b0}}, set, way, line};
  endfunction

  function automatic logic [COPY_ADDR_BITS-1:0] slow_address(input logic [LINE_BITS-1:0] line);
    slow_address = {1'b0, slow_tag, set, line};
  endfunction

  // Line held by a slot, within the window that starts at retire
  function automatic logic [LINE_BITS-1:0] slot_line(input logic [4:0] slot);
    logic [LINE_BITS-1:0] base;
    base = {retire[LINE_BITS-1:5], 5'd0};
    if (slot < retire[4:0]) begin
      base = base + LINE_BITS'(STAGING_PAIRS);
    end
    slot_line = {base[LINE_BITS-1:5], slot};
  endfunction

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic                    read_pending;
  logic                    read_fresh;
  logic                    read_block;
  logic [CREDIT_BITS-1:0]  read_credits;

  logic [STAGING_PAIRS-1:0] outgoing_again;
  logic [STAGING_PAIRS-1:0] incoming_again;
  logic [4:0]               again_slot;
  logic                     again_outgoing;
  logic                     again_found;
  logic                     first_possible;
  logic [LINE_BITS-1:0]     first_line;
  logic [LINE_BITS:0]       window_end;
  logic                     read_choose;
  logic                     read_first;
  logic [COPY_ADDR_BITS-1:0] chosen_read_address;
  logic [COPY_TAG_BITS-1:0]  chosen_read_tag;
  logic                     read_block_next;
  logic                     read_issue;

  assign outgoing_again = outgoing_stale & outgoing_returned;
  assign incoming_again = incoming_stale & incoming_returned & ~skip;

  // Stale outgoing copies first, they hold back the frame write
  always_comb begin
    again_found    = 1'b0;
    again_outgoing = 1'b0;
    again_slot     = '0;
    for (int i = STAGING_PAIRS-1; i >= 0; i--) begin
      if (incoming_again[i]) begin
        again_found    = 1'b1;
        again_outgoing = 1'b0;
        again_slot     = 5'(i);
      end
    end
    for (int i = STAGING_PAIRS-1; i >= 0; i--) begin
      if (outgoing_again[i]) begin
        again_found    = 1'b1;
        again_outgoing = 1'b1;
        again_slot     = 5'(i);
      end
    end
  end

  assign first_line     = read_pointer[LINE_BITS:1];
  assign window_end     = retire + (LINE_BITS+1)'(STAGING_PAIRS);
  assign first_possible = ~read_pointer[LINE_BITS+1] & ({1'b0, first_line} < window_end);
  assign read_choose    = (phase == SWAP_COPY) & ~read_pending & (read_credits != '0)
                        & (again_found | first_possible);
  assign read_first     = ~again_found;

  always_comb begin
    if (again_found) begin
      chosen_read_tag     = {again_slot, again_outgoing};
      chosen_read_address = again_outgoing ? fast_address(slot_line(again_slot))
                                           : slow_address(slot_line(again_slot));
    end else begin
      chosen_read_tag     = {first_line[4:0], ~read_pointer[0]};
      chosen_read_address = ~read_pointer[0] ? fast_address(first_line)
                                             : slow_address(first_line);
    end
  end

  // Wait only for a header decided before the announcement. header_sent
  // follows fab_req_ready, which arrives late in the cycle, so it is applied
  // after the address compare.
  logic read_block_kept;

  assign read_block_kept = read_fresh ? output_valid & (output_line == copy_rd_req_addr)
                                      : read_block;
  assign read_block_next = read_block_kept & ~header_sent;
  assign read_issue      = read_pending & (~read_block_kept | header_sent);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending      <= 1'b0;
      read_fresh        <= 1'b0;
      read_block        <= 1'b0;
      copy_rd_req_valid <= 1'b0;
      read_credits      <= CREDIT_BITS'(COPY_CREDITS);
    end else begin
      copy_rd_req_valid <= read_issue;
      read_credits      <= read_credits - CREDIT_BITS'(read_choose) + CREDIT_BITS'(copy_rd_req_credit);
      if (read_choose) begin
        read_pending <= 1'b1;
        read_fresh   <= 1'b1;
        read_block   <= 1'b0;
      end else if (read_pending) begin
        read_pending <= ~read_issue;
        read_fresh   <= 1'b0;
        read_block   <= read_block_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_choose) begin
      copy_rd_req_addr <= chosen_read_address;
      copy_rd_req_tag  <= chosen_read_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Response FIFO, loaded straight from the port
  // --------------------------------------------------------------------------
  logic [511:0]             response_data [RESPONSES];
  logic [COPY_TAG_BITS-1:0] response_tag  [RESPONSES];
  logic [1:0]               response_head;
  logic [1:0]               response_tail;
  logic [1:0]               response_count;
  logic                     response_push;
  logic                     response_pop;
  logic                     ram_busy;

  assign response_push = copy_rd_rsp_valid & copy_rd_rsp_ready;
  assign response_pop  = (response_count != 2'd0) & ~ram_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_rd_rsp_ready <= 1'b0;
      response_head     <= '0;
      response_tail     <= '0;
      response_count    <= '0;
    end else begin
      copy_rd_rsp_ready <= init_done;
      response_count    <= response_count + 2'(response_push) - 2'(response_pop);
      if (response_push) begin
        response_tail <= (response_tail == 2'(RESPONSES-1)) ? 2'd0 : response_tail + 2'd1;
      end
      if (response_pop) begin
        response_head <= (response_head == 2'(RESPONSES-1)) ? 2'd0 : response_head + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < RESPONSES; i++) begin : response_entry
    logic                     gated_clk;
    logic [511:0]             data;
    logic [COPY_TAG_BITS-1:0] tag;

    clock_gate gate (
      .clk         (clk),
      .enable      (reset | (response_push & (response_tail == 2'(i)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= copy_rd_rsp_data;
      tag  <= copy_rd_rsp_tag;
    end

    assign response_data[i] = data;
    assign response_tag[i]  = tag;
  end

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------
  write_phase_t            write_phase;
  logic [4:0]              write_slot;
  logic [LINE_BITS-1:0]    write_line;
  logic                    write_fresh;
  logic                    write_block;
  logic [CREDIT_BITS-1:0]  write_credits;

  logic [STAGING_PAIRS-1:0] writable;
  logic [4:0]               writable_slot;
  logic                     writable_found;
  logic                     write_choose;
  logic                     write_drop;
  logic                     write_ready;
  logic                     mark_hit;
  logic                     write_confirm;
  logic                     write_block_next;
  logic                     write_issue;
  logic                     write_ram_read;
  logic                     data_load;
  logic [CREDIT_BITS-1:0]   write_credits_kept;

  assign writable = incoming_returned & outgoing_returned & ~incoming_stale & ~outgoing_stale
                  & ~incoming_done;

  always_comb begin
    writable_found = 1'b0;
    writable_slot  = '0;
    for (int i = STAGING_PAIRS-1; i >= 0; i--) begin
      if (writable[i]) begin
        writable_found = 1'b1;
        writable_slot  = 5'(i);
      end
    end
  end

  assign write_choose  = (phase == SWAP_COPY) & writable_found
                       & ((write_phase == WRITE_IDLE) | (write_phase == WRITE_OUT_SENT));

  // A host write to the reserved pair cancels the reservation: one marked
  // before this cycle through the registered stale marks, one marked in this
  // cycle through mark_hit. mark_valid follows fab_req_ready, which arrives
  // late in the cycle, so mark_hit reaches only registers; the staging read
  // of a cycle that mark_hit cancels goes unused.
  assign write_drop    = (write_phase == WRITE_RESERVED)
                       & (incoming_stale[write_slot] | outgoing_stale[write_slot]);
  assign write_ready   = (write_phase == WRITE_RESERVED) & ~write_drop
                       & (write_credits >= CREDIT_BITS'(2)) & (response_count <= 2'd1);
  assign mark_hit      = mark_valid & (mark_incoming | mark_outgoing) & (mark_slot == write_slot);
  assign write_confirm = write_ready & ~mark_hit;

  // As for reads, header_sent is applied after the address compare
  logic write_block_kept;
  logic write_waiting;

  always_comb begin
    write_block_kept = 1'b0;
    if (write_phase == WRITE_IN_WAIT) begin
      if (write_fresh) begin
        write_block_kept = output_valid & (output_line == fast_address(write_line));
      end else begin
        write_block_kept = write_block;
      end
    end else if (write_phase == WRITE_OUT_WAIT) begin
      if (write_fresh) begin
        write_block_kept = output_valid & (output_line == slow_address(write_line));
      end else begin
        write_block_kept = write_block;
      end
    end
  end

  assign write_block_next = write_block_kept & ~header_sent;
  assign write_waiting    = ((write_phase == WRITE_IN_WAIT) & ~skip[write_slot])
                          | (write_phase == WRITE_OUT_WAIT);
  assign write_issue      = write_waiting & (~write_block_kept | header_sent);

  // Staging is read in the confirm cycle and as the incoming line is sent
  assign write_ram_read = write_ready | (write_phase == WRITE_IN_SENT);
  assign ram_busy       = write_ram_read;
  assign data_load      = write_fresh & ((write_phase == WRITE_IN_WAIT) | (write_phase == WRITE_OUT_WAIT));

  // The confirm, which follows mark_hit, selects between two sums
  assign write_credits_kept = write_credits + CREDIT_BITS'(copy_wr_credit)
                            + CREDIT_BITS'((write_phase == WRITE_IN_WAIT) & skip[write_slot]);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase   <= WRITE_IDLE;
      write_fresh   <= 1'b0;
      write_block   <= 1'b0;
      copy_wr_valid <= 1'b0;
      write_credits <= CREDIT_BITS'(COPY_CREDITS);
    end else begin
      copy_wr_valid <= write_issue;
      write_credits <= write_confirm ? write_credits_kept - CREDIT_BITS'(2) : write_credits_kept;
      write_fresh   <= 1'b0;

      case (write_phase)
        WRITE_RESERVED: begin
          if (write_drop | mark_hit) begin
            write_phase <= WRITE_IDLE;
          end else if (write_confirm) begin
            write_phase <= WRITE_IN_WAIT;
            write_fresh <= 1'b1;
            write_block <= 1'b0;
          end
        end
        WRITE_IN_WAIT: begin
          write_block <= write_block_next;
          if (skip[write_slot] | ~write_block_next) begin
            write_phase <= WRITE_IN_SENT;
          end
        end
        WRITE_IN_SENT: begin
          write_phase <= WRITE_OUT_WAIT;
          write_fresh <= 1'b1;
          write_block <= 1'b0;
        end
        WRITE_OUT_WAIT: begin
          write_block <= write_block_next;
          if (~write_block_next) begin
            write_phase <= WRITE_OUT_SENT;
          end
        end
        default: begin
          write_phase <= WRITE_IDLE;
        end
      endcase

      if (write_choose) begin
        write_phase <= WRITE_RESERVED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_choose) begin
      write_slot <= writable_slot;
      write_line <= slot_line(writable_slot);
    end
    if (write_issue) begin
      copy_wr_addr <= (write_phase == WRITE_IN_WAIT) ? fast_address(write_line)
                                                     : slow_address(write_line);
    end
  end

  // --------------------------------------------------------------------------
  // Staging buffer, incoming line at even addresses
  // --------------------------------------------------------------------------
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [511:0] ram_write_data;
  logic [511:0] ram_read_data;

  assign ram_enable     = write_ram_read | response_pop;
  assign ram_write      = ~write_ram_read;
  assign ram_address    = write_ram_read ? {write_slot, write_phase == WRITE_IN_SENT}
                                         : response_tag[response_head];
  assign ram_write_data = response_data[response_head];

  staging_ram staging_low (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[255:0]),
    .read_data  (ram_read_data[255:0])
  );

  staging_ram staging_high (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[511:256]),
    .read_data  (ram_read_data[511:256])
  );

  // Write data register at the port
  logic data_clk;

  clock_gate data_gate (
    .clk         (clk),
    .enable      (reset | data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    copy_wr_data <= ram_read_data;
  end

  // --------------------------------------------------------------------------
  // Slot marks
  // --------------------------------------------------------------------------
  logic                     start;

  assign start = swap_start & (phase == SWAP_IDLE);

  logic [STAGING_PAIRS-1:0] mark_decode;
  logic [STAGING_PAIRS-1:0] drain_decode;
  logic [STAGING_PAIRS-1:0] again_decode;
  logic [STAGING_PAIRS-1:0] retire_decode;
  logic [STAGING_PAIRS-1:0] write_decode;
  logic                     drain_outgoing;
  logic                     retire_now;

  assign retire_now     = (phase == SWAP_COPY) & ~retire[LINE_BITS] & outgoing_done[retire[4:0]];
  assign drain_outgoing = response_tag[response_head][0];

  always_comb begin
    for (int i = 0; i < STAGING_PAIRS; i++) begin
      mark_decode[i]    = mark_valid & (mark_slot == 5'(i));
      drain_decode[i]   = response_pop & (response_tag[response_head][5:1] == 5'(i));
      again_decode[i]   = read_choose & again_found & (again_slot == 5'(i));
      retire_decode[i]  = retire_now & (retire[4:0] == 5'(i));
      write_decode[i]   = write_slot == 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | start) begin
      incoming_returned <= '0;
      outgoing_returned <= '0;
      incoming_stale    <= '0;
      outgoing_stale    <= '0;
      incoming_dirty    <= '0;
      outgoing_dirty    <= '0;
      skip              <= '0;
      incoming_done     <= '0;
      outgoing_done     <= '0;
    end else begin
      for (int i = 0; i < STAGING_PAIRS; i++) begin
        if (retire_decode[i]) begin
          incoming_returned[i] <= 1'b0;
          outgoing_returned[i] <= 1'b0;
          incoming_stale[i]    <= 1'b0;
          outgoing_stale[i]    <= 1'b0;
          incoming_dirty[i]    <= 1'b0;
          outgoing_dirty[i]    <= 1'b0;
          skip[i]              <= 1'b0;
          incoming_done[i]     <= 1'b0;
          outgoing_done[i]     <= 1'b0;
        end else begin
          // Returned by the staging write, cleared when read again
          if (drain_decode[i] & ~drain_outgoing) begin
            incoming_returned[i] <= 1'b1;
          end else if (again_decode[i] & ~again_outgoing) begin
            incoming_returned[i] <= 1'b0;
          end
          if (drain_decode[i] & drain_outgoing) begin
            outgoing_returned[i] <= 1'b1;
          end else if (again_decode[i] & again_outgoing) begin
            outgoing_returned[i] <= 1'b0;
          end

          // Host write marks
          if (mark_decode[i] & mark_incoming) begin
            incoming_stale[i] <= 1'b1;
          end else if ((mark_decode[i] & mark_skip) | (again_decode[i] & ~again_outgoing)) begin
            incoming_stale[i] <= 1'b0;
          end
          if (mark_decode[i] & mark_outgoing) begin
            outgoing_stale[i] <= 1'b1;
          end else if (again_decode[i] & again_outgoing) begin
            outgoing_stale[i] <= 1'b0;
          end
          if (mark_decode[i] & mark_incoming) begin
            incoming_dirty[i] <= 1'b1;
          end
          if (mark_decode[i] & mark_outgoing) begin
            outgoing_dirty[i] <= 1'b1;
          end
          if (mark_decode[i] & mark_skip) begin
            skip[i] <= 1'b1;
          end

          // Announcements of the pair writes
          if (write_confirm & write_decode[i]) begin
            incoming_done[i] <= 1'b1;
          end
          if ((write_phase == WRITE_IN_SENT) & write_decode[i]) begin
            outgoing_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Swap sequence
  // --------------------------------------------------------------------------
  logic copied;

  assign copied = (phase == SWAP_COPY) & retire[LINE_BITS] & ~read_pending
                & ((write_phase == WRITE_IDLE) | (write_phase == WRITE_OUT_SENT));

  always_ff @(posedge clk) begin
    if (reset) begin
      phase        <= SWAP_IDLE;
      swap_copied  <= 1'b0;
      read_pointer <= '0;
      retire       <= '0;
      quiet        <= '0;
    end else begin
      swap_copied <= copied;
      case (phase)
        SWAP_IDLE: begin
          if (start) begin
            phase        <= SWAP_COPY;
            read_pointer <= '0;
            retire       <= '0;
          end
        end
        SWAP_COPY: begin
          if (read_choose & read_first) begin
            read_pointer <= read_pointer + 1'b1;
          end
          if (retire_now) begin
            retire <= retire + 1'b1;
          end
          if (copied) begin
            phase <= SWAP_UPDATE;
          end
        end
        SWAP_UPDATE: begin
          quiet <= '0;
          if (update_done) begin
            phase <= SWAP_DRAIN;
          end
        end
        default: begin
          // Old headers are redirected until two quiet cycles after the toggle
          if ((remap_generation == generation) | old_generation_busy) begin
            quiet <= '0;
          end else if (quiet == 2'd1) begin
            phase <= SWAP_IDLE;
          end else begin
            quiet <= quiet + 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      set        <= swap_set;
      way        <= swap_way;
      old_tag    <= swap_old_occupant;
      new_tag    <= swap_new_occupant;
      generation <= remap_generation;
    end
  end

  assign copy_busy = phase != SWAP_IDLE;

  // --------------------------------------------------------------------------
  // Redirect state
  // --------------------------------------------------------------------------
  assign redirect_active         = phase != SWAP_IDLE;
  assign redirect_generation     = generation;
  assign redirect_incoming_page  = {new_tag, set};
  assign redirect_outgoing_page  = {old_tag, set};
  assign redirect_frame          = {set, way};
  assign redirect_slow_page      = {slow_tag, set};
  assign redirect_read_pointer   = read_pointer;
  assign redirect_retire         = retire;
  assign redirect_incoming_moved = incoming_done | skip;
  assign redirect_outgoing_moved = outgoing_done;
  assign redirect_incoming_dirty = incoming_dirty;
  assign redirect_outgoing_dirty = outgoing_dirty;
  assign redirect_outgoing_stale = outgoing_stale;

endmodule
