// ----------------------------------------------------------------------------
// tiering_engine.sv  Hot-page tiering engine top level
// ----------------------------------------------------------------------------
module tiering_engine
  import tiering_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         mgmt_clk,
  input  logic         core_rst_n,
  input  logic         mgmt_rst_n,

  // Host requests, west edge
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [63:0]  host_req_header,

  // Translated requests, east edge
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [63:0]  fab_req_header,

  // Copy channels, east edge
  output logic         copy_rd_req_valid,
  input  logic         copy_rd_req_credit,
  output logic [34:0]  copy_rd_req_addr,
  output logic [5:0]   copy_rd_req_tag,
  input  logic         copy_rd_rsp_valid,
  output logic         copy_rd_rsp_ready,
  input  logic [5:0]   copy_rd_rsp_tag,
  input  logic [511:0] copy_rd_rsp_data,
  output logic         copy_wr_valid,
  input  logic         copy_wr_credit,
  output logic [34:0]  copy_wr_addr,
  output logic [511:0] copy_wr_data,

  // Register port, north edge
  input  logic         mgmt_req,
  output logic         mgmt_ack,
  input  logic         mgmt_write,
  input  logic [15:0]  mgmt_addr,
  input  logic [31:0]  mgmt_wdata,
  output logic [31:0]  mgmt_rdata,
  output logic         mgmt_error,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic mgmt_reset;

  reset_sync core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync mgmt_reset_sync (
    .clk     (mgmt_clk),
    .reset_n (mgmt_rst_n),
    .reset   (mgmt_reset)
  );

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  // Initialization and swap ordering
  logic                               init_done;
  logic                               init_done_table;
  logic [BANKS-1:0]                   clear_done;
  logic                               remap_generation;
  logic                               old_generation_busy;
  logic                               pipeline_old_generation_busy;
  logic                               output_old_generation_busy;

  // Remap table ports
  logic                               lookup_read;
  logic [SET_BITS-1:0]                lookup_set;
  logic [WAYS*ENTRY_BITS-1:0]         lookup_entries;
  logic                               write_request;
  logic                               write_slot;
  logic                               scrub_valid;
  logic [SET_BITS-1:0]                scrub_set;
  logic [1:0]                         scrub_way;
  logic [TAG_BITS-1:0]                scrub_occupant;
  logic                               update_valid;
  logic [SET_BITS-1:0]                update_set;
  logic [1:0]                         update_way;
  logic [TAG_BITS-1:0]                update_occupant;
  logic                               update_done;

  // Lookup capture
  logic                               capture_valid;
  logic [SET_BITS-1:0]                capture_set;
  logic [WAYS*TAG_BITS-1:0]           capture_occupants;
  logic [WAYS-1:0]                    capture_uncorrectable;

  // Stage 4 to the output stage
  logic                               entry_valid;
  logic [63:0]                        entry_header;
  logic [LINE_ADDR_BITS-1:0]          entry_host_line;
  logic                               entry_generation;
  logic                               header_sent;

  // Samples
  logic                               sample_valid;
  logic [PAGE_BITS-1:0]               sample_page;
  logic                               sample_slow;
  logic                               epoch_tick;
  logic [BANKS-1:0]                   bank_sample_valid;
  logic [7:0]                         bank_word;
  logic [1:0]                         bank_slot;
  logic [COUNTER_TAG_BITS-1:0]        bank_tag;
  logic                               bank_slow;
  logic [BANKS-1:0]                   sample_drop;

  // Counter queries
  logic                               query_valid;
  logic [3:0]                         query_bank;
  logic [7:0]                         query_word;
  logic [1:0]                         query_slot;
  logic                               query_done;
  logic [COUNTER_TAG_BITS-1:0]        query_tag;
  logic [COUNT_BITS-1:0]              query_count;
  logic [BANKS-1:0]                   bank_query_valid;
  logic [BANKS-1:0]                   bank_query_done;
  logic [COUNTER_TAG_BITS-1:0]        bank_query_tag [BANKS];
  logic [COUNT_BITS-1:0]              bank_query_count [BANKS];

  // Offers
  logic [BANKS-1:0]                   bank_offer_valid;
  logic [BANKS-1:0]                   bank_offer_ready;
  logic [BANKS*PAGE_BITS-1:0]         bank_offer_page;
  logic [BANKS*COUNT_BITS-1:0]        bank_offer_count;
  logic [BANKS-1:0]                   bank_offer_update_only;
  logic                               offer_valid;
  logic [PAGE_BITS-1:0]               offer_page;
  logic [COUNT_BITS-1:0]              offer_count;
  logic                               offer_update_only;

  // Sorted list
  logic                               head_valid;
  logic [PAGE_BITS-1:0]               head_page;
  logic [COUNT_BITS-1:0]              head_count;
  logic                               remove_valid;
  logic [PAGE_BITS-1:0]               remove_page;
  logic [5:0]                         window_index;
  logic [31:0]                        window_entry;

  // Swaps
  logic                               swap_start;
  logic [SET_BITS-1:0]                swap_set;
  logic [1:0]                         swap_way;
  logic [TAG_BITS-1:0]                swap_old_occupant;
  logic [TAG_BITS-1:0]                swap_new_occupant;
  logic                               swap_copied;
  logic                               copy_busy;
  logic                               swap_active;

  // Redirect between the copy unit and the output stage
  logic                               redirect_active;
  logic                               redirect_generation;
  logic [PAGE_BITS-1:0]               redirect_incoming_page;
  logic [PAGE_BITS-1:0]               redirect_outgoing_page;
  logic [FRAME_BITS-1:0]              redirect_frame;
  logic [PAGE_BITS-1:0]               redirect_slow_page;
  logic [LINE_BITS+1:0]               redirect_read_pointer;
  logic [LINE_BITS:0]                 redirect_retire;
  logic [STAGING_PAIRS-1:0]           redirect_incoming_moved;
  logic [STAGING_PAIRS-1:0]           redirect_outgoing_moved;
  logic [STAGING_PAIRS-1:0]           redirect_incoming_dirty;
  logic [STAGING_PAIRS-1:0]           redirect_outgoing_dirty;
  logic [STAGING_PAIRS-1:0]           redirect_outgoing_stale;
  logic                               mark_valid;
  logic [4:0]                         mark_slot;
  logic                               mark_incoming;
  logic                               mark_outgoing;
  logic                               mark_skip;
  logic [COPY_ADDR_BITS-1:0]          output_line;

  // Controls
  logic                               promote_enable;
  logic                               sample_enable;
  logic [15:0]                        sample_ratio;
  logic [31:0]                        epoch_length;
  logic [COUNT_BITS-1:0]              promote_threshold;

  // Error test write and counter read
  logic                               test_write_valid;
  logic [SET_BITS-1:0]                test_set;
  logic [1:0]                         test_way;
  logic [TAG_BITS-1:0]                test_occupant;
  logic [ENTRY_BITS-1:0]              test_error_mask;
  logic                               test_write_done;
  logic                               reg_query_valid;
  logic [PAGE_BITS-1:0]               reg_query_page;
  logic                               reg_query_done;
  logic [COUNTER_TAG_BITS-1:0]        reg_query_tag;
  logic [COUNT_BITS-1:0]              reg_query_count;

  // Statistics
  logic                               stat_request;
  logic                               stat_sample;
  logic                               stat_promotion;
  logic                               stat_abandoned;
  logic                               stat_remap_update;
  logic                               stat_corrected;
  logic                               stat_uncorrectable;
  logic [SET_BITS-1:0]                error_set;

  // Register access
  logic                               access_ready;
  logic                               access_valid;
  logic                               access_write;
  logic [15:0]                        access_address;
  logic [31:0]                        access_write_data;
  logic                               access_done;
  logic [31:0]                        access_read_data;
  logic                               access_error;

  // --------------------------------------------------------------------------
  // Initialization and swap ordering
  // --------------------------------------------------------------------------

  assign init_done           = init_done_table & (&clear_done);
  assign old_generation_busy = pipeline_old_generation_busy | output_old_generation_busy;

  // --------------------------------------------------------------------------
  // Translation
  // --------------------------------------------------------------------------

  host_translate translate (
    .clk                          (core_clk),
    .reset                        (core_reset),
    .host_req_valid               (host_req_valid),
    .host_req_header              (host_req_header),
    .host_req_ready               (host_req_ready),
    .lookup_read                  (lookup_read),
    .lookup_set                   (lookup_set),
    .lookup_entries               (lookup_entries),
    .remap_generation             (remap_generation),
    .init_done                    (init_done),
    .write_request                (write_request),
    .write_slot                   (write_slot),
    .scrub_valid                  (scrub_valid),
    .scrub_set                    (scrub_set),
    .scrub_way                    (scrub_way),
    .scrub_occupant               (scrub_occupant),
    .capture_valid                (capture_valid),
    .capture_set                  (capture_set),
    .capture_occupants            (capture_occupants),
    .capture_uncorrectable        (capture_uncorrectable),
    .sample_valid                 (sample_valid),
    .sample_page                  (sample_page),
    .sample_slow                  (sample_slow),
    .entry_valid                  (entry_valid),
    .entry_header                 (entry_header),
    .entry_host_line              (entry_host_line),
    .entry_generation             (entry_generation),
    .header_sent                  (header_sent),
    .pipeline_old_generation_busy (pipeline_old_generation_busy),
    .stat_request                 (stat_request),
    .stat_corrected               (stat_corrected),
    .stat_uncorrectable           (stat_uncorrectable),
    .error_set                    (error_set)
  );

  remap_table remap (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .lookup_read       (lookup_read),
    .lookup_set        (lookup_set),
    .lookup_entries    (lookup_entries),
    .write_request     (write_request),
    .write_slot        (write_slot),
    .init_done_table   (init_done_table),
    .remap_generation  (remap_generation),
    .update_valid      (update_valid),
    .update_set        (update_set),
    .update_way        (update_way),
    .update_occupant   (update_occupant),
    .update_done       (update_done),
    .scrub_valid       (scrub_valid),
    .scrub_set         (scrub_set),
    .scrub_way         (scrub_way),
    .scrub_occupant    (scrub_occupant),
    .test_write_valid  (test_write_valid),
    .test_set          (test_set),
    .test_way          (test_way),
    .test_occupant     (test_occupant),
    .test_error_mask   (test_error_mask),
    .test_write_done   (test_write_done),
    .stat_remap_update (stat_remap_update)
  );

  translate_output output_stage (
    .clk                        (core_clk),
    .reset                      (core_reset),
    .entry_valid                (entry_valid),
    .entry_header               (entry_header),
    .entry_host_line            (entry_host_line),
    .entry_generation           (entry_generation),
    .header_sent                (header_sent),
    .fab_req_valid              (fab_req_valid),
    .fab_req_ready              (fab_req_ready),
    .fab_req_header             (fab_req_header),
    .remap_generation           (remap_generation),
    .output_old_generation_busy (output_old_generation_busy),
    .redirect_active            (redirect_active),
    .redirect_generation        (redirect_generation),
    .redirect_incoming_page     (redirect_incoming_page),
    .redirect_outgoing_page     (redirect_outgoing_page),
    .redirect_frame             (redirect_frame),
    .redirect_slow_page         (redirect_slow_page),
    .redirect_read_pointer      (redirect_read_pointer),
    .redirect_retire            (redirect_retire),
    .redirect_incoming_moved    (redirect_incoming_moved),
    .redirect_outgoing_moved    (redirect_outgoing_moved),
    .redirect_incoming_dirty    (redirect_incoming_dirty),
    .redirect_outgoing_dirty    (redirect_outgoing_dirty),
    .redirect_outgoing_stale    (redirect_outgoing_stale),
    .mark_valid                 (mark_valid),
    .mark_slot                  (mark_slot),
    .mark_incoming              (mark_incoming),
    .mark_outgoing              (mark_outgoing),
    .mark_skip                  (mark_skip),
    .output_line                (output_line)
  );

  // --------------------------------------------------------------------------
  // Counting
  // --------------------------------------------------------------------------

  sample_distribute distribute (
    .clk               (core_clk),
    .reset             (core_reset),
    .init_done         (init_done),
    .sample_enable     (sample_enable),
    .sample_ratio      (sample_ratio),
    .sample_valid      (sample_valid),
    .sample_page       (sample_page),
    .sample_slow       (sample_slow),
    .epoch_length      (epoch_length),
    .epoch_tick        (epoch_tick),
    .bank_sample_valid (bank_sample_valid),
    .bank_word         (bank_word),
    .bank_slot         (bank_slot),
    .bank_tag          (bank_tag),
    .bank_slow         (bank_slow),
    .stat_sample       (stat_sample)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    assign bank_query_valid[bank] = query_valid & (query_bank == 4'(bank));

    counter_bank #(
      .BANK (bank)
    ) counters (
      .clk               (core_clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .clear_done        (clear_done[bank]),
      .sample_valid      (bank_sample_valid[bank]),
      .sample_word       (bank_word),
      .sample_slot       (bank_slot),
      .sample_tag        (bank_tag),
      .sample_slow       (bank_slow),
      .sample_drop       (sample_drop[bank]),
      .epoch_tick        (epoch_tick),
      .query_valid       (bank_query_valid[bank]),
      .query_word        (query_word),
      .query_slot        (query_slot),
      .query_done        (bank_query_done[bank]),
      .query_tag         (bank_query_tag[bank]),
      .query_count       (bank_query_count[bank]),
      .offer_valid       (bank_offer_valid[bank]),
      .offer_ready       (bank_offer_ready[bank]),
      .offer_page        (bank_offer_page[bank*PAGE_BITS +: PAGE_BITS]),
      .offer_count       (bank_offer_count[bank*COUNT_BITS +: COUNT_BITS]),
      .offer_update_only (bank_offer_update_only[bank])
    );
  end

  // Only the queried bank answers, so its done bit selects its result
  always_comb begin
    query_tag   = '0;
    query_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      query_tag   = query_tag | ({COUNTER_TAG_BITS{bank_query_done[bank]}} & bank_query_tag[bank]);
      query_count = query_count | ({COUNT_BITS{bank_query_done[bank]}} & bank_query_count[bank]);
    end
  end

  assign query_done = |bank_query_done;

  counter_collect collect (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .bank_offer_valid       (bank_offer_valid),
    .bank_offer_ready       (bank_offer_ready),
    .bank_offer_page        (bank_offer_page),
    .bank_offer_count       (bank_offer_count),
    .bank_offer_update_only (bank_offer_update_only),
    .offer_valid            (offer_valid),
    .offer_page             (offer_page),
    .offer_count            (offer_count),
    .offer_update_only      (offer_update_only)
  );

  hot_sorter sorter (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .offer_valid       (offer_valid),
    .offer_page        (offer_page),
    .offer_count       (offer_count),
    .offer_update_only (offer_update_only),
    .epoch_tick        (epoch_tick),
    .head_valid        (head_valid),
    .head_page         (head_page),
    .head_count        (head_count),
    .remove_valid      (remove_valid),
    .remove_page       (remove_page),
    .window_index      (window_index),
    .window_entry      (window_entry)
  );

  // --------------------------------------------------------------------------
  // Promotion and copy
  // --------------------------------------------------------------------------

  promotion_control promotion (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .promote_enable        (promote_enable),
    .promote_threshold     (promote_threshold),
    .head_valid            (head_valid),
    .head_page             (head_page),
    .head_count            (head_count),
    .remove_valid          (remove_valid),
    .remove_page           (remove_page),
    .capture_valid         (capture_valid),
    .capture_set           (capture_set),
    .capture_occupants     (capture_occupants),
    .capture_uncorrectable (capture_uncorrectable),
    .query_valid           (query_valid),
    .query_bank            (query_bank),
    .query_word            (query_word),
    .query_slot            (query_slot),
    .query_done            (query_done),
    .query_tag             (query_tag),
    .query_count           (query_count),
    .swap_start            (swap_start),
    .swap_set              (swap_set),
    .swap_way              (swap_way),
    .swap_old_occupant     (swap_old_occupant),
    .swap_new_occupant     (swap_new_occupant),
    .swap_copied           (swap_copied),
    .update_valid          (update_valid),
    .update_set            (update_set),
    .update_way            (update_way),
    .update_occupant       (update_occupant),
    .update_done           (update_done),
    .copy_busy             (copy_busy),
    .swap_active           (swap_active),
    .stat_promotion        (stat_promotion),
    .stat_abandoned        (stat_abandoned),
    .reg_query_valid       (reg_query_valid),
    .reg_query_page        (reg_query_page),
    .reg_query_done        (reg_query_done),
    .reg_query_tag         (reg_query_tag),
    .reg_query_count       (reg_query_count)
  );

  copy_unit copy (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .init_done               (init_done),
    .swap_start              (swap_start),
    .swap_set                (swap_set),
    .swap_way                (swap_way),
    .swap_old_occupant       (swap_old_occupant),
    .swap_new_occupant       (swap_new_occupant),
    .swap_copied             (swap_copied),
    .update_done             (update_done),
    .remap_generation        (remap_generation),
    .old_generation_busy     (old_generation_busy),
    .copy_busy               (copy_busy),
    .copy_rd_req_valid       (copy_rd_req_valid),
    .copy_rd_req_credit      (copy_rd_req_credit),
    .copy_rd_req_addr        (copy_rd_req_addr),
    .copy_rd_req_tag         (copy_rd_req_tag),
    .copy_rd_rsp_valid       (copy_rd_rsp_valid),
    .copy_rd_rsp_ready       (copy_rd_rsp_ready),
    .copy_rd_rsp_tag         (copy_rd_rsp_tag),
    .copy_rd_rsp_data        (copy_rd_rsp_data),
    .copy_wr_valid           (copy_wr_valid),
    .copy_wr_credit          (copy_wr_credit),
    .copy_wr_addr            (copy_wr_addr),
    .copy_wr_data            (copy_wr_data),
    .redirect_active         (redirect_active),
    .redirect_generation     (redirect_generation),
    .redirect_incoming_page  (redirect_incoming_page),
    .redirect_outgoing_page  (redirect_outgoing_page),
    .redirect_frame          (redirect_frame),
    .redirect_slow_page      (redirect_slow_page),
    .redirect_read_pointer   (redirect_read_pointer),
    .redirect_retire         (redirect_retire),
    .redirect_incoming_moved (redirect_incoming_moved),
    .redirect_outgoing_moved (redirect_outgoing_moved),
    .redirect_incoming_dirty (redirect_incoming_dirty),
    .redirect_outgoing_dirty (redirect_outgoing_dirty),
    .redirect_outgoing_stale (redirect_outgoing_stale),
    .mark_valid              (mark_valid),
    .mark_slot               (mark_slot),
    .mark_incoming           (mark_incoming),
    .mark_outgoing           (mark_outgoing),
    .mark_skip               (mark_skip),
    .output_valid            (fab_req_valid),
    .output_line             (output_line),
    .header_sent             (header_sent)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  register_bridge bridge (
    .mgmt_clk          (mgmt_clk),
    .mgmt_reset        (mgmt_reset),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .mgmt_req          (mgmt_req),
    .mgmt_write        (mgmt_write),
    .mgmt_addr         (mgmt_addr),
    .mgmt_wdata        (mgmt_wdata),
    .mgmt_ack          (mgmt_ack),
    .mgmt_rdata        (mgmt_rdata),
    .mgmt_error        (mgmt_error),
    .access_ready      (access_ready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // Samples reach one bank per cycle, so at most one bank drops at a time
  register_file registers (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .access_ready       (access_ready),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .promote_enable     (promote_enable),
    .sample_enable      (sample_enable),
    .sample_ratio       (sample_ratio),
    .epoch_length       (epoch_length),
    .promote_threshold  (promote_threshold),
    .init_done          (init_done),
    .swap_active        (swap_active),
    .stat_request       (stat_request),
    .stat_sample        (stat_sample),
    .stat_drop          (|sample_drop),
    .stat_promotion     (stat_promotion),
    .stat_remap_update  (stat_remap_update),
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_abandoned     (stat_abandoned),
    .error_set          (error_set),
    .window_index       (window_index),
    .window_entry       (window_entry),
    .test_write_valid   (test_write_valid),
    .test_set           (test_set),
    .test_way           (test_way),
    .test_occupant      (test_occupant),
    .test_error_mask    (test_error_mask),
    .test_write_done    (test_write_done),
    .reg_query_valid    (reg_query_valid),
    .reg_query_page     (reg_query_page),
    .reg_query_done     (reg_query_done),
    .reg_query_tag      (reg_query_tag),
    .reg_query_count    (reg_query_count)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
