// ------------------------------------------------------------------
// me_core_regs.sv
// Core-side registers behind the register port
// ------------------------------------------------------------------

module me_core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the register port
  input  logic             core_req,
  input  logic             core_we,
  input  logic [15:0]      core_addr,
  input  logic [31:0]      core_wdata,
  output logic             core_done,
  output logic [31:0]      core_rdata,

  // Registers and counters
  output logic [15:0]      blocks_per_row,
  output logic             status_clear,
  input  logic [31:0]      blocks_done,
  input  logic [31:0]      candidates_in,

  // Engine status words
  output logic [3:0]       sts_sel,
  input  logic [3:0][15:0] sts_data
);

  localparam logic [15:0] ADDR_CONTROL        = 16'h0004;
  localparam logic [15:0] ADDR_BLOCKS_PER_ROW = 16'h0010;
  localparam logic [15:0] ADDR_SCRATCH        = 16'h0014;
  localparam logic [15:0] ADDR_BLOCKS_DONE    = 16'h0018;
  localparam logic [15:0] ADDR_CANDIDATES_IN  = 16'h001C;
  localparam logic [7:0]  PAGE_STATUS         = 8'h01;

  // The engine status word is valid two cycles after sts_sel changes;
  // one more cycle covers the wire back from the engine.
  localparam logic [2:0]  CAPTURE_CYCLE       = 3'd4;

  logic        access_busy;
  logic [2:0]  access_cycle;
  logic        capture;
  logic        status_access;
  logic [31:0] read_value;
  logic        write_blocks_per_row;
  logic        write_scratch;
  logic [31:0] scratch;
  logic        row_clk;
  logic        scratch_clk;
  logic        rdata_clk;

  // ================================================================
  // Access timing
  // ================================================================

  assign capture = access_busy & (access_cycle == CAPTURE_CYCLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy  <= 1'b0;
      access_cycle <= '0;
      core_done    <= 1'b0;
    end else begin
      core_done <= capture;
      if (core_req) begin
        access_busy  <= 1'b1;
        access_cycle <= 3'd1;
      end else if (capture) begin
        access_busy <= 1'b0;
      end else if (access_busy) begin
        access_cycle <= access_cycle + 3'd1;
      end
    end
  end

  // ================================================================
  // Writes
  // ================================================================

  assign status_clear         = core_req & core_we & (core_addr == ADDR_CONTROL) & core_wdata[0];
  assign write_blocks_per_row = core_req & core_we & (core_addr == ADDR_BLOCKS_PER_ROW);
  assign write_scratch        = core_req & core_we & (core_addr == ADDR_SCRATCH);

  // Clock gates stay open in reset, so that gated registers clear from any
  // start state in simulation as in silicon.
  me_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (write_blocks_per_row | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_per_row <= 16'd120;
    end else begin
      blocks_per_row <= core_wdata[15:0];
    end
  end

  me_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= core_wdata;
    end
  end

  // ================================================================
  // Engine status select
  // ================================================================

  assign status_access = (core_addr[15:8] == PAGE_STATUS) & (core_addr[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_sel <= '0;
    end else if (core_req && status_access) begin
      sts_sel <= core_addr[5:2];
    end
  end

  // ================================================================
  // Reads
  // ================================================================

  always_comb begin
    read_value = '0;
    if (status_access) begin
      read_value = {16'd0, sts_data[core_addr[7:6]]};
    end
    case (core_addr)
      ADDR_BLOCKS_PER_ROW : read_value = {16'd0, blocks_per_row};
      ADDR_SCRATCH        : read_value = scratch;
      ADDR_BLOCKS_DONE    : read_value = blocks_done;
      ADDR_CANDIDATES_IN  : read_value = candidates_in;
      default             : ;
    endcase
  end

  me_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (capture | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else begin
      core_rdata <= core_we ? 32'd0 : read_value;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  no_overlapping_access : assert property (
    @(posedge clk) disable iff (!rst_n) core_req |-> !access_busy
  );

endmodule
