// ------------------------------------------------------------------
// me_engine_lane.sv
// One multiply lane: square and cross product
// ------------------------------------------------------------------

module me_engine_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  candidate_pixel,
  input  logic [7:0]  reference_pixel,
  output logic [15:0] square,
  output logic [15:0] product
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square  <= '0;
      product <= '0;
    end else begin
      square  <= candidate_pixel * candidate_pixel;
      product <= candidate_pixel * reference_pixel;
    end
  end

endmodule
