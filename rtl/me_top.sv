// ------------------------------------------------------------------
// me_top.sv
// Motion estimator top level
// ------------------------------------------------------------------

module me_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // Candidate stream
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [31:0]  cand_data,

  // Pixel stream
  input  logic         px_valid,
  output logic         px_ready,
  input  logic [127:0] px_data,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // Register port
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic                core_rst_n;

  // Engine ports
  logic [3:0]          engine_rreq_valid;
  logic [3:0][8:0]     engine_rreq_addr_even;
  logic [3:0][8:0]     engine_rreq_addr_odd;
  logic [3:0][1:0]     engine_rreq_pair;
  logic [3:0][1:0]     engine_rret_valid;
  logic [3:0][6:0]     engine_rret_tag_even;
  logic [3:0][6:0]     engine_rret_tag_odd;
  logic [3:0][127:0]   engine_rret_data;
  logic [3:0]          engine_rret_ref_valid;
  logic [3:0][7:0]     engine_rret_ref_addr;
  logic [3:0]          engine_cand_valid;
  logic [1:0]          engine_cand_kind;
  logic [47:0]         engine_cand_data;
  logic [3:0]          engine_cand_credit;
  logic [3:0]          engine_res_valid;
  logic [3:0][66:0]    engine_res_data;
  logic [3:0]          sts_sel;
  logic [3:0][15:0]    engine_sts_data;
  logic [3:0]          xb_phase;

  // Window writes
  logic [3:0]          write_pending_next;
  logic [3:0][8:0]     write_addr;
  logic [3:0][127:0]   write_data;
  logic [3:0]          write_grant;

  // Reference staging
  logic                ref_beat_write;
  logic                ref_beat_last;
  logic [127:0]        ref_beat_data;
  logic [2:0]          ref_block_slot;
  logic                staging_has_room;
  logic                staging_has_room_next;
  logic                ref_written;
  logic [3:0]          return_busy_early;
  logic [3:0]          take_ref;
  logic [63:0]         offer_data;
  logic [7:0]          offer_addr;

  // Statistics, dispatch and merge
  logic                stats_word_valid;
  logic                stats_word_first;
  logic                stats_word_last;
  logic [15:0]         stats_word;
  logic                stats_valid;
  logic [15:0]         stats_sum;
  logic [31:0]         stats_variance;
  logic [3:0]          ready_count;
  logic [2:0]          dispatch_block;
  logic [4:0]          dispatch_base_slot;
  logic [3:0]          finished_count;
  logic                candidate_accepted;
  logic [31:0]         blocks_done;
  logic [31:0]         candidates_in;
  logic [15:0]         blocks_per_row;
  logic                status_clear;

  // Register port, core side
  logic                core_req;
  logic                core_we;
  logic [15:0]         core_addr;
  logic [31:0]         core_wdata;
  logic                core_done;
  logic [31:0]         core_rdata;

  // Scan chains are stitched in the flow; the candidate word's upper bits
  // and the control-clock chain input have no reader in RTL.
  logic                unused_inputs;

  assign unused_inputs = ^{cand_data[31:17], scan_in[8]};

  // ================================================================
  // Core reset
  // ================================================================

  me_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ================================================================
  // Register port and core registers
  // ================================================================

  me_reg_port u_reg_port (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  me_core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_req       (core_req),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .blocks_per_row (blocks_per_row),
    .status_clear   (status_clear),
    .blocks_done    (blocks_done),
    .candidates_in  (candidates_in),
    .sts_sel        (sts_sel),
    .sts_data       (engine_sts_data)
  );

  // ================================================================
  // Loader, reference staging and statistics
  // ================================================================

  me_loader u_loader (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .px_valid              (px_valid),
    .px_ready              (px_ready),
    .px_data               (px_data),
    .blocks_per_row        (blocks_per_row),
    .finished_count        (finished_count),
    .write_pending_next    (write_pending_next),
    .write_addr            (write_addr),
    .write_data            (write_data),
    .write_grant           (write_grant),
    .ref_beat_write        (ref_beat_write),
    .ref_beat_last         (ref_beat_last),
    .ref_beat_data         (ref_beat_data),
    .ref_block_slot        (ref_block_slot),
    .staging_has_room      (staging_has_room),
    .staging_has_room_next (staging_has_room_next),
    .ref_written           (ref_written),
    .ready_count           (ready_count),
    .dispatch_block        (dispatch_block),
    .dispatch_base_slot    (dispatch_base_slot)
  );

  me_ref_staging u_ref_staging (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .beat_write        (ref_beat_write),
    .beat_last         (ref_beat_last),
    .beat_data         (ref_beat_data),
    .block_slot        (ref_block_slot),
    .has_room          (staging_has_room),
    .has_room_next     (staging_has_room_next),
    .return_busy_early (return_busy_early),
    .take_ref          (take_ref),
    .offer_data        (offer_data),
    .offer_addr        (offer_addr),
    .stats_valid       (stats_word_valid),
    .stats_first       (stats_word_first),
    .stats_last        (stats_word_last),
    .stats_word        (stats_word),
    .ref_written       (ref_written)
  );

  me_ref_stats u_ref_stats (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .word_valid     (stats_word_valid),
    .word_first     (stats_word_first),
    .word_last      (stats_word_last),
    .word_data      (stats_word),
    .stats_valid    (stats_valid),
    .stats_sum      (stats_sum),
    .stats_variance (stats_variance)
  );

  // ================================================================
  // Banks and read crossbar
  // ================================================================

  me_xbar u_xbar (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .xb_phase           (xb_phase),
    .rreq_valid         (engine_rreq_valid),
    .rreq_addr_even     (engine_rreq_addr_even),
    .rreq_addr_odd      (engine_rreq_addr_odd),
    .rreq_pair          (engine_rreq_pair),
    .rret_valid         (engine_rret_valid),
    .rret_tag_even      (engine_rret_tag_even),
    .rret_tag_odd       (engine_rret_tag_odd),
    .rret_data          (engine_rret_data),
    .rret_ref_valid     (engine_rret_ref_valid),
    .rret_ref_addr      (engine_rret_ref_addr),
    .write_pending_next (write_pending_next),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_grant        (write_grant),
    .return_busy_early  (return_busy_early),
    .take_ref           (take_ref),
    .ref_data           (offer_data),
    .ref_addr           (offer_addr)
  );

  // ================================================================
  // Dispatcher and merge
  // ================================================================

  me_dispatcher u_dispatcher (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cand_valid         (cand_valid),
    .cand_ready         (cand_ready),
    .cand_data          (cand_data[16:0]),
    .candidate_accepted (candidate_accepted),
    .ready_count        (ready_count),
    .dispatch_block     (dispatch_block),
    .dispatch_base_slot (dispatch_base_slot),
    .stats_valid        (stats_valid),
    .stats_sum          (stats_sum),
    .stats_variance     (stats_variance),
    .finished_count     (finished_count),
    .status_clear       (status_clear),
    .engine_cand_valid  (engine_cand_valid),
    .engine_cand_kind   (engine_cand_kind),
    .engine_cand_data   (engine_cand_data),
    .engine_cand_credit (engine_cand_credit)
  );

  me_merge u_merge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .engine_res_valid   (engine_res_valid),
    .engine_res_data    (engine_res_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .candidate_accepted (candidate_accepted),
    .finished_count     (finished_count),
    .blocks_done        (blocks_done),
    .candidates_in      (candidates_in)
  );

  // ================================================================
  // Engines
  // ================================================================

  me_engine u_engine0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .cfg_engine_id  (2'd0),
    .xb_phase       (xb_phase),
    .rreq_valid     (engine_rreq_valid[0]),
    .rreq_addr_even (engine_rreq_addr_even[0]),
    .rreq_addr_odd  (engine_rreq_addr_odd[0]),
    .rreq_pair      (engine_rreq_pair[0]),
    .rret_valid     (engine_rret_valid[0]),
    .rret_tag_even  (engine_rret_tag_even[0]),
    .rret_tag_odd   (engine_rret_tag_odd[0]),
    .rret_data      (engine_rret_data[0]),
    .rret_ref_valid (engine_rret_ref_valid[0]),
    .rret_ref_addr  (engine_rret_ref_addr[0]),
    .cand_valid     (engine_cand_valid[0]),
    .cand_kind      (engine_cand_kind),
    .cand_data      (engine_cand_data),
    .cand_credit    (engine_cand_credit[0]),
    .res_valid      (engine_res_valid[0]),
    .res_data       (engine_res_data[0]),
    .sts_sel        (sts_sel),
    .sts_data       (engine_sts_data[0])
  );

  me_engine u_engine1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .cfg_engine_id  (2'd1),
    .xb_phase       (xb_phase),
    .rreq_valid     (engine_rreq_valid[1]),
    .rreq_addr_even (engine_rreq_addr_even[1]),
    .rreq_addr_odd  (engine_rreq_addr_odd[1]),
    .rreq_pair      (engine_rreq_pair[1]),
    .rret_valid     (engine_rret_valid[1]),
    .rret_tag_even  (engine_rret_tag_even[1]),
    .rret_tag_odd   (engine_rret_tag_odd[1]),
    .rret_data      (engine_rret_data[1]),
    .rret_ref_valid (engine_rret_ref_valid[1]),
    .rret_ref_addr  (engine_rret_ref_addr[1]),
    .cand_valid     (engine_cand_valid[1]),
    .cand_kind      (engine_cand_kind),
    .cand_data      (engine_cand_data),
    .cand_credit    (engine_cand_credit[1]),
    .res_valid      (engine_res_valid[1]),
    .res_data       (engine_res_data[1]),
    .sts_sel        (sts_sel),
    .sts_data       (engine_sts_data[1])
  );

  me_engine u_engine2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .cfg_engine_id  (2'd2),
    .xb_phase       (xb_phase),
    .rreq_valid     (engine_rreq_valid[2]),
    .rreq_addr_even (engine_rreq_addr_even[2]),
    .rreq_addr_odd  (engine_rreq_addr_odd[2]),
    .rreq_pair      (engine_rreq_pair[2]),
    .rret_valid     (engine_rret_valid[2]),
    .rret_tag_even  (engine_rret_tag_even[2]),
    .rret_tag_odd   (engine_rret_tag_odd[2]),
    .rret_data      (engine_rret_data[2]),
    .rret_ref_valid (engine_rret_ref_valid[2]),
    .rret_ref_addr  (engine_rret_ref_addr[2]),
    .cand_valid     (engine_cand_valid[2]),
    .cand_kind      (engine_cand_kind),
    .cand_data      (engine_cand_data),
    .cand_credit    (engine_cand_credit[2]),
    .res_valid      (engine_res_valid[2]),
    .res_data       (engine_res_data[2]),
    .sts_sel        (sts_sel),
    .sts_data       (engine_sts_data[2])
  );

  me_engine u_engine3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .cfg_engine_id  (2'd3),
    .xb_phase       (xb_phase),
    .rreq_valid     (engine_rreq_valid[3]),
    .rreq_addr_even (engine_rreq_addr_even[3]),
    .rreq_addr_odd  (engine_rreq_addr_odd[3]),
    .rreq_pair      (engine_rreq_pair[3]),
    .rret_valid     (engine_rret_valid[3]),
    .rret_tag_even  (engine_rret_tag_even[3]),
    .rret_tag_odd   (engine_rret_tag_odd[3]),
    .rret_data      (engine_rret_data[3]),
    .rret_ref_valid (engine_rret_ref_valid[3]),
    .rret_ref_addr  (engine_rret_ref_addr[3]),
    .cand_valid     (engine_cand_valid[3]),
    .cand_kind      (engine_cand_kind),
    .cand_data      (engine_cand_data),
    .cand_credit    (engine_cand_credit[3]),
    .res_valid      (engine_res_valid[3]),
    .res_data       (engine_res_data[3]),
    .sts_sel        (sts_sel),
    .sts_data       (engine_sts_data[3])
  );

  // The control-clock chain is stitched in the flow
  assign scan_out[8] = 1'b0;

endmodule
