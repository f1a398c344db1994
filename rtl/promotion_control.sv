// ----------------------------------------------------------------------------
// promotion_control.sv  Victim choice and swap sequence for one candidate
// ----------------------------------------------------------------------------
module promotion_control
  import tiering_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        promote_enable,
  input  logic [9:0]  promote_threshold,

  input  logic        head_valid,
  input  logic [18:0] head_page,
  input  logic [9:0]  head_count,
  output logic        remove_valid,
  output logic [18:0] remove_page,

  input  logic        capture_valid,
  input  logic [10:0] capture_set,
  input  logic [31:0] capture_occupants,
  input  logic [3:0]  capture_uncorrectable,

  output logic        query_valid,
  output logic [3:0]  query_bank,
  output logic [7:0]  query_word,
  output logic [1:0]  query_slot,
  input  logic        query_done,
  input  logic [4:0]  query_tag,
  input  logic [9:0]  query_count,

  output logic        swap_start,
  output logic [10:0] swap_set,
  output logic [1:0]  swap_way,
  output logic [7:0]  swap_old_occupant,
  output logic [7:0]  swap_new_occupant,
  input  logic        swap_copied,

  output logic        update_valid,
  output logic [10:0] update_set,
  output logic [1:0]  update_way,
  output logic [7:0]  update_occupant,
  input  logic        update_done,

  input  logic        copy_busy,
  output logic        swap_active,
  output logic        stat_promotion,
  output logic        stat_abandoned,

  input  logic        reg_query_valid,
  input  logic [18:0] reg_query_page,
  output logic        reg_query_done,
  output logic [4:0]  reg_query_tag,
  output logic [9:0]  reg_query_count
);

  typedef enum logic [3:0] {
    TRACK,
    EXAMINE,
    QUERY,
    PLAN,
    START,
    COPY,
    UPDATE,
    FINISH,
    SETTLE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Candidate and shadow occupants
  // --------------------------------------------------------------------------
  logic                          candidate_valid;
  logic [PAGE_BITS-1:0]          candidate_page;
  logic [SET_BITS-1:0]           candidate_set;
  logic [TAG_BITS-1:0]           candidate_tag;
  logic [1:0]                    candidate_way;
  logic                          candidate_low;
  logic                          candidate_resident;
  logic                          capture_hit;
  logic [WAYS-1:0][TAG_BITS-1:0] occupant;
  logic [WAYS-1:0]               capture_error;
  logic                          set_error;

  assign candidate_set = candidate_page[SET_BITS-1:0];
  assign candidate_tag = candidate_page[PAGE_BITS-1:SET_BITS];
  assign candidate_way = candidate_tag[1:0];
  assign candidate_low = (candidate_tag[TAG_BITS-1:2] == '0);
  assign capture_hit   = capture_valid & (capture_set == candidate_set);

  always_comb begin
    candidate_resident = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (occupant[w] == candidate_tag) begin
        candidate_resident = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Occupant counts
  // --------------------------------------------------------------------------
  logic [1:0]            query_way;
  logic                  query_sent;
  logic                  query_busy;
  logic                  query_for_register;
  logic                  promotion_issue;
  logic                  promotion_result;
  logic [TAG_BITS-1:0]   queried_occupant;
  logic [COUNT_BITS-1:0] way_count;
  logic [1:0]            coldest_way;
  logic [COUNT_BITS-1:0] coldest_count;

  assign promotion_issue  = (state == QUERY) & ~query_sent & ~query_busy;
  assign promotion_result = query_busy & query_done & ~query_for_register;
  assign queried_occupant = occupant[query_way];

  // A slot holding another counter tag means the occupant has count 0
  always_comb begin
    if (query_tag == queried_occupant[TAG_BITS-1:3]) begin
      way_count = query_count;
    end else begin
      way_count = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Next swap of the sequence
  // --------------------------------------------------------------------------
  // The mover is the slow page that finally enters the coldest way: the
  // candidate itself, or for a candidate below tag 4 the page that its own
  // frame held before it was restored.
  logic [TAG_BITS-1:0]           mover;
  logic                          own_restored;
  logic                          final_done;
  logic                          plan_finish;
  logic [1:0]                    plan_way;
  logic [TAG_BITS-1:0]           plan_old;
  logic [TAG_BITS-1:0]           plan_new;
  logic                          plan_own;
  logic                          plan_final;
  logic                          plan_shape;
  logic                          plan_conflict;
  logic                          plan_ok;
  logic                          step_own;
  logic                          step_final;
  logic [TAG_BITS-1:0]           coldest_home;
  logic [WAYS-1:0][TAG_BITS-1:0] updated_occupant;

  assign coldest_home = TAG_BITS'(coldest_way);

  always_comb begin
    plan_finish = 1'b0;
    plan_own    = 1'b0;
    plan_final  = 1'b0;
    plan_way    = coldest_way;
    plan_old    = coldest_home;
    plan_new    = mover;

    if (candidate_low && !own_restored) begin
      plan_way = candidate_way;
      plan_old = occupant[candidate_way];
      plan_new = candidate_tag;
      plan_own = 1'b1;
    end else if (final_done || (candidate_low && coldest_way == candidate_way)) begin
      plan_finish = 1'b1;
    end else if (occupant[coldest_way] != coldest_home) begin
      plan_old = occupant[coldest_way];
      plan_new = coldest_home;
    end else begin
      plan_final = 1'b1;
    end
  end

  // Check the shadow again before every swap
  always_comb begin
    plan_shape = 1'b0;
    if (plan_old == TAG_BITS'(plan_way) && plan_new[TAG_BITS-1:2] != '0) begin
      plan_shape = 1'b1;
    end
    if (plan_new == TAG_BITS'(plan_way) && plan_old[TAG_BITS-1:2] != '0) begin
      plan_shape = 1'b1;
    end

    plan_conflict = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (w != int'(plan_way) && occupant[w] == plan_new) begin
        plan_conflict = 1'b1;
      end
    end
  end

  assign plan_ok = plan_shape & ~plan_conflict;

  always_comb begin
    updated_occupant = occupant;
    updated_occupant[swap_way] = swap_new_occupant;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= TRACK;
      candidate_valid   <= 1'b0;
      candidate_page    <= '0;
      occupant          <= '0;
      capture_error     <= '0;
      set_error         <= 1'b0;
      query_way         <= '0;
      query_sent        <= 1'b0;
      coldest_way       <= '0;
      coldest_count     <= '0;
      mover             <= '0;
      own_restored      <= 1'b0;
      final_done        <= 1'b0;
      step_own          <= 1'b0;
      step_final        <= 1'b0;
      swap_way          <= '0;
      swap_old_occupant <= '0;
      swap_new_occupant <= '0;
      swap_start        <= 1'b0;
      update_valid      <= 1'b0;
      swap_active       <= 1'b0;
      remove_valid      <= 1'b0;
      stat_promotion    <= 1'b0;
      stat_abandoned    <= 1'b0;
    end else begin
      swap_start     <= 1'b0;
      remove_valid   <= 1'b0;
      stat_promotion <= 1'b0;
      stat_abandoned <= 1'b0;

      case (state)

        // Follow the head until a lookup of its set is captured
        TRACK: begin
          if (candidate_valid && capture_hit) begin
            occupant      <= capture_occupants;
            capture_error <= capture_uncorrectable;
            set_error     <= 1'b0;
            swap_active   <= 1'b1;
            state         <= EXAMINE;
          end else begin
            candidate_valid <= promote_enable & head_valid & (head_count >= promote_threshold);
            candidate_page  <= head_page;
          end
        end

        EXAMINE: begin
          if (capture_error != '0) begin
            stat_abandoned <= 1'b1;
            remove_valid   <= 1'b1;
            state          <= FINISH;
          end else if (candidate_resident) begin
            remove_valid <= 1'b1;
            state        <= FINISH;
          end else begin
            query_way    <= '0;
            query_sent   <= 1'b0;
            mover        <= candidate_tag;
            own_restored <= 1'b0;
            final_done   <= 1'b0;
            state        <= QUERY;
          end
        end

        // Ties keep the lowest way, because ways are queried in order
        QUERY: begin
          if (promotion_issue) begin
            query_sent <= 1'b1;
          end
          if (promotion_result) begin
            query_sent <= 1'b0;
            query_way  <= query_way + 2'd1;
            if (query_way == 2'd0 || way_count < coldest_count) begin
              coldest_way   <= query_way;
              coldest_count <= way_count;
            end
            if (query_way == 2'd3) begin
              state <= PLAN;
            end
          end
        end

        PLAN: begin
          if (plan_finish) begin
            stat_promotion <= 1'b1;
            remove_valid   <= 1'b1;
            state          <= FINISH;
          end else if (!plan_ok) begin
            stat_abandoned <= 1'b1;
            remove_valid   <= 1'b1;
            state          <= FINISH;
          end else begin
            swap_way          <= plan_way;
            swap_old_occupant <= plan_old;
            swap_new_occupant <= plan_new;
            step_own          <= plan_own;
            step_final        <= plan_final;
            state             <= START;
          end
        end

        // The set error is checked here rather than in PLAN, so that the
        // captures taken while the previous swap drains are seen
        START: begin
          if (!copy_busy && set_error) begin
            stat_abandoned <= 1'b1;
            remove_valid   <= 1'b1;
            state          <= FINISH;
          end else if (!copy_busy) begin
            swap_start <= 1'b1;
            state      <= COPY;
          end
        end

        COPY: begin
          if (swap_copied) begin
            update_valid <= 1'b1;
            state        <= UPDATE;
          end
        end

        UPDATE: begin
          update_valid <= 1'b0;
          if (update_done) begin
            occupant     <= updated_occupant;
            if (step_own) begin
              mover        <= swap_old_occupant;
              own_restored <= 1'b1;
            end
            if (step_final) begin
              final_done <= 1'b1;
            end
            state <= PLAN;
          end
        end

        // The sorter registers the remove before applying it, so the head is
        // followed again two cycles after remove_valid
        FINISH: begin
          candidate_valid <= 1'b0;
          swap_active     <= 1'b0;
          state           <= SETTLE;
        end

        SETTLE: begin
          state <= TRACK;
        end

        default: begin
          state <= TRACK;
        end

      endcase

      // A later uncorrectable entry in the set stops the sequence at the next check
      if (swap_active && capture_hit && capture_uncorrectable != '0) begin
        set_error <= 1'b1;
      end
    end
  end

  assign remove_page     = candidate_page;
  assign swap_set        = candidate_set;
  assign update_set      = candidate_set;
  assign update_way      = swap_way;
  assign update_occupant = swap_new_occupant;

  // --------------------------------------------------------------------------
  // Bank query port
  // --------------------------------------------------------------------------
  // Promotion queries go first, and a register read waits for the port.
  logic                 register_pending;
  logic [13:0]          register_page;

  always_ff @(posedge clk) begin
    if (reset) begin
      query_valid        <= 1'b0;
      query_busy         <= 1'b0;
      query_for_register <= 1'b0;
      query_bank         <= '0;
      query_word         <= '0;
      query_slot         <= '0;
      register_pending   <= 1'b0;
      register_page      <= '0;
      reg_query_done     <= 1'b0;
      reg_query_tag      <= '0;
      reg_query_count    <= '0;
    end else begin
      query_valid    <= 1'b0;
      reg_query_done <= 1'b0;

      if (query_busy) begin
        if (query_done) begin
          query_busy <= 1'b0;
          if (query_for_register) begin
            reg_query_done  <= 1'b1;
            reg_query_tag   <= query_tag;
            reg_query_count <= query_count;
          end
        end
      end else if (promotion_issue) begin
        query_valid        <= 1'b1;
        query_busy         <= 1'b1;
        query_for_register <= 1'b0;
        query_bank         <= candidate_set[3:0];
        query_word         <= {queried_occupant[0], candidate_set[SET_BITS-1:4]};
        query_slot         <= queried_occupant[2:1];
      end else if (register_pending) begin
        query_valid        <= 1'b1;
        query_busy         <= 1'b1;
        query_for_register <= 1'b1;
        query_bank         <= register_page[3:0];
        query_word         <= register_page[11:4];
        query_slot         <= register_page[13:12];
        register_pending   <= 1'b0;
      end

      // A new register read replaces one that has not been issued
      if (reg_query_valid) begin
        register_pending <= 1'b1;
        register_page    <= reg_query_page[13:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic updated_distinct;

  always_comb begin
    updated_distinct = 1'b1;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (updated_occupant[i] == updated_occupant[j]) begin
          updated_distinct = 1'b0;
        end
      end
    end
  end

  // No tag in two ways of the set at any remap update
  always_ff @(posedge clk) begin
    if (!reset && state == UPDATE && update_done) begin
      update_distinct_check : assert (updated_distinct);
    end
  end

endmodule
