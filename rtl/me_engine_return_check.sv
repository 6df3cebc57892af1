// ------------------------------------------------------------------
// me_engine_return_check.sv
// Read return tag check and status counters
// ------------------------------------------------------------------

module me_engine_return_check
  import me_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Read in the request register, and its phase one cycle before
  input  logic               request_valid,
  input  logic [1:0]         request_pair,
  input  logic [PHASE_W-1:0] read_phase,

  // Registered return, six cycles after the read
  input  logic [1:0]         return_valid,
  input  logic [TAG_W-1:0]   return_tag_even,
  input  logic [TAG_W-1:0]   return_tag_odd,
  output logic               return_expected,

  // Status port
  input  logic               status_clear,
  input  logic [3:0]         status_select,
  output logic [15:0]        sts_data
);

  localparam int RETURN_DELAY = 6;

  // ------------------------------------------------------------------
  // Expected tags
  // ------------------------------------------------------------------

  // The request register is the first stage
  logic               expect_valid [1:RETURN_DELAY];
  logic [1:0]         expect_pair  [1:RETURN_DELAY];
  logic [PHASE_W-1:0] expect_phase [1:RETURN_DELAY];

  assign expect_valid[1] = request_valid;
  assign expect_pair[1]  = request_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_phase[1] <= '0;
      for (int stage = 2; stage <= RETURN_DELAY; stage++) begin
        expect_valid[stage] <= 1'b0;
        expect_pair[stage]  <= '0;
        expect_phase[stage] <= '0;
      end
    end else begin
      expect_phase[1] <= read_phase;
      for (int stage = 2; stage <= RETURN_DELAY; stage++) begin
        expect_valid[stage] <= expect_valid[stage - 1];
        expect_pair[stage]  <= expect_pair[stage - 1];
        expect_phase[stage] <= expect_phase[stage - 1];
      end
    end
  end

  assign return_expected = expect_valid[RETURN_DELAY];

  // ------------------------------------------------------------------
  // Compare each half
  // ------------------------------------------------------------------

  logic [TAG_W-1:0] return_tag     [2];
  logic [TAG_W-1:0] expected_tag   [2];
  logic             half_mismatch  [2];
  logic [2:0]       mismatch_bank  [2];
  logic [BANKS-1:0] bank_returned;
  logic [BANKS-1:0] bank_mismatched;

  assign return_tag[0] = return_tag_even;
  assign return_tag[1] = return_tag_odd;

  // A half that should be idle counts against the bank named in its tag
  for (genvar half = 0; half < 2; half++) begin : g_half
    assign expected_tag[half]  = {expect_pair[RETURN_DELAY], 1'(half), expect_phase[RETURN_DELAY]};
    assign half_mismatch[half] = return_valid[half] != expect_valid[RETURN_DELAY]
                              || (expect_valid[RETURN_DELAY] && return_tag[half] != expected_tag[half]);
    assign mismatch_bank[half] = expect_valid[RETURN_DELAY] ? expected_tag[half][TAG_W-1 -: 3] : return_tag[half][TAG_W-1 -: 3];
  end

  always_comb begin
    bank_returned   = '0;
    bank_mismatched = '0;
    for (int half = 0; half < 2; half++) begin
      if (return_valid[half]) begin
        bank_returned[return_tag[half][TAG_W-1 -: 3]] = 1'b1;
      end
      if (half_mismatch[half]) begin
        bank_mismatched[mismatch_bank[half]] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------

  logic [15:0] return_count   [BANKS];
  logic [15:0] mismatch_count [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_counter
    logic        clk_return;
    logic        clk_mismatch;
    logic        return_enable;
    logic        mismatch_enable;
    logic [15:0] returns;
    logic [15:0] mismatches;

    assign return_enable   = bank_returned[bank] || status_clear;
    assign mismatch_enable = (bank_mismatched[bank] && mismatches != 16'hFFFF) || status_clear;

    // Clock gates stay open in reset, so that every gated register sees the
    // reset even where the reset falls before the first clock edge.
    me_clock_gate u_gate_return (
      .clk         (clk),
      .enable      (return_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_return)
    );

    me_clock_gate u_gate_mismatch (
      .clk         (clk),
      .enable      (mismatch_enable || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_mismatch)
    );

    // Returns wrap; a clear wins over an increment
    always_ff @(posedge clk_return or negedge rst_n) begin
      if (!rst_n) begin
        returns <= '0;
      end else if (status_clear) begin
        returns <= '0;
      end else begin
        returns <= returns + 1'b1;
      end
    end

    // Mismatches saturate
    always_ff @(posedge clk_mismatch or negedge rst_n) begin
      if (!rst_n) begin
        mismatches <= '0;
      end else if (status_clear) begin
        mismatches <= '0;
      end else begin
        mismatches <= mismatches + 1'b1;
      end
    end

    assign return_count[bank]   = returns;
    assign mismatch_count[bank] = mismatches;
  end

  // ------------------------------------------------------------------
  // Status word
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_data <= '0;
    end else if (status_select[3]) begin
      sts_data <= mismatch_count[status_select[2:0]];
    end else begin
      sts_data <= return_count[status_select[2:0]];
    end
  end

  // Every return matches its read
  assert property (@(posedge clk) disable iff (!rst_n)
    !half_mismatch[0] && !half_mismatch[1]);

endmodule
