// ------------------------------------------------------------------
// me_merge.sv
// Per-block merge of the engine results
// ------------------------------------------------------------------

module me_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Engine results
  input  logic [3:0]       engine_res_valid,
  input  logic [3:0][66:0] engine_res_data,

  // Result stream
  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,

  // Events and counters
  input  logic             candidate_accepted,
  output logic [3:0]       finished_count,
  output logic [31:0]      blocks_done,
  output logic [31:0]      candidates_in
);

  // Engine result fields
  typedef struct packed {
    logic [15:0] count;
    logic [15:0] number;
    logic [7:0]  dy;
    logic [7:0]  dx;
    logic [15:0] score;
  } engine_result_t;

  typedef struct packed {
    logic        found;
    logic [15:0] number;
    logic [7:0]  dy;
    logic [7:0]  dx;
    logic [15:0] score;
  } best_t;

  engine_result_t [3:0] head;
  logic [3:0]           head_ready;
  logic                 merge_take;

  best_t [1:0]          pair_best;
  logic [1:0][15:0]     pair_count;
  logic                 pair_valid;
  best_t                final_pick;
  logic                 unused_final_fields;
  logic [15:0]          block_number;

  logic                 result_load;
  logic                 result_clk;
  logic                 result_sent;
  logic                 done_clk;
  logic                 candidates_clk;

  // Better of two results: higher score, then the earlier candidate
  function automatic best_t pick(input best_t a, input best_t b);
    logic b_wins;
    b_wins = b.found & (~a.found
                        | ($signed(b.score) > $signed(a.score))
                        | ((b.score == a.score) & (b.number < a.number)));
    return b_wins ? b : a;
  endfunction

  function automatic best_t as_best(input engine_result_t result);
    best_t best;
    best.found  = (result.count != 16'd0);
    best.number = result.number;
    best.dy     = result.dy;
    best.dx     = result.dx;
    best.score  = result.score;
    return best;
  endfunction

  // ================================================================
  // Engine result queues
  // ================================================================

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic [2:0] expected_slot;

    me_merge_result_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (engine_res_valid[e]),
      .push_data (engine_res_data[e][63:0]),
      .pop       (merge_take),
      .not_empty (head_ready[e]),
      .head_data (head[e])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected_slot <= '0;
      end else if (engine_res_valid[e]) begin
        expected_slot <= expected_slot + 3'd1;
      end
    end

    results_in_block_order : assert property (
      @(posedge clk) disable iff (!rst_n)
        engine_res_valid[e] |-> engine_res_data[e][66:64] == expected_slot
    );
  end

  // ================================================================
  // Merge pipeline
  // ================================================================

  // A block is taken only when the result register will be free for it,
  // so the pipeline never stalls. One result every three cycles is far
  // above the block rate.
  assign merge_take = (&head_ready) & ~pair_valid & ~res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      pair_best      <= '0;
      pair_count     <= '0;
      finished_count <= '0;
    end else begin
      pair_valid <= merge_take;
      if (merge_take) begin
        pair_best[0]   <= pick(as_best(head[0]), as_best(head[1]));
        pair_best[1]   <= pick(as_best(head[2]), as_best(head[3]));
        pair_count[0]  <= head[0].count + head[1].count;
        pair_count[1]  <= head[2].count + head[3].count;
        finished_count <= finished_count + 4'd1;
      end
    end
  end

  assign final_pick          = pick(pair_best[0], pair_best[1]);
  assign unused_final_fields = ^{final_pick.found, final_pick.number};

  // ================================================================
  // Result register at the pins
  // ================================================================

  assign result_load = pair_valid;

  // Clock gates stay open in reset, so that gated registers clear from any
  // start state in simulation as in silicon.
  me_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= {block_number, pair_count[0] + pair_count[1], final_pick.dy, final_pick.dx, final_pick.score};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      block_number <= '0;
    end else begin
      if (result_load) begin
        res_valid    <= 1'b1;
        block_number <= block_number + 16'd1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  // ================================================================
  // Counters
  // ================================================================

  assign result_sent = res_valid & res_ready;

  me_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (result_sent | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_done <= '0;
    end else begin
      blocks_done <= blocks_done + 32'd1;
    end
  end

  me_clock_gate u_candidates_gate (
    .clk         (clk),
    .enable      (candidate_accepted | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidates_clk)
  );

  always_ff @(posedge candidates_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates_in <= '0;
    end else begin
      candidates_in <= candidates_in + 32'd1;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  result_register_free : assert property (
    @(posedge clk) disable iff (!rst_n) result_load |-> !res_valid
  );

endmodule
