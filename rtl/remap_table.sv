// ----------------------------------------------------------------------------
// remap_table.sv  Four remap way SRAMs and their write port
// ----------------------------------------------------------------------------
module remap_table
  import tiering_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Lookup
  input  logic                        lookup_read,
  input  logic [SET_BITS-1:0]         lookup_set,
  output logic [WAYS*ENTRY_BITS-1:0]  lookup_entries,

  // Write slots and status
  output logic                        write_request,
  input  logic                        write_slot,
  output logic                        init_done_table,
  output logic                        remap_generation,

  // Promotion update
  input  logic                        update_valid,
  input  logic [SET_BITS-1:0]         update_set,
  input  logic [1:0]                  update_way,
  input  logic [TAG_BITS-1:0]         update_occupant,
  output logic                        update_done,

  // Scrub
  input  logic                        scrub_valid,
  input  logic [SET_BITS-1:0]         scrub_set,
  input  logic [1:0]                  scrub_way,
  input  logic [TAG_BITS-1:0]         scrub_occupant,

  // Error test write
  input  logic                        test_write_valid,
  input  logic [SET_BITS-1:0]         test_set,
  input  logic [1:0]                  test_way,
  input  logic [TAG_BITS-1:0]         test_occupant,
  input  logic [ENTRY_BITS-1:0]       test_error_mask,
  output logic                        test_write_done,

  output logic                        stat_remap_update
);

  // --------------------------------------------------------------------------
  // Identity initialization
  // --------------------------------------------------------------------------

  logic                initializing;
  logic [SET_BITS-1:0] init_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      initializing <= 1'b1;
      init_set     <= '0;
    end else if (initializing) begin
      init_set <= init_set + 1'b1;
      if (init_set == SET_BITS'(SETS - 1)) begin
        initializing <= 1'b0;
      end
    end
  end

  assign init_done_table = ~initializing;

  logic [WAYS-1:0][ENTRY_BITS-1:0] identity_word;

  for (genvar way = 0; way < WAYS; way++) begin : identity
    secded_encode encoder (
      .data     (ENTRY_DATA_BITS'(way)),
      .codeword (identity_word[way])
    );
  end

  // --------------------------------------------------------------------------
  // Pending writes
  // --------------------------------------------------------------------------

  logic                  update_pending;
  logic [SET_BITS-1:0]   update_set_held;
  logic [1:0]            update_way_held;
  logic [TAG_BITS-1:0]   update_occupant_held;

  logic                  test_pending;
  logic [SET_BITS-1:0]   test_set_held;
  logic [1:0]            test_way_held;
  logic [TAG_BITS-1:0]   test_occupant_held;
  logic [ENTRY_BITS-1:0] test_mask_held;

  logic                  scrub_pending;
  logic [SET_BITS-1:0]   scrub_set_held;
  logic [1:0]            scrub_way_held;
  logic [TAG_BITS-1:0]   scrub_occupant_held;

  logic                  write_now;
  logic                  select_update;
  logic                  select_test;
  logic [SET_BITS-1:0]   write_set;
  logic [1:0]            write_way;
  logic [TAG_BITS-1:0]   write_occupant;
  logic [ENTRY_BITS-1:0] write_mask;
  logic [ENTRY_BITS-1:0] write_code;
  logic [ENTRY_BITS-1:0] write_word;

  assign write_request = update_pending | test_pending | scrub_pending;
  assign write_now     = write_slot & write_request & init_done_table;

  // Update first, then test, then scrub
  assign select_update = update_pending;
  assign select_test   = ~update_pending & test_pending;

  always_comb begin
    write_set      = scrub_set_held;
    write_way      = scrub_way_held;
    write_occupant = scrub_occupant_held;
    write_mask     = '0;
    if (select_update) begin
      write_set      = update_set_held;
      write_way      = update_way_held;
      write_occupant = update_occupant_held;
    end else if (select_test) begin
      write_set      = test_set_held;
      write_way      = test_way_held;
      write_occupant = test_occupant_held;
      write_mask     = test_mask_held;
    end
  end

  secded_encode write_encoder (
    .data     (ENTRY_DATA_BITS'(write_occupant)),
    .codeword (write_code)
  );

  assign write_word = write_code ^ write_mask;

  // Update and test requests
  always_ff @(posedge clk) begin
    if (reset) begin
      update_pending <= 1'b0;
      test_pending   <= 1'b0;
    end else begin
      if (update_valid) begin
        update_pending <= 1'b1;
      end else if (write_now && select_update) begin
        update_pending <= 1'b0;
      end
      if (test_write_valid) begin
        test_pending <= 1'b1;
      end else if (write_now && select_test) begin
        test_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      update_set_held      <= update_set;
      update_way_held      <= update_way;
      update_occupant_held <= update_occupant;
    end
    if (test_write_valid) begin
      test_set_held      <= test_set;
      test_way_held      <= test_way;
      test_occupant_held <= test_occupant;
      test_mask_held     <= test_error_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Scrub requests
  // --------------------------------------------------------------------------

  // A scrub comes two cycles after its lookup read the SRAM. A write to the
  // same entry in the scrub's own cycle or the cycle before came after that
  // read, so the scrub would restore an old occupant and is dropped. A pending
  // scrub is dropped when any write reaches its entry. Only one scrub is held,
  // and a lost one is found again by the next lookup of its set.
  logic                last_write_valid;
  logic [SET_BITS-1:0] last_write_set;
  logic [1:0]          last_write_way;
  logic                scrub_after_write;
  logic                scrub_after_last_write;
  logic                scrub_accept;
  logic                pending_scrub_overwritten;

  assign scrub_after_write         = write_now & (write_set == scrub_set) & (write_way == scrub_way);
  assign scrub_after_last_write    = last_write_valid & (last_write_set == scrub_set) & (last_write_way == scrub_way);
  assign scrub_accept              = scrub_valid & ~scrub_pending & ~scrub_after_write & ~scrub_after_last_write;
  assign pending_scrub_overwritten = write_now & (write_set == scrub_set_held) & (write_way == scrub_way_held);

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_pending    <= 1'b0;
      last_write_valid <= 1'b0;
    end else begin
      if (scrub_accept) begin
        scrub_pending <= 1'b1;
      end else if (pending_scrub_overwritten) begin
        scrub_pending <= 1'b0;
      end
      last_write_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_accept) begin
      scrub_set_held      <= scrub_set;
      scrub_way_held      <= scrub_way;
      scrub_occupant_held <= scrub_occupant;
    end
    if (write_now) begin
      last_write_set <= write_set;
      last_write_way <= write_way;
    end
  end

  // --------------------------------------------------------------------------
  // Completion and generation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      update_done      <= 1'b0;
      test_write_done  <= 1'b0;
      remap_generation <= 1'b0;
    end else begin
      update_done     <= write_now & select_update;
      test_write_done <= write_now & select_test;
      if (write_now && select_update) begin
        remap_generation <= ~remap_generation;
      end
    end
  end

  assign stat_remap_update = update_done;

  // --------------------------------------------------------------------------
  // Way SRAMs
  // --------------------------------------------------------------------------

  logic [SET_BITS-1:0] ram_address;

  always_comb begin
    ram_address = lookup_set;
    if (initializing) begin
      ram_address = init_set;
    end else if (write_now) begin
      ram_address = write_set;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : way_ram
    logic                  ram_write;
    logic [ENTRY_BITS-1:0] ram_write_data;

    assign ram_write      = initializing | (write_now & (write_way == 2'(way)));
    assign ram_write_data = initializing ? identity_word[way] : write_word;

    remap_ram ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_write | lookup_read),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (lookup_entries[way*ENTRY_BITS +: ENTRY_BITS])
    );
  end

endmodule
