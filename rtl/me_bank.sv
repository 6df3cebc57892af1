// ------------------------------------------------------------------
// me_bank.sv
// Window bank with its select and data register
// ------------------------------------------------------------------

module me_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Bank select, all registered one cycle ahead
  input  logic [3:0]       read_select,
  input  logic [3:0][8:0]  station_addr,
  input  logic             read_enable,
  input  logic             write_grant,
  input  logic [8:0]       write_addr,
  input  logic [63:0]      write_data,
  input  logic [3:0]       phase,

  // Bank data register
  output logic [63:0]      data,
  output logic             data_valid,
  output logic [3:0]       data_phase
);

  logic        sram_enable;
  logic [8:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic        read_valid;
  logic [3:0]  read_phase;
  logic        data_clk;

  // ================================================================
  // Select at the pins
  // ================================================================

  // The selects are one-hot and exclusive with the grant, so a plain
  // and-or keeps this long-wire cycle free of other logic.
  always_comb begin
    sram_addr = {9{write_grant}} & write_addr;
    for (int e = 0; e < 4; e++) begin
      sram_addr = sram_addr | ({9{read_select[e]}} & station_addr[e]);
    end
  end

  assign sram_enable = read_enable | write_grant;

  me_sram_512x64 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (write_grant),
    .addr   (sram_addr),
    .wdata  (write_data),
    .rdata  (sram_rdata)
  );

  // ================================================================
  // Read marker during the memory cycle
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_phase <= '0;
    end else begin
      read_valid <= read_enable;
      read_phase <= phase;
    end
  end

  // ================================================================
  // Data register at the pins
  // ================================================================

  // Clock gates stay open in reset, so that gated registers clear from any
  // start state in simulation as in silicon.
  me_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= sram_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_phase <= '0;
    end else begin
      data_valid <= read_valid;
      data_phase <= read_phase;
    end
  end

endmodule
