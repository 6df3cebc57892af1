// ------------------------------------------------------------------
// me_eco_engine.sv
// Tie-break term of the engine's best-score compare
// ------------------------------------------------------------------

module me_eco_engine (
  input  logic        score_valid,
  input  logic [15:0] score,
  input  logic [7:0]  score_dx,
  input  logic [7:0]  score_dy,
  input  logic [15:0] best_score,
  input  logic [7:0]  best_dx,
  input  logic [7:0]  best_dy,
  input  logic        enable_before,
  output logic        enable_after
);

  function automatic logic [8:0] vector_length(input logic [7:0] dx, input logic [7:0] dy);
    logic [7:0] abs_dx;
    logic [7:0] abs_dy;
    abs_dx = dx[7] ? 8'(-dx) : dx;
    abs_dy = dy[7] ? 8'(-dy) : dy;
    return 9'(abs_dx) + 9'(abs_dy);
  endfunction

  // An equal score with a shorter vector also replaces the best. The old
  // enable arrives late, so it passes a single cell.
  logic shorter_tie;
  assign shorter_tie = score_valid & (score == best_score)
                     & (vector_length(score_dx, score_dy) < vector_length(best_dx, best_dy));

  sg13g2_or2_2 u_after (.A(enable_before), .B(shorter_tie), .X(enable_after));

endmodule
