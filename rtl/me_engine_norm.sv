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
  input  logic signed [16:0] reference_sum_negated,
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

  // Each multiply loads its operands and the product of the first digit
  // in one step, then takes one step per 8-bit digit of the second
  // operand, lowest digit first.
  localparam logic [4:0] STEP_IDLE       = 5'd0;
  localparam logic [4:0] STEP_VARIANCE   = 5'd3;
  localparam logic [4:0] STEP_PRODUCT    = 5'd6;
  localparam logic [4:0] STEP_LEADING    = 5'd11;
  localparam logic [4:0] STEP_NORMALIZE  = 5'd12;
  localparam logic [4:0] STEP_SEED       = 5'd13;
  localparam logic [4:0] STEP_SQUARE     = 5'd16;
  localparam logic [4:0] STEP_NEWTON     = 5'd19;
  localparam logic [4:0] STEP_SCALE      = 5'd22;
  localparam logic [4:0] STEP_BIAS       = 5'd23;
  localparam logic [4:0] STEP_SCORE      = 5'd26;

  logic [4:0] step;
  logic [4:0] step_next;
  logic       idle;
  logic       first_load;
  logic       load_step;
  logic       at_variance;
  logic       at_product;
  logic       at_leading;
  logic       at_normalize;
  logic       at_seed;
  logic       at_square;
  logic       at_newton;
  logic       at_scale;
  logic       at_bias;
  logic       at_score;
  logic       digit_step;

  assign busy       = !idle;
  assign first_load = idle && start;

  always_comb begin
    if (at_score) begin
      step_next = STEP_IDLE;
    end else if (!idle || start) begin
      step_next = step + 1'b1;
    end else begin
      step_next = step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      step <= step_next;
    end
  end

  // Step flags, decoded a cycle ahead so that the operand selects and the
  // enables leave registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle         <= 1'b1;
      at_variance  <= 1'b0;
      at_product   <= 1'b0;
      at_leading   <= 1'b0;
      at_normalize <= 1'b0;
      at_seed      <= 1'b0;
      at_square    <= 1'b0;
      at_newton    <= 1'b0;
      at_scale     <= 1'b0;
      at_bias      <= 1'b0;
      at_score     <= 1'b0;
      digit_step   <= 1'b0;
    end else begin
      idle         <= step_next == STEP_IDLE;
      at_variance  <= step_next == STEP_VARIANCE;
      at_product   <= step_next == STEP_PRODUCT;
      at_leading   <= step_next == STEP_LEADING;
      at_normalize <= step_next == STEP_NORMALIZE;
      at_seed      <= step_next == STEP_SEED;
      at_square    <= step_next == STEP_SQUARE;
      at_newton    <= step_next == STEP_NEWTON;
      at_scale     <= step_next == STEP_SCALE;
      at_bias      <= step_next == STEP_BIAS;
      at_score     <= step_next == STEP_SCORE;
      digit_step   <= step_next != STEP_IDLE
                   && step_next != STEP_VARIANCE
                   && step_next != STEP_PRODUCT
                   && step_next != STEP_LEADING
                   && step_next != STEP_NORMALIZE
                   && step_next != STEP_SEED
                   && step_next != STEP_SQUARE
                   && step_next != STEP_NEWTON
                   && step_next != STEP_SCALE
                   && step_next != STEP_SCORE;
    end
  end

  assign load_step = first_load || at_variance || at_product || at_seed || at_square || at_newton || at_scale;

  // ------------------------------------------------------------------
  // Shared multiplier: high += a * digit, then shift right by 8
  // ------------------------------------------------------------------

  // The digit product is registered one step ahead of the accumulator, so
  // the multiply and the wide add take a cycle each. Every operand of a
  // load step therefore comes from a register.
  logic signed [A_W-1:0]    operand_a;
  logic        [31:0]       operand_b;
  logic signed [A_W+8:0]    partial;
  logic signed [A_W+8:0]    digit_product;
  logic signed [HIGH_W-1:0] high;
  logic        [31:0]       low;
  logic signed [HIGH_W-1:0] digit_sum;
  logic        [15:0]       sum_captured;
  logic signed [16:0]       sum_negated;
  logic        [23:0]       squares_captured;

  assign digit_sum = high + HIGH_W'(digit_product);

  // Products read back after two or four digits
  logic signed [32:0] product_two;
  logic        [31:0] product_four_high;
  logic signed [50:0] product_scaled;
  logic        [63:0] variance_product;

  assign product_two       = {high[16:0], low[31:16]};
  assign product_four_high = high[31:0];
  assign product_scaled    = {high[34:0], low[31:16]};
  assign variance_product  = {product_four_high, low};

  // ------------------------------------------------------------------
  // Normalization of the variance product
  // ------------------------------------------------------------------

  logic [4:0]  leading_pairs;
  logic [4:0]  shift_half;
  logic [17:0] normalized;
  logic [17:0] mantissa;
  logic signed [18:0] mantissa_negated;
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
    .index (normalized[17:12]),
    .seed  (seed)
  );

  // ------------------------------------------------------------------
  // Newton step terms
  // ------------------------------------------------------------------

  // The square step starts from 3 * 2^32 + 65535 and multiplies by -x, so
  // that it ends on w = 3*65536 - u itself: floor((2^16 - 1 - x*t) / 2^16)
  // equals -floor(x*t / 2^16). The scale step adds cov * (y1 >> 10) in a
  // first step without a shift and then cov * y1 digit by digit, which
  // gives cov * yb without an adder in front of the multiplier.
  localparam logic signed [HIGH_W-1:0] NEWTON_START = HIGH_W'(64'h3_0000_FFFF);

  logic [16:0] newton_estimate;
  logic [6:0]  bias_digit;
  logic        shift_step;

  assign newton_estimate = high[17:1];
  assign bias_digit      = high[17:11];
  assign shift_step      = !at_bias;

  // ------------------------------------------------------------------
  // Score
  // ------------------------------------------------------------------

  logic [5:0]         score_shift;
  logic signed [50:0] scaled;
  logic [15:0]        clamped;

  assign scaled      = product_scaled >>> score_shift;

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
  logic        [7:0]        load_digit;
  logic signed [HIGH_W-1:0] load_high;
  logic signed [A_W-1:0]    multiplicand;
  logic        [7:0]        digit;

  // One-hot selects, so the operands pass a single AND-OR level
  always_comb begin
    load_a = ({A_W{first_load}}  & A_W'(reference_sum_negated))
           | ({A_W{at_variance}} & A_W'(sum_negated))
           | ({A_W{at_product}}  & A_W'(reference_variance))
           | ({A_W{at_seed}}     & A_W'(estimate))
           | ({A_W{at_square}}   & A_W'(mantissa_negated))
           | ({A_W{at_newton}}   & A_W'(high[17:0]))
           | ({A_W{at_scale}}    & covariance);

    load_b = ({32{first_load}}  & 32'(candidate_sum))
           | ({32{at_variance}} & 32'(sum_captured))
           | ({32{at_product}}  & 32'(product_two))
           | ({32{at_seed}}     & 32'(estimate))
           | ({32{at_square}}   & 32'(high[15:0]))
           | ({32{at_newton}}   & 32'(estimate))
           | ({32{at_scale}}    & (32'(newton_estimate) << 8));

    load_high = ({HIGH_W{first_load}}  & HIGH_W'({cross_sum, 8'd0}))
              | ({HIGH_W{at_variance}} & HIGH_W'({squares_captured, 8'd0}))
              | ({HIGH_W{at_square}}   & NEWTON_START);
  end

  // The scale step's first digit is the bias term y1 >> 10
  assign load_digit   = at_scale ? 8'(bias_digit) : load_b[7:0];
  assign multiplicand = load_step ? load_a : operand_a;
  assign digit        = load_step ? load_digit : operand_b[7:0];
  assign partial      = multiplicand * $signed({1'b0, digit});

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
      digit_product <= '0;
      high      <= '0;
      low       <= '0;
    end else if (digit_step) begin
      operand_b <= operand_b >> 8;
      digit_product <= partial;
      if (shift_step) begin
        high <= digit_sum >>> 8;
        low  <= {digit_sum[7:0], low[31:8]};
      end else begin
        high <= digit_sum;
      end
    end else begin
      operand_b <= load_b >> 8;
      digit_product <= partial;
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
  logic clk_negated;

  me_clock_gate u_gate_captured (
    .clk         (clk),
    .enable      (first_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_captured)
  );

  always_ff @(posedge clk_captured or negedge rst_n) begin
    if (!rst_n) begin
      sum_captured     <= '0;
      sum_negated      <= '0;
      squares_captured <= '0;
    end else begin
      sum_captured     <= candidate_sum;
      sum_negated      <= -17'(candidate_sum);
      squares_captured <= candidate_squares;
    end
  end

  me_clock_gate u_gate_covariance (
    .clk         (clk),
    .enable      (at_variance || !rst_n),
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

  // Zero flag and shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_variance <= 1'b0;
      shift_half    <= '0;
    end else begin
      if (at_product) begin
        zero_variance <= product_two[31:0] == 32'd0 || reference_variance == 32'd0;
      end
      if (at_leading) begin
        shift_half <= leading_pairs;
      end
    end
  end

  me_clock_gate u_gate_mantissa (
    .clk         (clk),
    .enable      (at_normalize || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_mantissa)
  );

  always_ff @(posedge clk_mantissa or negedge rst_n) begin
    if (!rst_n) begin
      mantissa    <= '0;
      estimate    <= '0;
      score_shift <= '0;
    end else begin
      mantissa    <= normalized;
      estimate    <= seed;
      score_shift <= 6'd33 - 6'(shift_half);
    end
  end

  me_clock_gate u_gate_negated (
    .clk         (clk),
    .enable      (at_seed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_negated)
  );

  always_ff @(posedge clk_negated or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_negated <= '0;
    end else begin
      mantissa_negated <= -19'(mantissa);
    end
  end

  // Score register
  logic clk_score;

  me_clock_gate u_gate_score (
    .clk         (clk),
    .enable      (at_score || !rst_n),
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
      score_valid <= at_score;
    end
  end

  // One candidate per frame
  assert property (@(posedge clk) disable iff (!rst_n)
    !start || !busy);

endmodule
