// ------------------------------------------------------------------
// me_xprop_tb.sv
// Control outputs known after reset from an unknown start
// ------------------------------------------------------------------

`timescale 1ns/1ps

module me_xprop_tb;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  localparam real CLK_PERIOD_NS     = 8.474;
  localparam real CTL_PERIOD_NS     = 40.0;
  localparam real RESET_NS          = 200.0;
  localparam int  TIMEOUT_CYCLES    = 6000;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n;
  logic ctl_rst_n;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // The control clock starts off the core clock's edges
  initial begin
    #(3.1);
    forever #(CTL_PERIOD_NS / 2.0) ctl_clk = ~ctl_clk;
  end

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  // Data inputs stay unknown whenever their valid or request is low
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [31:0]  cand_data = 'x;
  logic         px_valid = 1'b0;
  logic         px_ready;
  logic [127:0] px_data = 'x;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  me_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .px_valid   (px_valid),
    .px_ready   (px_ready),
    .px_data    (px_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ------------------------------------------------------------------
  // Control outputs
  // ------------------------------------------------------------------
  // The engines' outputs are taken at their instance ports, which the RTL
  // and the netlist share.
  logic [3:0] engine_credit;
  logic [3:0] engine_result;

  assign engine_credit = {dut.u_engine3.cand_credit, dut.u_engine2.cand_credit,
                          dut.u_engine1.cand_credit, dut.u_engine0.cand_credit};
  assign engine_result = {dut.u_engine3.res_valid, dut.u_engine2.res_valid,
                          dut.u_engine1.res_valid, dut.u_engine0.res_valid};

  int  unknown_count = 0;
  int  core_edges = 0;
  int  control_edges = 0;
  bit  resets_applied = 1'b0;

  task automatic report_unknown(string name, string value, string clock, int edge_number);
    unknown_count++;
    if (unknown_count <= 20)
      $error("%s is %s at %s edge %0d after the resets (%0.3f ns)", name, value, clock, edge_number, $realtime);
  endtask

  // A reset pin falling from its unknown start clears every flop at once,
  // so each clock's first edge after it is checked already.
  always @(posedge clk) begin
    if (resets_applied) begin
      core_edges++;
      if ($isunknown(px_ready))      report_unknown("px_ready", $sformatf("%b", px_ready), "clk", core_edges);
      if ($isunknown(cand_ready))    report_unknown("cand_ready", $sformatf("%b", cand_ready), "clk", core_edges);
      if ($isunknown(res_valid))     report_unknown("res_valid", $sformatf("%b", res_valid), "clk", core_edges);
      if ($isunknown(engine_credit)) report_unknown("engine cand_credit", $sformatf("%b", engine_credit), "clk", core_edges);
      if ($isunknown(engine_result)) report_unknown("engine res_valid", $sformatf("%b", engine_result), "clk", core_edges);
    end
  end

  always @(posedge ctl_clk) begin
    if (resets_applied) begin
      control_edges++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack), "ctl_clk", control_edges);
    end
  end

  // ------------------------------------------------------------------
  // Host accesses
  // ------------------------------------------------------------------
  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge ctl_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    if (reg_ack !== 1'b1)
      $error("register %s of %h not acknowledged", write ? "write" : "read", address);
    read_data = reg_rdata;
    @(negedge ctl_clk);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
  endtask

  // ------------------------------------------------------------------
  // One block of known pixels and one candidate
  // ------------------------------------------------------------------
  localparam int BLOCK_BEATS = 16 + 12 * 80;

  int beats_sent = 0;
  int candidates_sent = 0;
  int results_seen = 0;

  function automatic logic [127:0] beat_value(int index);
    logic [127:0] value;
    for (int word = 0; word < 4; word++)
      value[32 * word +: 32] = 32'(index) * 32'h9E37_79B1 ^ 32'(word) * 32'h85EB_CA77;
    return value;
  endfunction

  always @(posedge clk) begin
    if (px_valid === 1'b1 && px_ready === 1'b1)
      beats_sent++;
    if (cand_valid === 1'b1 && cand_ready === 1'b1)
      candidates_sent++;
    if (res_valid === 1'b1 && res_ready === 1'b1)
      results_seen++;
  end

  always @(negedge clk) begin
    if (resets_applied && rst_n === 1'b1 && beats_sent < BLOCK_BEATS) begin
      px_valid = 1'b1;
      px_data = beat_value(beats_sent);
    end else begin
      px_valid = 1'b0;
      px_data = 'x;
    end
    if (resets_applied && rst_n === 1'b1 && candidates_sent < 1) begin
      cand_valid = 1'b1;
      cand_data = {15'd0, 1'b1, 8'd5, 8'hEF};
    end else begin
      cand_valid = 1'b0;
      cand_data = 'x;
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    logic [31:0] data;
    int          waited;

    // Both resets at their minimum length, from an unknown start
    #1;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    resets_applied = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    // Idle, then the register port and one block through the streams
    repeat (64) @(posedge clk);
    register_access(1'b0, 16'h0000, 'x, data);
    if (data !== 32'h4D45_0100)
      $error("ID reads %h", data);
    register_access(1'b1, 16'h0014, 32'h5A5A_0F0F, data);
    register_access(1'b0, 16'h0014, 'x, data);
    if (data !== 32'h5A5A_0F0F)
      $error("SCRATCH reads %h", data);

    waited = 0;
    while (results_seen == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (results_seen == 0)
      $error("no result after %0d beats and %0d candidates", beats_sent, candidates_sent);
    repeat (200) @(posedge clk);

    $display("xcheck: %0d clk and %0d ctl_clk edges checked, %0d beats, %0d candidate, %0d result %h, %0d unknown",
             core_edges, control_edges, beats_sent, candidates_sent, results_seen, res_data, unknown_count);
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown control outputs", unknown_count);
    $finish;
  end

endmodule
