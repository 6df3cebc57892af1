// ------------------------------------------------------------------
// me_ref_stats.sv
// Reference block sum, sum of squares and variance
// ------------------------------------------------------------------

module me_ref_stats (
  input  logic         clk,
  input  logic         rst_n,

  // Two pixels a cycle, 128 cycles per block
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [15:0]  word_data,

  // Statistics of the block, one pulse per block
  output logic         stats_valid,
  output logic [15:0]  stats_sum,
  output logic [31:0]  stats_variance
);

  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [15:0] input_data;
  logic [16:0] pixel;
  logic [8:0]  word_sum_next;
  logic [16:0] word_square_next;
  logic [8:0]  word_sum;
  logic [16:0] word_square;
  logic        word_held;
  logic        word_held_first;
  logic        word_held_last;

  logic [15:0] sum;
  logic [23:0] square;
  logic        block_ready;

  logic        multiply_busy;
  logic [3:0]  multiply_step;
  logic [15:0] multiplicand;
  logic [23:0] square_held;
  logic [15:0] product_high;
  logic [15:0] product_low;
  logic [16:0] partial;
  logic        multiply_last;
  logic        variance_ready;
  logic        low_ready;
  logic [15:0] variance_low;
  logic        variance_borrow;

  // ================================================================
  // Stage 0: input register
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last  <= 1'b0;
      input_data  <= '0;
    end else begin
      input_valid <= word_valid;
      input_first <= word_first;
      input_last  <= word_last;
      if (word_valid) begin
        input_data <= word_data;
      end
    end
  end

  // ================================================================
  // Stage 1: sums of two pixels
  // ================================================================

  always_comb begin
    word_sum_next    = '0;
    word_square_next = '0;
    for (int j = 0; j < 2; j++) begin
      pixel            = {9'd0, input_data[8*j +: 8]};
      word_sum_next    = word_sum_next + pixel[8:0];
      word_square_next = word_square_next + pixel * pixel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held       <= 1'b0;
      word_held_first <= 1'b0;
      word_held_last  <= 1'b0;
      word_sum        <= '0;
      word_square     <= '0;
    end else begin
      word_held       <= input_valid;
      word_held_first <= input_first;
      word_held_last  <= input_last;
      if (input_valid) begin
        word_sum    <= word_sum_next;
        word_square <= word_square_next;
      end
    end
  end

  // ================================================================
  // Stage 2: block accumulators
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum         <= '0;
      square      <= '0;
      block_ready <= 1'b0;
    end else begin
      block_ready <= word_held & word_held_last;
      if (word_held && word_held_first) begin
        sum    <= 16'(word_sum);
        square <= 24'(word_square);
      end else if (word_held) begin
        sum    <= sum + 16'(word_sum);
        square <= square + 24'(word_square);
      end
    end
  end

  // ================================================================
  // Stage 3: sum squared, one bit a cycle
  // ================================================================

  // Blocks are at least 128 cycles apart here, so 16 cycles of shift and
  // add are ample. The sums are held, so the next block may start.
  assign partial       = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 17'd0);
  assign multiply_last = multiply_busy & (multiply_step == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      multiply_step <= '0;
      multiplicand  <= '0;
      square_held   <= '0;
      product_high  <= '0;
      product_low   <= '0;
    end else if (block_ready) begin
      multiply_busy <= 1'b1;
      multiply_step <= '0;
      multiplicand  <= sum;
      square_held   <= square;
      product_high  <= '0;
      product_low   <= sum;
    end else if (multiply_busy) begin
      multiply_busy <= ~multiply_last;
      multiply_step <= multiply_step + 4'd1;
      product_high  <= partial[16:1];
      product_low   <= {partial[0], product_low[15:1]};
    end
  end

  // ================================================================
  // Stage 4: variance term, low half then high half
  // ================================================================

  // The 32-bit subtraction takes two cycles with the borrow in between;
  // the operands hold until the next block, far away.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_ready  <= 1'b0;
      low_ready       <= 1'b0;
      stats_valid     <= 1'b0;
      variance_low    <= '0;
      variance_borrow <= 1'b0;
      stats_sum       <= '0;
      stats_variance  <= '0;
    end else begin
      variance_ready <= multiply_last;
      low_ready      <= variance_ready;
      stats_valid    <= low_ready;
      if (variance_ready) begin
        {variance_borrow, variance_low} <= {1'b0, square_held[7:0], 8'd0} - {1'b0, product_low};
      end
      if (low_ready) begin
        stats_sum      <= multiplicand;
        stats_variance <= {square_held[23:8] - product_high - 16'(variance_borrow), variance_low};
      end
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  blocks_far_apart : assert property (
    @(posedge clk) disable iff (!rst_n) block_ready |-> !multiply_busy && !variance_ready && !low_ready
  );

endmodule
