// ------------------------------------------------------------------
// me_engine_norm.sv
// Sequential score normalization
// ------------------------------------------------------------------

module me_engine_norm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Candidate sums, valid in the start cycle only
  input  logic        start,
  input  logic [15:0] candidate_sum,
  input  logic [23:0] candidate_squares,
  input  logic [23:0] cross_sum,

  // Block statistics, held until the product step
  input  logic [15:0] reference_sum,
  input  logic [31:0] reference_variance,

  // Score
  output logic        busy,
  output logic        score_valid,
  output logic [15:0] score
);

  localparam int A_W    = 33;
  localparam int HIGH_W = 42;

  // ------------------------------------------------------------------
  // Step sequence
  // ------------------------------------------------------------------

  // Each multiply loads its operands in one step and then takes one step
  // per 8-bit digit of the second operand, lowest digit first.
  localparam logic [4:0] STEP_IDLE       = 5'd0;
  localparam logic [4:0] STEP_VARIANCE   = 5'd3;
  localparam logic [4:0] STEP_PRODUCT    = 5'd6;
  localparam logic [4:0] STEP_LEADING    = 5'd11;
  localparam logic [4:0] STEP_NORMALIZE  = 5'd12;
  localparam logic [4:0] STEP_SEED       = 5'd13;
  localparam logic [4:0] STEP_SQUARE     = 5'd16;
  localparam logic [4:0] STEP_NEWTON     = 5'd19;
  localparam logic [4:0] STEP_SCALE      = 5'd22;
  localparam logic [4:0] STEP_SCORE      = 5'd26;

  logic [4:0] step;
  logic       digit_step;
  logic       load_step;

  assign busy       = step != STEP_IDLE;
  assign load_step  = (step == STEP_IDLE && start)
                   || step == STEP_VARIANCE
                   || step == STEP_PRODUCT
                   || step == STEP_SEED
                   || step == STEP_SQUARE
                   || step == STEP_NEWTON
                   || step == STEP_SCALE;
  assign digit_step = busy && !load_step && step != STEP_LEADING && step != STEP_NORMALIZE && step != STEP_SCORE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else if (step == STEP_SCORE) begin
      step <= STEP_IDLE;
    end else if (busy || start) begin
      step <= step + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Shared multiplier: high += a * digit, then shift right by 8
  // ------------------------------------------------------------------

  logic signed [A_W-1:0]    operand_a;
  logic        [31:0]       operand_b;
  logic signed [HIGH_W-1:0] high;
  logic        [31:0]       low;
  logic signed [A_W+8:0]    partial;
  logic signed [HIGH_W-1:0] digit_sum;
  logic        [15:0]       sum_captured;
  logic        [23:0]       squares_captured;

  assign partial   = operand_a * $signed({1'b0, operand_b[7:0]});
  assign digit_sum = high + HIGH_W'(partial);

  // Products read back after two, three or four digits
  logic signed [32:0] product_two;
  logic        [31:0] product_four_high;
  logic signed [50:0] product_three;
  logic        [63:0] variance_product;

  assign product_two       = {high[16:0], low[31:16]};
  assign product_four_high = high[31:0];
  assign product_three     = {high[26:0], low[31:8]};
  assign variance_product  = {product_four_high, low};

  // ------------------------------------------------------------------
  // Normalization of the variance product
  // ------------------------------------------------------------------

  logic [4:0]  leading_pairs;
  logic [4:0]  shift_half;
  logic [17:0] normalized;
  logic [17:0] mantissa;
  logic [15:0] seed;
  logic [15:0] estimate;
  logic signed [32:0] covariance;
  logic        zero_variance;

  // Count the leading zero bit pairs; the highest nonzero pair wins
  always_comb begin
    leading_pairs = 5'd0;
    for (int pair = 0; pair < 32; pair++) begin
      if (variance_product[2 * pair +: 2] != 2'b00) begin
        leading_pairs = 5'(31 - pair);
      end
    end
  end

  assign normalized = 18'((variance_product << {shift_half, 1'b0}) >> 46);

  me_engine_rsqrt_seed u_seed (
    .index (mantissa[17:12]),
    .seed  (seed)
  );

  // ------------------------------------------------------------------
  // Newton step terms
  // ------------------------------------------------------------------

  logic signed [A_W-1:0] newton_factor;
  logic        [16:0]    newton_estimate;
  logic        [17:0]    biased_estimate;

  assign newton_factor   = A_W'(196608) - A_W'(high[17:0]);
  assign newton_estimate = high[17:1];
  assign biased_estimate = 18'(newton_estimate) + 18'(newton_estimate >> 10);

  // ------------------------------------------------------------------
  // Score
  // ------------------------------------------------------------------

  logic [5:0]         score_shift;
  logic signed [50:0] scaled;
  logic [15:0]        clamped;

  assign score_shift = 6'd33 - 6'(shift_half);
  assign scaled      = product_three >>> score_shift;

  always_comb begin
    if (zero_variance) begin
      clamped = 16'd0;
    end else if (scaled > 51'sd16384) begin
      clamped = 16'd16384;
    end else if (scaled < -51'sd16384) begin
      clamped = 16'hC000;
    end else begin
      clamped = scaled[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Operands of each multiply
  // ------------------------------------------------------------------

  logic signed [A_W-1:0]    load_a;
  logic        [31:0]       load_b;
  logic signed [HIGH_W-1:0] load_high;

  always_comb begin
    unique case (step)
      STEP_IDLE: begin
        load_a    = -A_W'(reference_sum);
        load_b    = 32'(candidate_sum);
        load_high = HIGH_W'({cross_sum, 8'd0});
      end
      STEP_VARIANCE: begin
        load_a    = -A_W'(sum_captured);
        load_b    = 32'(sum_captured);
        load_high = HIGH_W'({squares_captured, 8'd0});
      end
      STEP_PRODUCT: begin
        load_a    = A_W'(reference_variance);
        load_b    = 32'(product_two);
        load_high = '0;
      end
      STEP_SEED: begin
        load_a    = A_W'(seed);
        load_b    = 32'(seed);
        load_high = '0;
      end
      STEP_SQUARE: begin
        load_a    = A_W'(mantissa);
        load_b    = 32'(high[15:0]);
        load_high = '0;
      end
      STEP_NEWTON: begin
        load_a    = newton_factor;
        load_b    = 32'(estimate);
        load_high = '0;
      end
      default: begin
        load_a    = covariance;
        load_b    = 32'(biased_estimate);
        load_high = '0;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Multiplier registers
  // ------------------------------------------------------------------

  logic clk_operand;
  logic clk_multiplier;

  // Clock gates stay open in reset, so that every gated register sees the
  // reset even where the reset falls before the first clock edge.
  me_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (load_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
    end else begin
      operand_a <= load_a;
    end
  end

  me_clock_gate u_gate_multiplier (
    .clk         (clk),
    .enable      (load_step || digit_step || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_multiplier)
  );

  always_ff @(posedge clk_multiplier or negedge rst_n) begin
    if (!rst_n) begin
      operand_b <= '0;
      high      <= '0;
      low       <= '0;
    end else if (digit_step) begin
      operand_b <= operand_b >> 8;
      high      <= digit_sum >>> 8;
      low       <= {digit_sum[7:0], low[31:8]};
    end else begin
      operand_b <= load_b;
      high      <= load_high;
      low       <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Held values
  // ------------------------------------------------------------------

  logic clk_captured;
  logic clk_covariance;
  logic clk_mantissa;
  logic clk_estimate;

  me_clock_gate u_gate_captured (
    .clk         (clk),
    .enable      (step == STEP_IDLE && start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_captured)
  );

  always_ff @(posedge clk_captured or negedge rst_n) begin
    if (!rst_n) begin
      sum_captured     <= '0;
      squares_captured <= '0;
    end else begin
      sum_captured     <= candidate_sum;
      squares_captured <= candidate_squares;
    end
  end

  me_clock_gate u_gate_covariance (
    .clk         (clk),
    .enable      (step == STEP_VARIANCE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_covariance)
  );

  always_ff @(posedge clk_covariance or negedge rst_n) begin
    if (!rst_n) begin
      covariance <= '0;
    end else begin
      covariance <= product_two;
    end
  end

  // Zero flag, shift and mantissa
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_variance <= 1'b0;
      shift_half    <= '0;
    end else begin
      if (step == STEP_PRODUCT) begin
        zero_variance <= product_two[31:0] == 32'd0 || reference_variance == 32'd0;
      end
      if (step == STEP_LEADING) begin
        shift_half <= leading_pairs;
      end
    end
  end

  me_clock_gate u_gate_mantissa (
    .clk         (clk),
    .enable      (step == STEP_NORMALIZE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_mantissa)
  );

  always_ff @(posedge clk_mantissa or negedge rst_n) begin
    if (!rst_n) begin
      mantissa <= '0;
    end else begin
      mantissa <= normalized;
    end
  end

  me_clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (step == STEP_SEED || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_estimate)
  );

  always_ff @(posedge clk_estimate or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else begin
      estimate <= seed;
    end
  end

  // Score register
  logic clk_score;

  me_clock_gate u_gate_score (
    .clk         (clk),
    .enable      (step == STEP_SCORE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_score)
  );

  always_ff @(posedge clk_score or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
    end else begin
      score <= clamped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= step == STEP_SCORE;
    end
  end

  // One candidate per frame
  assert property (@(posedge clk) disable iff (!rst_n)
    !start || !busy);

endmodule
