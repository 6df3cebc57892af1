// ------------------------------------------------------------------
// me_engine_lanes.sv
// Pixel select, multiply lanes and candidate sums
// ------------------------------------------------------------------

module me_engine_lanes
  import me_pkg::*;
#(
  localparam int REF_GROUP_W = REF_ADDR_W + $clog2(8 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Read formed this cycle
  input  logic                   read_valid,
  input  logic                   read_odd_first,
  input  logic [2:0]             read_offset,
  input  logic [REF_GROUP_W-1:0] read_ref_group,
  input  logic                   read_last,

  // Return register
  input  logic                   return_expected,
  input  logic [127:0]           return_data,
  input  logic                   reference_valid,

  // Reference queue
  output logic [63:0]            select_word,
  output logic [REF_GROUP_W-1:0] ref_read_group,
  output logic                   ref_read_returned,
  input  logic [8*LANES-1:0]     reference_pixels,

  // Sums of the candidate
  output logic                   sums_ready,
  output logic [15:0]            candidate_sum,
  output logic [23:0]            candidate_squares,
  output logic [23:0]            cross_sum
);

  localparam int RETURN_DELAY = 6;
  localparam int PIXEL_W      = 8 * LANES;

  // ------------------------------------------------------------------
  // Read record until the data returns
  // ------------------------------------------------------------------

  // The return check holds the read's valid bit
  logic                   record_odd_first [1:RETURN_DELAY];
  logic [2:0]             record_offset    [1:RETURN_DELAY];
  logic [REF_GROUP_W-1:0] record_ref_group [1:RETURN_DELAY];
  logic                   record_last      [1:RETURN_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= RETURN_DELAY; stage++) begin
        record_odd_first[stage] <= 1'b0;
        record_offset[stage]    <= '0;
        record_ref_group[stage] <= '0;
        record_last[stage]      <= 1'b0;
      end
    end else begin
      record_odd_first[1] <= read_odd_first;
      record_offset[1]    <= read_offset;
      record_ref_group[1] <= read_ref_group;
      record_last[1]      <= read_valid && read_last;
      for (int stage = 2; stage <= RETURN_DELAY; stage++) begin
        record_odd_first[stage] <= record_odd_first[stage - 1];
        record_offset[stage]    <= record_offset[stage - 1];
        record_ref_group[stage] <= record_ref_group[stage - 1];
        record_last[stage]      <= record_last[stage - 1];
      end
    end
  end

  assign ref_read_group = record_ref_group[RETURN_DELAY];

  // ------------------------------------------------------------------
  // Pixel select
  // ------------------------------------------------------------------

  // A reference word passes through the select unshifted, so that the
  // queue writes it from this register one cycle after it arrived.
  logic         select_odd_first;
  logic [2:0]   select_offset;
  logic [63:0]  first_word;
  logic [63:0]  second_word;
  logic [127:0] word_pair;
  logic         select_load;
  logic         clk_select;

  assign select_odd_first = record_odd_first[RETURN_DELAY] && !reference_valid;
  assign select_offset    = reference_valid ? 3'd0 : record_offset[RETURN_DELAY];
  assign first_word       = select_odd_first ? return_data[127:64] : return_data[63:0];
  assign second_word      = select_odd_first ? return_data[63:0] : return_data[127:64];
  assign word_pair        = {second_word, first_word};
  assign select_load      = return_expected || reference_valid;

  // Clock gates stay open in reset, so that every gated register sees the
  // reset even where the reset falls before the first clock edge.
  me_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  always_ff @(posedge clk_select or negedge rst_n) begin
    if (!rst_n) begin
      select_word <= '0;
    end else begin
      select_word <= 64'(word_pair >> {select_offset, 3'b000});
    end
  end

  // ------------------------------------------------------------------
  // Wait for the reference word
  // ------------------------------------------------------------------

  logic               select_valid;
  logic               select_last;
  logic               waiting_valid;
  logic               waiting_last;
  logic               pixels_valid;
  logic               pixels_last;
  logic [PIXEL_W-1:0] waiting_pixels;
  logic [PIXEL_W-1:0] window_pixels;
  logic               clk_waiting;
  logic               clk_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      select_last   <= 1'b0;
      waiting_valid <= 1'b0;
      waiting_last  <= 1'b0;
      pixels_valid  <= 1'b0;
      pixels_last   <= 1'b0;
    end else begin
      select_valid  <= return_expected;
      select_last   <= record_last[RETURN_DELAY];
      waiting_valid <= select_valid;
      waiting_last  <= select_last;
      pixels_valid  <= waiting_valid;
      pixels_last   <= waiting_last;
    end
  end

  assign ref_read_returned = waiting_valid;

  me_clock_gate u_gate_waiting (
    .clk         (clk),
    .enable      (select_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_waiting)
  );

  always_ff @(posedge clk_waiting or negedge rst_n) begin
    if (!rst_n) begin
      waiting_pixels <= '0;
    end else begin
      waiting_pixels <= select_word[PIXEL_W-1:0];
    end
  end

  me_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (waiting_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_pixels <= '0;
    end else begin
      window_pixels <= waiting_pixels;
    end
  end

  // ------------------------------------------------------------------
  // Multiply lanes
  // ------------------------------------------------------------------

  logic [15:0] square  [LANES];
  logic [15:0] product [LANES];
  logic [10:0] pixel_total;
  logic [10:0] pixel_sum;
  logic        product_valid;
  logic        product_last;
  logic        clk_products;

  me_clock_gate u_gate_products (
    .clk         (clk),
    .enable      (pixels_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_products)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    me_engine_lane u_lane (
      .clk             (clk_products),
      .rst_n           (rst_n),
      .candidate_pixel (window_pixels[8 * lane +: 8]),
      .reference_pixel (reference_pixels[8 * lane +: 8]),
      .square          (square[lane]),
      .product         (product[lane])
    );
  end

  always_comb begin
    pixel_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_total = pixel_total + 11'(window_pixels[8 * lane +: 8]);
    end
  end

  always_ff @(posedge clk_products or negedge rst_n) begin
    if (!rst_n) begin
      pixel_sum <= '0;
    end else begin
      pixel_sum <= pixel_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
    end else begin
      product_valid <= pixels_valid;
      product_last  <= pixels_last;
    end
  end

  // ------------------------------------------------------------------
  // Sum over the lanes
  // ------------------------------------------------------------------

  logic [18:0] square_total;
  logic [18:0] product_total;
  logic [18:0] square_lanes;
  logic [18:0] product_lanes;
  logic        lanes_valid;
  logic        lanes_last;
  logic        clk_lanes;

  always_comb begin
    square_total  = '0;
    product_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      square_total  = square_total + 19'(square[lane]);
      product_total = product_total + 19'(product[lane]);
    end
  end

  me_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (product_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  always_ff @(posedge clk_lanes or negedge rst_n) begin
    if (!rst_n) begin
      square_lanes  <= '0;
      product_lanes <= '0;
    end else begin
      square_lanes  <= square_total;
      product_lanes <= product_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
      lanes_last  <= 1'b0;
    end else begin
      lanes_valid <= product_valid;
      lanes_last  <= product_last;
    end
  end

  // ------------------------------------------------------------------
  // Accumulate over the candidate's reads
  // ------------------------------------------------------------------

  // The pixel sum is one stage shorter than the products, so its
  // accumulator register lines up with the lane sums. The square and cross
  // sums leave before their accumulator registers, so that the lane sum
  // register costs the normalization no cycle.
  logic        restart;
  logic        pixel_restart;
  logic [23:0] squares_held;
  logic [23:0] cross_held;
  logic        clk_pixel_total;
  logic        clk_sums;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_restart <= 1'b1;
      restart       <= 1'b1;
      sums_ready    <= 1'b0;
    end else begin
      sums_ready <= product_valid && product_last;
      if (product_valid) begin
        pixel_restart <= product_last;
      end
      if (lanes_valid) begin
        restart <= lanes_last;
      end
    end
  end

  me_clock_gate u_gate_pixel_total (
    .clk         (clk),
    .enable      (product_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pixel_total)
  );

  always_ff @(posedge clk_pixel_total or negedge rst_n) begin
    if (!rst_n) begin
      candidate_sum <= '0;
    end else if (pixel_restart) begin
      candidate_sum <= 16'(pixel_sum);
    end else begin
      candidate_sum <= candidate_sum + 16'(pixel_sum);
    end
  end

  assign candidate_squares = (restart ? 24'd0 : squares_held) + 24'(square_lanes);
  assign cross_sum         = (restart ? 24'd0 : cross_held) + 24'(product_lanes);

  me_clock_gate u_gate_sums (
    .clk         (clk),
    .enable      (lanes_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sums)
  );

  always_ff @(posedge clk_sums or negedge rst_n) begin
    if (!rst_n) begin
      squares_held <= '0;
      cross_held   <= '0;
    end else begin
      squares_held <= candidate_squares;
      cross_held   <= cross_sum;
    end
  end

endmodule
