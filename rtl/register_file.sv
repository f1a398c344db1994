// ----------------------------------------------------------------------------
// register_file.sv  Control, status and statistics registers
// ----------------------------------------------------------------------------
module register_file
  import tiering_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Access from the bridge
  output logic                        access_ready,
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [15:0]                 access_address,
  input  logic [31:0]                 access_write_data,
  output logic                        access_done,
  output logic [31:0]                 access_read_data,
  output logic                        access_error,

  // Controls
  output logic                        promote_enable,
  output logic                        sample_enable,
  output logic [15:0]                 sample_ratio,
  output logic [31:0]                 epoch_length,
  output logic [COUNT_BITS-1:0]       promote_threshold,

  // Status
  input  logic                        init_done,
  input  logic                        swap_active,

  // Statistics
  input  logic                        stat_request,
  input  logic                        stat_sample,
  input  logic                        stat_drop,
  input  logic                        stat_promotion,
  input  logic                        stat_remap_update,
  input  logic                        stat_corrected,
  input  logic                        stat_uncorrectable,
  input  logic                        stat_abandoned,
  input  logic [SET_BITS-1:0]         error_set,

  // Sorter window
  output logic [5:0]                  window_index,
  input  logic [31:0]                 window_entry,

  // Error test write
  output logic                        test_write_valid,
  output logic [SET_BITS-1:0]         test_set,
  output logic [1:0]                  test_way,
  output logic [TAG_BITS-1:0]         test_occupant,
  output logic [ENTRY_BITS-1:0]       test_error_mask,
  input  logic                        test_write_done,

  // Counter read
  output logic                        reg_query_valid,
  output logic [PAGE_BITS-1:0]        reg_query_page,
  input  logic                        reg_query_done,
  input  logic [COUNTER_TAG_BITS-1:0] reg_query_tag,
  input  logic [COUNT_BITS-1:0]       reg_query_count
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDRESS_ID                 = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL            = 16'h0004;
  localparam logic [15:0] ADDRESS_SAMPLE_RATIO       = 16'h0008;
  localparam logic [15:0] ADDRESS_EPOCH_LENGTH       = 16'h000C;
  localparam logic [15:0] ADDRESS_PROMOTE_THRESHOLD  = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS             = 16'h0014;
  localparam logic [15:0] ADDRESS_ERROR_SET          = 16'h0018;
  localparam logic [15:0] ADDRESS_STAT_REQUESTS      = 16'h0020;
  localparam logic [15:0] ADDRESS_STAT_SAMPLES       = 16'h0024;
  localparam logic [15:0] ADDRESS_STAT_DROPS         = 16'h0028;
  localparam logic [15:0] ADDRESS_STAT_PROMOTIONS    = 16'h002C;
  localparam logic [15:0] ADDRESS_STAT_REMAP_UPDATES = 16'h0030;
  localparam logic [15:0] ADDRESS_STAT_CORRECTED     = 16'h0034;
  localparam logic [15:0] ADDRESS_STAT_UNCORRECTABLE = 16'h0038;
  localparam logic [15:0] ADDRESS_STAT_ABANDONED     = 16'h003C;
  localparam logic [15:0] ADDRESS_SORTER_INDEX       = 16'h0040;
  localparam logic [15:0] ADDRESS_SORTER_ENTRY       = 16'h0044;
  localparam logic [15:0] ADDRESS_TEST_LOCATION      = 16'h0050;
  localparam logic [15:0] ADDRESS_TEST_OCCUPANT      = 16'h0054;
  localparam logic [15:0] ADDRESS_TEST_MASK_LOW      = 16'h0058;
  localparam logic [15:0] ADDRESS_TEST_MASK_HIGH     = 16'h005C;
  localparam logic [15:0] ADDRESS_TEST_COMMAND       = 16'h0060;
  localparam logic [15:0] ADDRESS_COUNT_PAGE         = 16'h0070;
  localparam logic [15:0] ADDRESS_COUNT_RESULT       = 16'h0074;

  localparam logic [31:0] ID_VALUE = 32'h5445_0001;

  // Statistics, in address order
  localparam int STATISTICS        = 8;
  localparam int EVENT_REQUEST     = 0;
  localparam int EVENT_SAMPLE      = 1;
  localparam int EVENT_DROP        = 2;
  localparam int EVENT_PROMOTION   = 3;
  localparam int EVENT_REMAP       = 4;
  localparam int EVENT_CORRECTED   = 5;
  localparam int EVENT_UNCORRECTED = 6;
  localparam int EVENT_ABANDONED   = 7;

  logic [STATISTICS-1:0]       event_pulse;
  logic [SET_BITS-1:0]         event_set;
  logic                        statistics_clk;
  logic [31:0]                 statistic [STATISTICS];

  logic                        candidate_abandoned;
  logic                        uncorrectable_seen;
  logic                        error_set_valid;
  logic [SET_BITS-1:0]         error_set_value;

  logic                        test_pending;
  logic                        query_outstanding;
  logic                        query_restart;
  logic                        count_done;
  logic [COUNTER_TAG_BITS-1:0] count_tag;
  logic [COUNT_BITS-1:0]       count_value;

  logic                        defined;
  logic                        writable;
  logic [31:0]                 read_value;
  logic                        test_refused;
  logic                        refused;
  logic                        error_next;
  logic                        write_strobe;
  logic                        test_start;
  logic                        count_start;
  logic                        status_clear_abandoned;
  logic                        status_clear_uncorrectable;

  // --------------------------------------------------------------------------
  // Address decode and read mux
  // --------------------------------------------------------------------------

  always_comb begin
    defined    = 1'b1;
    writable   = 1'b0;
    read_value = '0;
    case (access_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        writable      = 1'b1;
        read_value[0] = promote_enable;
        read_value[1] = sample_enable;
      end
      ADDRESS_SAMPLE_RATIO: begin
        writable         = 1'b1;
        read_value[15:0] = sample_ratio;
      end
      ADDRESS_EPOCH_LENGTH: begin
        writable   = 1'b1;
        read_value = epoch_length;
      end
      ADDRESS_PROMOTE_THRESHOLD: begin
        writable                   = 1'b1;
        read_value[COUNT_BITS-1:0] = promote_threshold;
      end
      ADDRESS_STATUS: begin
        writable      = 1'b1;
        read_value[0] = init_done;
        read_value[1] = swap_active;
        read_value[8] = candidate_abandoned;
        read_value[9] = uncorrectable_seen;
      end
      ADDRESS_ERROR_SET: begin
        read_value[31]           = error_set_valid;
        read_value[SET_BITS-1:0] = error_set_value;
      end
      ADDRESS_STAT_REQUESTS: begin
        read_value = statistic[EVENT_REQUEST];
      end
      ADDRESS_STAT_SAMPLES: begin
        read_value = statistic[EVENT_SAMPLE];
      end
      ADDRESS_STAT_DROPS: begin
        read_value = statistic[EVENT_DROP];
      end
      ADDRESS_STAT_PROMOTIONS: begin
        read_value = statistic[EVENT_PROMOTION];
      end
      ADDRESS_STAT_REMAP_UPDATES: begin
        read_value = statistic[EVENT_REMAP];
      end
      ADDRESS_STAT_CORRECTED: begin
        read_value = statistic[EVENT_CORRECTED];
      end
      ADDRESS_STAT_UNCORRECTABLE: begin
        read_value = statistic[EVENT_UNCORRECTED];
      end
      ADDRESS_STAT_ABANDONED: begin
        read_value = statistic[EVENT_ABANDONED];
      end
      ADDRESS_SORTER_INDEX: begin
        writable        = 1'b1;
        read_value[5:0] = window_index;
      end
      ADDRESS_SORTER_ENTRY: begin
        read_value = window_entry;
      end
      ADDRESS_TEST_LOCATION: begin
        writable                 = 1'b1;
        read_value[12:11]        = test_way;
        read_value[SET_BITS-1:0] = test_set;
      end
      ADDRESS_TEST_OCCUPANT: begin
        writable                 = 1'b1;
        read_value[TAG_BITS-1:0] = test_occupant;
      end
      ADDRESS_TEST_MASK_LOW: begin
        writable   = 1'b1;
        read_value = test_error_mask[31:0];
      end
      ADDRESS_TEST_MASK_HIGH: begin
        writable        = 1'b1;
        read_value[6:0] = test_error_mask[ENTRY_BITS-1:32];
      end
      ADDRESS_TEST_COMMAND: begin
        writable = 1'b1;
      end
      ADDRESS_COUNT_PAGE: begin
        writable                  = 1'b1;
        read_value[PAGE_BITS-1:0] = reg_query_page;
      end
      ADDRESS_COUNT_RESULT: begin
        read_value[31]    = count_done;
        read_value[14:10] = count_tag;
        read_value[9:0]   = count_value;
      end
      default: begin
        defined = 1'b0;
      end
    endcase
  end

  // A test write is refused while promotion could move the entry
  assign test_refused = promote_enable | swap_active;
  assign refused      = (access_address == ADDRESS_TEST_COMMAND) & access_write_data[0] & test_refused;
  assign error_next   = ~defined | (access_write & ~writable) | (access_write & refused);
  assign write_strobe = access_valid & access_write & ~error_next;

  assign test_start  = write_strobe & (access_address == ADDRESS_TEST_COMMAND) & access_write_data[0];
  assign count_start = write_strobe & (access_address == ADDRESS_COUNT_PAGE);

  assign status_clear_abandoned     = write_strobe & (access_address == ADDRESS_STATUS) & access_write_data[8];
  assign status_clear_uncorrectable = write_strobe & (access_address == ADDRESS_STATUS) & access_write_data[9];

  // --------------------------------------------------------------------------
  // Access response
  // --------------------------------------------------------------------------

  // A test write answers when the table has written the entry
  always_ff @(posedge clk) begin
    if (reset) begin
      access_done  <= 1'b0;
      test_pending <= 1'b0;
    end else begin
      access_done <= (access_valid & ~test_start) | (test_pending & test_write_done);
      if (test_start) begin
        test_pending <= 1'b1;
      end else if (test_write_done) begin
        test_pending <= 1'b0;
      end
    end
  end

  assign access_ready = ~test_pending;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_error <= error_next;
      if (access_write || error_next) begin
        access_read_data <= '0;
      end else begin
        access_read_data <= read_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      promote_enable          <= 1'b0;
      sample_enable           <= 1'b1;
      sample_ratio            <= 16'd1;
      epoch_length            <= 32'h0010_0000;
      promote_threshold       <= COUNT_BITS'(512);
      window_index            <= '0;
    end else if (write_strobe) begin
      case (access_address)
        ADDRESS_CONTROL: begin
          promote_enable <= access_write_data[0];
          sample_enable  <= access_write_data[1];
        end
        ADDRESS_SAMPLE_RATIO: begin
          sample_ratio <= access_write_data[15:0];
        end
        ADDRESS_EPOCH_LENGTH: begin
          epoch_length <= access_write_data;
        end
        ADDRESS_PROMOTE_THRESHOLD: begin
          promote_threshold <= access_write_data[COUNT_BITS-1:0];
        end
        ADDRESS_SORTER_INDEX: begin
          window_index <= access_write_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Error test write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      test_set         <= '0;
      test_way         <= '0;
      test_occupant    <= '0;
      test_error_mask  <= '0;
      test_write_valid <= 1'b0;
    end else begin
      test_write_valid <= test_start;
      if (write_strobe) begin
        case (access_address)
          ADDRESS_TEST_LOCATION: begin
            test_way <= access_write_data[12:11];
            test_set <= access_write_data[SET_BITS-1:0];
          end
          ADDRESS_TEST_OCCUPANT: begin
            test_occupant <= access_write_data[TAG_BITS-1:0];
          end
          ADDRESS_TEST_MASK_LOW: begin
            test_error_mask[31:0] <= access_write_data;
          end
          ADDRESS_TEST_MASK_HIGH: begin
            test_error_mask[ENTRY_BITS-1:32] <= access_write_data[6:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter read
  // --------------------------------------------------------------------------

  // A page written while a read is out waits for that read's answer, which
  // is dropped, so COUNT_RESULT always belongs to the page in COUNT_PAGE.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_query_page    <= '0;
      reg_query_valid   <= 1'b0;
      query_outstanding <= 1'b0;
      query_restart     <= 1'b0;
      count_done        <= 1'b0;
      count_tag         <= '0;
      count_value       <= '0;
    end else begin
      reg_query_valid <= 1'b0;
      if (count_start) begin
        reg_query_page <= access_write_data[PAGE_BITS-1:0];
        count_done     <= 1'b0;
      end

      if (reg_query_done && query_outstanding) begin
        if (query_restart || count_start) begin
          reg_query_valid <= 1'b1;
          query_restart   <= 1'b0;
        end else begin
          query_outstanding <= 1'b0;
          count_done        <= 1'b1;
          count_tag         <= reg_query_tag;
          count_value       <= reg_query_count;
        end
      end else if (count_start) begin
        if (query_outstanding) begin
          query_restart <= 1'b1;
        end else begin
          reg_query_valid   <= 1'b1;
          query_outstanding <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // An event in the cycle of a clearing write wins, so it is never lost
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_abandoned <= 1'b0;
      uncorrectable_seen  <= 1'b0;
      error_set_valid     <= 1'b0;
      error_set_value     <= '0;
    end else begin
      if (event_pulse[EVENT_ABANDONED]) begin
        candidate_abandoned <= 1'b1;
      end else if (status_clear_abandoned) begin
        candidate_abandoned <= 1'b0;
      end

      if (event_pulse[EVENT_UNCORRECTED]) begin
        uncorrectable_seen <= 1'b1;
        error_set_valid    <= 1'b1;
        error_set_value    <= event_set;
      end else if (status_clear_uncorrectable) begin
        uncorrectable_seen <= 1'b0;
        error_set_valid    <= 1'b0;
        error_set_value    <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  // Event inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pulse <= '0;
      event_set   <= '0;
    end else begin
      event_pulse[EVENT_REQUEST]     <= stat_request;
      event_pulse[EVENT_SAMPLE]      <= stat_sample;
      event_pulse[EVENT_DROP]        <= stat_drop;
      event_pulse[EVENT_PROMOTION]   <= stat_promotion;
      event_pulse[EVENT_REMAP]       <= stat_remap_update;
      event_pulse[EVENT_CORRECTED]   <= stat_corrected;
      event_pulse[EVENT_UNCORRECTED] <= stat_uncorrectable;
      event_pulse[EVENT_ABANDONED]   <= stat_abandoned;
      event_set                      <= error_set;
    end
  end

  // The gate is held open in reset so that the counters clear
  clock_gate statistics_gate (
    .clk         (clk),
    .enable      (reset | (|event_pulse)),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  always_ff @(posedge statistics_clk) begin
    for (int index = 0; index < STATISTICS; index++) begin
      if (reset) begin
        statistic[index] <= '0;
      end else if (event_pulse[index]) begin
        statistic[index] <= statistic[index] + 32'd1;
      end
    end
  end

endmodule
