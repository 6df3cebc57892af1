// ------------------------------------------------------------------
// me_engine_read_seq.sv
// Frame timing and window read sequencer
// ------------------------------------------------------------------

module me_engine_read_seq
  import me_pkg::*;
#(
  localparam int REF_GROUP_W = REF_ADDR_W + $clog2(8 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             engine_id,
  input  logic [PHASE_W-1:0]     phase,

  // Queue head
  input  logic [CAND_W-1:0]      head_data,
  input  logic                   candidate_pop,
  input  logic                   header_pop,
  output logic                   frame_last,

  // Read formed this cycle
  output logic                   read_valid,
  output logic [1:0]             read_pair,
  output logic [BANK_ADDR_W-1:0] read_addr_even,
  output logic [BANK_ADDR_W-1:0] read_addr_odd,
  output logic [PHASE_W-1:0]     read_phase,
  output logic                   read_odd_first,
  output logic [2:0]             read_offset,
  output logic [REF_GROUP_W-1:0] read_ref_group,
  output logic                   read_last,

  // Candidate whose reads ended with the last frame
  output logic signed [16:0]     retired_sum_negated,
  output logic [31:0]            retired_reference_variance,
  output logic [7:0]             retired_dx,
  output logic [7:0]             retired_dy,
  output logic [15:0]            retired_sequence
);

  localparam int PARTS        = 16 / LANES;
  localparam int PART_W       = $clog2(PARTS);
  localparam int PAIR_READS   = READS_PER_CAND / PAIRS;
  localparam int COUNT_W      = $clog2(PAIR_READS) + 1;
  localparam int FRAME_W      = $clog2(FRAME_CYCLES);
  localparam int GAP_STEP     = FRAME_CYCLES / 4;

  // ------------------------------------------------------------------
  // Frame counter and gap
  // ------------------------------------------------------------------

  logic [FRAME_W-1:0] frame_cycle;
  logic [FRAME_W-1:0] gap_start;
  logic               in_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (frame_last) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  assign frame_last = frame_cycle == FRAME_W'(FRAME_CYCLES - 1);
  assign gap_start  = FRAME_W'(engine_id) * FRAME_W'(GAP_STEP);
  assign in_gap     = frame_cycle >= gap_start && frame_cycle < gap_start + FRAME_W'(GAP_CYCLES);

  // ------------------------------------------------------------------
  // Block statistics from the header
  // ------------------------------------------------------------------

  logic               clk_statistics;
  logic signed [16:0] reference_sum_negated;
  logic        [31:0] reference_variance;

  // Clock gates stay open in reset, so that every gated register sees the
  // reset even where the reset falls before the first clock edge.
  me_clock_gate u_gate_statistics (
    .clk         (clk),
    .enable      (header_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_statistics)
  );

  always_ff @(posedge clk_statistics or negedge rst_n) begin
    if (!rst_n) begin
      reference_sum_negated <= '0;
      reference_variance    <= '0;
    end else begin
      reference_sum_negated <= -17'(head_data[15:0]);
      reference_variance    <= head_data[47:16];
    end
  end

  // ------------------------------------------------------------------
  // Candidate geometry at the pop
  // ------------------------------------------------------------------

  logic [7:0] head_dx;
  logic [7:0] head_dy;
  logic [6:0] head_row_start;
  logic [7:0] head_column_start;
  logic [3:0] head_strip        [PARTS];
  logic       head_strip_carry  [PARTS];
  logic       head_odd_first    [PARTS];
  logic [2:0] head_offset       [PARTS];

  assign head_dx           = head_data[7:0];
  assign head_dy           = head_data[15:8];
  assign head_row_start    = 7'(head_dy) + 7'd32;
  assign head_column_start = head_dx + 8'd88;

  // A part that starts on an odd word takes its second word from the next
  // strip. When that word holds none of its pixels the part stays in its
  // own strip, so that a read never leaves the window at dx = +88.
  for (genvar part = 0; part < PARTS; part++) begin : g_part_geometry
    logic [7:0] column;
    logic       second_word;

    assign column                 = head_column_start + 8'(LANES * part);
    assign second_word            = column[2:0] > 3'(8 - LANES);
    assign head_strip[part]       = column[7:4];
    assign head_odd_first[part]   = column[3];
    assign head_offset[part]      = column[2:0];
    assign head_strip_carry[part] = column[3] && second_word;
  end

  // ------------------------------------------------------------------
  // Candidate being read in this frame
  // ------------------------------------------------------------------

  logic        clk_context;
  logic        active;
  logic signed [16:0] context_sum_negated;
  logic [31:0] context_reference_variance;
  logic [7:0]  context_dx;
  logic [7:0]  context_dy;
  logic [15:0] context_sequence;
  logic [4:0]  context_base_slot;
  logic [2:0]  context_reference_slot;
  logic [4:0]  context_row_group;
  logic [1:0]  context_row_phase;
  logic [3:0]  context_strip        [PARTS];
  logic        context_strip_carry  [PARTS];
  logic        context_odd_first    [PARTS];
  logic [2:0]  context_offset       [PARTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (frame_last) begin
      active <= candidate_pop;
    end
  end

  me_clock_gate u_gate_context (
    .clk         (clk),
    .enable      (candidate_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_context)
  );

  always_ff @(posedge clk_context or negedge rst_n) begin
    if (!rst_n) begin
      context_sum_negated        <= '0;
      context_reference_variance <= '0;
      context_dx                 <= '0;
      context_dy                 <= '0;
      context_sequence           <= '0;
      context_base_slot          <= '0;
      context_reference_slot     <= '0;
      context_row_group          <= '0;
      context_row_phase          <= '0;
      for (int part = 0; part < PARTS; part++) begin
        context_strip[part]       <= '0;
        context_strip_carry[part] <= 1'b0;
        context_odd_first[part]   <= 1'b0;
        context_offset[part]      <= '0;
      end
    end else begin
      context_sum_negated        <= reference_sum_negated;
      context_reference_variance <= reference_variance;
      context_dx                 <= head_dx;
      context_dy                 <= head_dy;
      context_sequence           <= head_data[31:16];
      context_base_slot          <= head_data[36:32];
      context_reference_slot     <= head_data[39:37];
      context_row_group          <= head_row_start[6:2];
      context_row_phase          <= head_row_start[1:0];
      for (int part = 0; part < PARTS; part++) begin
        context_strip[part]       <= head_strip[part];
        context_strip_carry[part] <= head_strip_carry[part];
        context_odd_first[part]   <= head_odd_first[part];
        context_offset[part]      <= head_offset[part];
      end
    end
  end

  // ------------------------------------------------------------------
  // Next row part of the owned pair
  // ------------------------------------------------------------------

  logic [COUNT_W-1:0]     pair_count [PAIRS];
  logic [1:0]             owned_pair;
  logic [COUNT_W-1:0]     count;
  logic [PART_W-1:0]      part;
  logic [1:0]             row_step;
  logic                   pair_wraps;
  logic [4:0]             row_group;
  logic [3:0]             row_index;
  logic [8:0]             row_base;
  logic [3:0]             strip_odd;
  logic [3:0]             strip_even;
  logic [5:0]             slot_sum_even;
  logic [5:0]             slot_sum_odd;
  logic [4:0]             slot_even;
  logic [4:0]             slot_odd;

  assign owned_pair = 2'(engine_id + phase[3:1]);
  assign count      = pair_count[owned_pair];
  assign part       = count[PART_W-1:0];
  assign row_step   = count[PART_W +: 2];
  assign read_valid = active && !in_gap && count < COUNT_W'(PAIR_READS);

  // Rows of the pair: the first lies in the next group of four rows when
  // the pair comes before the candidate's first row
  assign pair_wraps = owned_pair < context_row_phase;
  assign row_group  = context_row_group + 5'(pair_wraps) + 5'(row_step);
  assign row_index  = {row_step, owned_pair - context_row_phase};
  assign row_base   = {row_group, 4'b0000} + {1'b0, row_group, 3'b000};

  // Strip slots of both words
  assign strip_odd     = context_strip[part];
  assign strip_even    = context_strip[part] + 4'(context_strip_carry[part]);
  assign slot_sum_even = 6'(context_base_slot) + 6'(strip_even);
  assign slot_sum_odd  = 6'(context_base_slot) + 6'(strip_odd);
  assign slot_even     = slot_sum_even >= 6'(STRIP_SLOTS) ? 5'(slot_sum_even - 6'(STRIP_SLOTS)) : slot_sum_even[4:0];
  assign slot_odd      = slot_sum_odd >= 6'(STRIP_SLOTS) ? 5'(slot_sum_odd - 6'(STRIP_SLOTS)) : slot_sum_odd[4:0];

  // Read fields
  assign read_pair      = owned_pair;
  assign read_addr_even = row_base + 9'(slot_even);
  assign read_addr_odd  = row_base + 9'(slot_odd);
  assign read_phase     = phase;
  assign read_odd_first = context_odd_first[part];
  assign read_offset    = context_offset[part];
  assign read_ref_group = {context_reference_slot, row_index, part};
  assign read_last      = frame_last;

  // Pair counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_count[pair] <= '0;
      end
    end else if (candidate_pop) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_count[pair] <= '0;
      end
    end else if (read_valid) begin
      pair_count[owned_pair] <= count + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Hand-off at the frame end
  // ------------------------------------------------------------------

  logic clk_retire;

  me_clock_gate u_gate_retire (
    .clk         (clk),
    .enable      (frame_last && active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_retire)
  );

  always_ff @(posedge clk_retire or negedge rst_n) begin
    if (!rst_n) begin
      retired_sum_negated        <= '0;
      retired_reference_variance <= '0;
      retired_dx                 <= '0;
      retired_dy                 <= '0;
      retired_sequence           <= '0;
    end else begin
      retired_sum_negated        <= context_sum_negated;
      retired_reference_variance <= context_reference_variance;
      retired_dx                 <= context_dx;
      retired_dy                 <= context_dy;
      retired_sequence           <= context_sequence;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  function automatic logic in_window(input logic [8:0] address, input logic [4:0] base_slot);
    int unsigned slot;
    int unsigned strip;
    slot  = int'(address) % STRIP_SLOTS;
    strip = (slot + STRIP_SLOTS - int'(base_slot)) % STRIP_SLOTS;
    return int'(address) / STRIP_SLOTS < 20 && strip < 12;
  endfunction

  // Every read stays in the block's window
  assert property (@(posedge clk) disable iff (!rst_n)
    !read_valid || (in_window(read_addr_even, context_base_slot) && in_window(read_addr_odd, context_base_slot)));

  // Every row part is read within its frame
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_frame_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(frame_last && active) || pair_count[pair] == COUNT_W'(PAIR_READS) - COUNT_W'(pair == owned_pair && read_valid));
  end

  // Offsets arrive clamped
  assert property (@(posedge clk) disable iff (!rst_n)
    !candidate_pop || ($signed(head_dx) >= -88 && $signed(head_dx) <= 88 && $signed(head_dy) >= -32 && $signed(head_dy) <= 32));

  assert property (@(posedge clk) disable iff (!rst_n)
    !candidate_pop || head_data[36:32] < 5'(STRIP_SLOTS));

endmodule
