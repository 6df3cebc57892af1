// ------------------------------------------------------------------
// me_engine_best.sv
// Best score per block and result register
// ------------------------------------------------------------------

module me_engine_best
  import me_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Queue events
  input  logic                  candidate_pop,
  input  logic                  end_pop,
  input  logic [REF_SLOT_W-1:0] end_slot,

  // Scored candidate
  input  logic                  score_valid,
  input  logic [15:0]           score,
  input  logic [7:0]            score_dx,
  input  logic [7:0]            score_dy,
  input  logic [15:0]           score_sequence,

  // Result port
  output logic                  res_valid,
  output logic [ENG_RES_W-1:0]  res_data
);

  // A reference slot is reused only after its block's result has left, so
  // at most one end-of-block marker per slot can wait
  localparam int END_DEPTH = REF_SLOTS;
  localparam int END_W     = $clog2(END_DEPTH);
  localparam int MARK_W    = 3;

  // ------------------------------------------------------------------
  // Candidates popped and scored
  // ------------------------------------------------------------------

  // At most three candidates are in flight, so short counters can tell
  // when every candidate ahead of an end-of-block marker is scored.
  logic [MARK_W-1:0] popped_count;
  logic [MARK_W-1:0] scored_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_count <= '0;
      scored_count <= '0;
    end else begin
      if (candidate_pop) begin
        popped_count <= popped_count + 1'b1;
      end
      if (score_valid) begin
        scored_count <= scored_count + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // End-of-block markers waiting for their candidates
  // ------------------------------------------------------------------

  logic [REF_SLOT_W-1:0] end_slots [END_DEPTH];
  logic [MARK_W-1:0]     end_marks [END_DEPTH];
  logic [END_W-1:0]      end_write_index;
  logic [END_W-1:0]      end_read_index;
  logic [END_W:0]        end_fill;
  logic                  block_done;

  assign block_done = end_fill != '0 && end_marks[end_read_index] == scored_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write_index <= '0;
      end_read_index  <= '0;
      end_fill        <= '0;
    end else begin
      if (end_pop) begin
        end_write_index <= end_write_index + 1'b1;
      end
      if (block_done) begin
        end_read_index <= end_read_index + 1'b1;
      end
      end_fill <= end_fill + (END_W + 1)'(end_pop) - (END_W + 1)'(block_done);
    end
  end

  // Clock gates stay open in reset, so that every gated register sees the
  // reset even where the reset falls before the first clock edge.
  for (genvar entry = 0; entry < END_DEPTH; entry++) begin : g_end
    logic                  clk_entry;
    logic [REF_SLOT_W-1:0] slot;
    logic [MARK_W-1:0]     mark;

    me_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (end_pop && end_write_index == END_W'(entry) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        mark <= '0;
      end else begin
        slot <= end_slot;
        mark <= popped_count;
      end
    end

    assign end_slots[entry] = slot;
    assign end_marks[entry] = mark;
  end

  // ------------------------------------------------------------------
  // Best of the block
  // ------------------------------------------------------------------

  logic        [15:0] scored;
  logic signed [15:0] best_score;
  logic        [7:0]  best_dx;
  logic        [7:0]  best_dy;
  logic        [15:0] best_sequence;
  logic               take;
  logic               clk_scored;
  logic               clk_best;

  // A score in the cycle a block closes already belongs to the next block
  assign take = score_valid && (block_done || scored == '0 || $signed(score) > best_score);

  me_clock_gate u_gate_scored (
    .clk         (clk),
    .enable      (score_valid || block_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_scored)
  );

  always_ff @(posedge clk_scored or negedge rst_n) begin
    if (!rst_n) begin
      scored <= '0;
    end else if (block_done) begin
      scored <= 16'(score_valid);
    end else begin
      scored <= scored + 1'b1;
    end
  end

  me_clock_gate u_gate_best (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_best)
  );

  always_ff @(posedge clk_best or negedge rst_n) begin
    if (!rst_n) begin
      best_score    <= '0;
      best_dx       <= '0;
      best_dy       <= '0;
      best_sequence <= '0;
    end else begin
      best_score    <= score;
      best_dx       <= score_dx;
      best_dy       <= score_dy;
      best_sequence <= score_sequence;
    end
  end

  // ------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------

  logic [ENG_RES_W-1:0] result;
  logic                 clk_result;

  always_comb begin
    result        = '0;
    result[66:64] = end_slots[end_read_index];
    result[63:48] = scored;
    if (scored != '0) begin
      result[15:0]  = best_score;
      result[23:16] = best_dx;
      result[31:24] = best_dy;
      result[47:32] = best_sequence;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= block_done;
    end
  end

  me_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (block_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= result;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n)
    !end_pop || end_fill != (END_W + 1)'(END_DEPTH) || block_done);

  assert property (@(posedge clk) disable iff (!rst_n)
    MARK_W'(popped_count - scored_count) <= MARK_W'(3));

endmodule
