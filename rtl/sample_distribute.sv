// ----------------------------------------------------------------------------
// sample_distribute.sv  Access sampler, bank fan-out and epoch timer
// ----------------------------------------------------------------------------
module sample_distribute
  import tiering_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        init_done,
  input  logic        sample_enable,
  input  logic [15:0] sample_ratio,

  // Translated accesses
  input  logic        sample_valid,
  input  logic [18:0] sample_page,
  input  logic        sample_slow,

  // Epoch
  input  logic [31:0] epoch_length,
  output logic        epoch_tick,

  // Bank bus
  output logic [15:0] bank_sample_valid,
  output logic [7:0]  bank_word,
  output logic [1:0]  bank_slot,
  output logic [4:0]  bank_tag,
  output logic        bank_slow,

  output logic        stat_sample
);

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------

  // Register settings are held here once, off the sampling path
  logic        initialized;
  logic        sampling;
  logic [15:0] skip_limit;
  logic [31:0] epoch_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      initialized <= 1'b0;
      sampling    <= 1'b0;
      skip_limit  <= '0;
      epoch_last  <= 32'(EPOCH_MIN - 1);
    end else begin
      initialized <= init_done;
      sampling    <= init_done & sample_enable;
      if (sample_ratio == 16'd0) begin
        skip_limit <= '0;
      end else begin
        skip_limit <= sample_ratio - 16'd1;
      end
      if (epoch_length < 32'(EPOCH_MIN)) begin
        epoch_last <= 32'(EPOCH_MIN - 1);
      end else begin
        epoch_last <= epoch_length - 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sampler
  // --------------------------------------------------------------------------

  // Input register
  logic        access_valid;
  logic [18:0] access_page;
  logic        access_slow;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= sample_valid & sampling;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      access_page <= sample_page;
      access_slow <= sample_slow;
    end
  end

  // One in N
  logic [15:0] skip_count;
  logic        take;

  assign take = access_valid & (skip_count >= skip_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_count <= '0;
    end else if (access_valid) begin
      if (take) begin
        skip_count <= '0;
      end else begin
        skip_count <= skip_count + 16'd1;
      end
    end
  end

  // Fan-out register
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_sample_valid <= '0;
      stat_sample       <= 1'b0;
    end else begin
      stat_sample <= take;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_sample_valid[bank] <= take & (access_page[3:0] == 4'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_word <= '0;
      bank_slot <= '0;
      bank_tag  <= '0;
      bank_slow <= 1'b0;
    end else if (take) begin
      bank_word <= access_page[11:4];
      bank_slot <= access_page[13:12];
      bank_tag  <= access_page[18:14];
      bank_slow <= access_slow;
    end
  end

  // --------------------------------------------------------------------------
  // Epoch timer
  // --------------------------------------------------------------------------

  logic [31:0] epoch_count;
  logic        epoch_end;

  // A shortened length ends the current epoch at once
  assign epoch_end = (epoch_count >= epoch_last);

  always_ff @(posedge clk) begin
    if (reset | ~initialized) begin
      epoch_count <= '0;
      epoch_tick  <= 1'b0;
    end else begin
      epoch_tick <= epoch_end;
      if (epoch_end) begin
        epoch_count <= '0;
      end else begin
        epoch_count <= epoch_count + 32'd1;
      end
    end
  end

endmodule
