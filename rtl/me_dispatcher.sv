// ------------------------------------------------------------------
// me_dispatcher.sv
// Candidate dispatch to the engines
// ------------------------------------------------------------------

module me_dispatcher (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Candidate stream
  input  logic              cand_valid,
  output logic              cand_ready,
  input  logic [16:0]       cand_data,
  output logic              candidate_accepted,

  // Loader
  input  logic [3:0]        ready_count,
  output logic [2:0]        dispatch_block,
  input  logic [4:0]        dispatch_base_slot,

  // Reference statistics, one pulse per block in block order
  input  logic              stats_valid,
  input  logic [15:0]       stats_sum,
  input  logic [31:0]       stats_variance,

  // Merge
  input  logic [3:0]        finished_count,

  // Engine status clear from the CONTROL register
  input  logic              status_clear,

  // Engine candidate ports
  output logic [3:0]        engine_cand_valid,
  output logic [1:0]        engine_cand_kind,
  output logic [47:0]       engine_cand_data,
  input  logic [3:0]        engine_cand_credit
);

  import me_pkg::*;

  localparam logic [1:0] STATE_IDLE       = 2'd0;
  localparam logic [1:0] STATE_CANDIDATES = 2'd1;
  localparam logic [1:0] STATE_END        = 2'd2;

  localparam logic [1:0] KIND_CLEAR = 2'd3;

  localparam logic signed [7:0] DX_LIMIT = 8'sd88;
  localparam logic signed [7:0] DY_LIMIT = 8'sd32;

  // Candidate input register
  logic              held;
  logic              held_next;
  logic signed [7:0] held_dx;
  logic signed [7:0] held_dy;
  logic              held_last;
  logic              accept;
  logic signed [7:0] clamped_dx;
  logic signed [7:0] clamped_dy;

  // Block state
  logic [1:0]        state;
  logic [1:0]        state_next;
  logic [3:0]        block;
  logic [3:0]        blocks_in_flight;
  logic              block_available;
  logic [4:0]        block_base_slot;
  logic [15:0]       candidate_number;

  // Statistics table
  logic [7:0][15:0]  table_sum;
  logic [7:0][31:0]  table_variance;
  logic [3:0]        stats_count;

  // Credits
  logic [3:0][2:0]   credit;
  logic [3:0][2:0]   credit_next;
  logic [3:0]        credit_return;
  logic [3:0]        credit_taken;
  logic [3:0]        has_credit;
  logic [3:0]        has_credit_next;
  logic              all_credit;
  logic [1:0]        next_engine;
  logic [1:0]        chosen_engine;
  logic              chosen_found;

  // Sends
  logic              clear_pending;
  logic              send_clear;
  logic              send_header;
  logic              send_candidate;
  logic              send_end;
  logic [3:0]        send_valid;
  logic [1:0]        send_kind;
  logic [47:0]       send_data;
  logic              send_any;
  logic              out_clk;

  // ================================================================
  // Candidate input register
  // ================================================================

  assign accept             = cand_valid & cand_ready;
  assign candidate_accepted = accept;

  // The pins feed this register on the ungated clock, so that a driver
  // changing cand_data at the clock edge is sampled alike in every simulator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_dx   <= '0;
      held_dy   <= '0;
      held_last <= 1'b0;
    end else if (accept) begin
      held_dx   <= cand_data[7:0];
      held_dy   <= cand_data[15:8];
      held_last <= cand_data[16];
    end
  end

  assign held_next = (held & ~send_candidate) | accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= held_next;
    end
  end

  // ================================================================
  // Statistics table
  // ================================================================

  for (genvar i = 0; i < 8; i++) begin : g_stats
    logic        entry_load;
    logic        entry_clk;
    logic [15:0] entry_sum;
    logic [31:0] entry_variance;

    assign entry_load = stats_valid & (stats_count[2:0] == 3'(i));

    // Clock gates stay open in reset, so that gated registers clear from any
    // start state in simulation as in silicon.
    me_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_sum      <= '0;
        entry_variance <= '0;
      end else begin
        entry_sum      <= stats_sum;
        entry_variance <= stats_variance;
      end
    end

    assign table_sum[i]      = entry_sum;
    assign table_variance[i] = entry_variance;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_count <= '0;
    end else if (stats_valid) begin
      stats_count <= stats_count + 4'd1;
    end
  end

  // ================================================================
  // Credits and engine choice
  // ================================================================

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      has_credit[e] = (credit[e] != 3'd0);
    end
  end

  assign all_credit = &has_credit;

  // Round robin from the engine after the last one served
  always_comb begin
    chosen_engine = next_engine;
    chosen_found  = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (has_credit[2'(next_engine + 2'(i))]) begin
        chosen_engine = next_engine + 2'(i);
        chosen_found  = 1'b1;
      end
    end
  end

  // A status clear takes no credit
  assign credit_taken = send_clear ? 4'd0 : send_valid;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      credit_next[e]     = credit[e] + 3'(credit_return[e]) - 3'(credit_taken[e]);
      has_credit_next[e] = (credit_next[e] != 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        credit[e] <= 3'(CAND_QUEUE);
      end
      credit_return <= '0;
      next_engine   <= '0;
    end else begin
      credit        <= credit_next;
      credit_return <= engine_cand_credit;
      if (send_candidate) begin
        next_engine <= chosen_engine + 2'd1;
      end
    end
  end

  // ================================================================
  // Block sequence
  // ================================================================

  // A block starts once the loader has its window and reference in place
  // and its statistics are known. The reference queue slot bounds the
  // blocks in flight to eight.
  assign blocks_in_flight = block - finished_count;
  assign block_available  = (ready_count != block) & (stats_count != block) & (blocks_in_flight < 4'd8);
  assign dispatch_block   = block[2:0];

  // A status clear takes no queue entry, so it needs no credit and goes
  // out in the cycle after the write, ahead of any other word.
  assign send_clear     = clear_pending;
  assign send_header    = ~clear_pending & (state == STATE_IDLE) & block_available & all_credit;
  assign send_candidate = ~clear_pending & (state == STATE_CANDIDATES) & held & chosen_found;
  assign send_end       = ~clear_pending & (state == STATE_END) & all_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= status_clear;
    end
  end

  always_comb begin
    state_next = state;
    if (send_header) begin
      state_next = STATE_CANDIDATES;
    end
    if (send_candidate && held_last) begin
      state_next = STATE_END;
    end
    if (send_end) begin
      state_next = STATE_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      block            <= '0;
      block_base_slot  <= '0;
      candidate_number <= '0;
    end else begin
      state <= state_next;
      if (send_header) begin
        block_base_slot  <= dispatch_base_slot;
        candidate_number <= '0;
      end
      if (send_candidate) begin
        candidate_number <= candidate_number + 16'd1;
      end
      if (send_end) begin
        block <= block + 4'd1;
      end
    end
  end

  // ================================================================
  // Candidate ready, one cycle ahead
  // ================================================================

  // cand_ready comes from a register, so it is set only when the input
  // register will be empty next cycle or its candidate will surely leave.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= ~held_next | (~status_clear & (state_next == STATE_CANDIDATES) & (|has_credit_next));
    end
  end

  // ================================================================
  // Engine words
  // ================================================================

  always_comb begin
    if (held_dx > DX_LIMIT) begin
      clamped_dx = DX_LIMIT;
    end else if (held_dx < -DX_LIMIT) begin
      clamped_dx = -DX_LIMIT;
    end else begin
      clamped_dx = held_dx;
    end
    if (held_dy > DY_LIMIT) begin
      clamped_dy = DY_LIMIT;
    end else if (held_dy < -DY_LIMIT) begin
      clamped_dy = -DY_LIMIT;
    end else begin
      clamped_dy = held_dy;
    end
  end

  always_comb begin
    send_valid = '0;
    send_kind  = KIND_CAND;
    send_data  = '0;
    if (send_header) begin
      send_valid = 4'b1111;
      send_kind  = KIND_HEADER;
      send_data  = {table_variance[block[2:0]], table_sum[block[2:0]]};
    end
    if (send_candidate) begin
      send_valid[chosen_engine] = 1'b1;
      send_kind                 = KIND_CAND;
      send_data                 = {8'd0, block[2:0], block_base_slot, candidate_number, clamped_dy, clamped_dx};
    end
    if (send_end) begin
      send_valid = 4'b1111;
      send_kind  = KIND_END;
      send_data  = {45'd0, block[2:0]};
    end
    if (send_clear) begin
      send_valid = 4'b1111;
      send_kind  = KIND_CLEAR;
      send_data  = '0;
    end
  end

  assign send_any = |send_valid;

  me_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send_any | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_cand_kind <= '0;
      engine_cand_data <= '0;
    end else begin
      engine_cand_kind <= send_kind;
      engine_cand_data <= send_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_cand_valid <= '0;
    end else begin
      engine_cand_valid <= send_valid;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  for (genvar e = 0; e < 4; e++) begin : g_check
    credit_in_range : assert property (
      @(posedge clk) disable iff (!rst_n) credit[e] <= 3'(CAND_QUEUE)
    );
  end

endmodule
