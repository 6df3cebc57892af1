// ------------------------------------------------------------------
// me_engine.sv
// Correlation engine partition
// ------------------------------------------------------------------

module me_engine
  import me_pkg::*;
#(
  localparam int REF_GROUP_W = REF_ADDR_W + $clog2(8 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  // Configuration and crossbar phase
  input  logic [1:0]             cfg_engine_id,
  input  logic [PHASE_W-1:0]     xb_phase,

  // Window read request
  output logic                   rreq_valid,
  output logic [BANK_ADDR_W-1:0] rreq_addr_even,
  output logic [BANK_ADDR_W-1:0] rreq_addr_odd,
  output logic [1:0]             rreq_pair,

  // Read return and reference words
  input  logic [1:0]             rret_valid,
  input  logic [TAG_W-1:0]       rret_tag_even,
  input  logic [TAG_W-1:0]       rret_tag_odd,
  input  logic [127:0]           rret_data,
  input  logic                   rret_ref_valid,
  input  logic [REF_ADDR_W-1:0]  rret_ref_addr,

  // Candidates
  input  logic                   cand_valid,
  input  logic [CAND_KIND_W-1:0] cand_kind,
  input  logic [CAND_W-1:0]      cand_data,
  output logic                   cand_credit,

  // Results
  output logic                   res_valid,
  output logic [ENG_RES_W-1:0]   res_data,

  // Status
  input  logic [3:0]             sts_sel,
  output logic [15:0]            sts_data
);

  // The flow stitches the chains
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------

  logic engine_rst_n;

  me_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (engine_rst_n)
  );

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  logic [1:0]             engine_id;
  logic [PHASE_W-1:0]     phase;
  logic [1:0]             return_valid;
  logic [TAG_W-1:0]       return_tag_even;
  logic [TAG_W-1:0]       return_tag_odd;
  logic [127:0]           return_data;
  logic                   reference_valid;
  logic [REF_ADDR_W-1:0]  reference_addr;
  logic                   entry_valid;
  logic [CAND_KIND_W-1:0] entry_kind;
  logic [CAND_W-1:0]      entry_data;
  logic [3:0]             status_select;

  logic                   read_valid;
  logic [1:0]             read_pair;
  logic [BANK_ADDR_W-1:0] read_addr_even;
  logic [BANK_ADDR_W-1:0] read_addr_odd;
  logic [PHASE_W-1:0]     read_phase;
  logic                   read_odd_first;
  logic [2:0]             read_offset;
  logic [REF_GROUP_W-1:0] read_ref_group;
  logic                   read_last;
  logic                   entry_pop;

  me_engine_ports u_ports (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .scan_en         (scan_en),
    .cfg_engine_id   (cfg_engine_id),
    .xb_phase        (xb_phase),
    .rret_valid      (rret_valid),
    .rret_tag_even   (rret_tag_even),
    .rret_tag_odd    (rret_tag_odd),
    .rret_data       (rret_data),
    .rret_ref_valid  (rret_ref_valid),
    .rret_ref_addr   (rret_ref_addr),
    .cand_valid      (cand_valid),
    .cand_kind       (cand_kind),
    .cand_data       (cand_data),
    .sts_sel         (sts_sel),
    .engine_id       (engine_id),
    .phase           (phase),
    .return_valid    (return_valid),
    .return_tag_even (return_tag_even),
    .return_tag_odd  (return_tag_odd),
    .return_data     (return_data),
    .reference_valid (reference_valid),
    .reference_addr  (reference_addr),
    .entry_valid     (entry_valid),
    .entry_kind      (entry_kind),
    .entry_data      (entry_data),
    .status_select   (status_select),
    .read_valid      (read_valid),
    .read_pair       (read_pair),
    .read_addr_even  (read_addr_even),
    .read_addr_odd   (read_addr_odd),
    .entry_pop       (entry_pop),
    .rreq_valid      (rreq_valid),
    .rreq_addr_even  (rreq_addr_even),
    .rreq_addr_odd   (rreq_addr_odd),
    .rreq_pair       (rreq_pair),
    .cand_credit     (cand_credit)
  );

  // ------------------------------------------------------------------
  // Candidate queue
  // ------------------------------------------------------------------

  logic [CAND_W-1:0] head_data;
  logic              candidate_pop;
  logic              header_pop;
  logic              end_pop;
  logic              status_clear;
  logic              frame_last;

  me_engine_cand_queue u_cand_queue (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .scan_en       (scan_en),
    .entry_valid   (entry_valid),
    .entry_kind    (entry_kind),
    .entry_data    (entry_data),
    .frame_last    (frame_last),
    .head_data     (head_data),
    .candidate_pop (candidate_pop),
    .header_pop    (header_pop),
    .end_pop       (end_pop),
    .entry_pop     (entry_pop),
    .status_clear  (status_clear)
  );

  // ------------------------------------------------------------------
  // Read sequencer
  // ------------------------------------------------------------------

  logic        return_expected;
  logic signed [16:0] retired_sum_negated;
  logic [31:0] retired_reference_variance;
  logic [7:0]  retired_dx;
  logic [7:0]  retired_dy;
  logic [15:0] retired_sequence;

  me_engine_read_seq u_read_seq (
    .clk                        (clk),
    .rst_n                      (engine_rst_n),
    .scan_en                    (scan_en),
    .engine_id                  (engine_id),
    .phase                      (phase),
    .head_data                  (head_data),
    .candidate_pop              (candidate_pop),
    .header_pop                 (header_pop),
    .frame_last                 (frame_last),
    .read_valid                 (read_valid),
    .read_pair                  (read_pair),
    .read_addr_even             (read_addr_even),
    .read_addr_odd              (read_addr_odd),
    .read_phase                 (read_phase),
    .read_odd_first             (read_odd_first),
    .read_offset                (read_offset),
    .read_ref_group             (read_ref_group),
    .read_last                  (read_last),
    .retired_sum_negated        (retired_sum_negated),
    .retired_reference_variance (retired_reference_variance),
    .retired_dx                 (retired_dx),
    .retired_dy                 (retired_dy),
    .retired_sequence           (retired_sequence)
  );

  // ------------------------------------------------------------------
  // Return check and status
  // ------------------------------------------------------------------

  me_engine_return_check u_return_check (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .scan_en         (scan_en),
    .request_valid   (rreq_valid),
    .request_pair    (rreq_pair),
    .read_phase      (read_phase),
    .return_valid    (return_valid),
    .return_tag_even (return_tag_even),
    .return_tag_odd  (return_tag_odd),
    .return_expected (return_expected),
    .status_clear    (status_clear),
    .status_select   (status_select),
    .sts_data        (sts_data)
  );

  // ------------------------------------------------------------------
  // Lanes and reference queue
  // ------------------------------------------------------------------

  logic [63:0]            select_word;
  logic [REF_GROUP_W-1:0] ref_read_group;
  logic                   ref_read_returned;
  logic [8*LANES-1:0]    reference_pixels;
  logic                  sums_ready;
  logic [15:0]           candidate_sum;
  logic [23:0]           candidate_squares;
  logic [23:0]           cross_sum;

  me_engine_lanes u_lanes (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_odd_first    (read_odd_first),
    .read_offset       (read_offset),
    .read_ref_group    (read_ref_group),
    .read_last         (read_last),
    .return_expected   (return_expected),
    .return_data       (return_data),
    .reference_valid   (reference_valid),
    .select_word       (select_word),
    .ref_read_group    (ref_read_group),
    .ref_read_returned (ref_read_returned),
    .reference_pixels  (reference_pixels),
    .sums_ready        (sums_ready),
    .candidate_sum     (candidate_sum),
    .candidate_squares (candidate_squares),
    .cross_sum         (cross_sum)
  );

  me_engine_ref_queue u_ref_queue (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .reference_valid  (reference_valid),
    .reference_addr   (reference_addr),
    .write_word       (select_word),
    .read_valid       (return_expected),
    .read_group       (ref_read_group),
    .read_returned    (ref_read_returned),
    .reference_pixels (reference_pixels)
  );

  // ------------------------------------------------------------------
  // Normalization and best score
  // ------------------------------------------------------------------

  logic        norm_busy;
  logic        score_valid;
  logic [15:0] score;

  me_engine_norm u_norm (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .scan_en            (scan_en),
    .start              (sums_ready),
    .candidate_sum      (candidate_sum),
    .candidate_squares  (candidate_squares),
    .cross_sum          (cross_sum),
    .reference_sum_negated (retired_sum_negated),
    .reference_variance (retired_reference_variance),
    .busy               (norm_busy),
    .score_valid        (score_valid),
    .score              (score)
  );

  // The sequencer keeps the retired candidate until the next frame end,
  // which comes after its score.
  me_engine_best u_best (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .candidate_pop  (candidate_pop),
    .end_pop        (end_pop),
    .end_slot       (head_data[REF_SLOT_W-1:0]),
    .score_valid    (score_valid),
    .score          (score),
    .score_dx       (retired_dx),
    .score_dy       (retired_dy),
    .score_sequence (retired_sequence),
    .res_valid      (res_valid),
    .res_data       (res_data)
  );

  // A retired candidate is scored before the sequencer replaces it
  assert property (@(posedge clk) disable iff (!engine_rst_n)
    !frame_last || (!norm_busy && !score_valid));

endmodule
