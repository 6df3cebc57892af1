// ------------------------------------------------------------------
// me_engine_ref_queue.sv
// Reference block queue in one SRAM
// ------------------------------------------------------------------

module me_engine_ref_queue
  import me_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Reference word in the return register
  input  logic                  reference_valid,
  input  logic [REF_ADDR_W-1:0] reference_addr,
  input  logic [63:0]           write_word,

  // Read data in the return register
  input  logic                  read_valid,
  input  logic [REF_ADDR_W-1:0] read_addr,
  input  logic                  read_upper,

  // Reference pixels, three cycles later
  output logic [8*LANES-1:0]    reference_pixels
);

  logic                  memory_enable;
  logic                  memory_write;
  logic [REF_ADDR_W-1:0] memory_addr;
  logic [63:0]           memory_data;
  logic                  read_issued;
  logic                  read_returned;
  logic                  upper_issued;
  logic                  upper_returned;
  logic                  clk_pixels;

  // Memory pins, one cycle after the return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_addr   <= '0;
    end else begin
      memory_enable <= reference_valid || read_valid;
      memory_write  <= reference_valid;
      memory_addr   <= reference_valid ? reference_addr : read_addr;
    end
  end

  // The write word reaches the pins through the engine's select register
  me_sram_256x64 u_memory (
    .clk   (clk),
    .enable(memory_enable),
    .write (memory_write),
    .addr  (memory_addr),
    .wdata (write_word),
    .rdata (memory_data)
  );

  // Read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_returned  <= 1'b0;
      upper_issued   <= 1'b0;
      upper_returned <= 1'b0;
    end else begin
      read_issued    <= read_valid;
      read_returned  <= read_issued;
      upper_issued   <= read_upper;
      upper_returned <= upper_issued;
    end
  end

  // Read data register
  me_clock_gate u_gate_pixels (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gated_clk   (clk_pixels)
  );

  always_ff @(posedge clk_pixels or negedge rst_n) begin
    if (!rst_n) begin
      reference_pixels <= '0;
    end else begin
      reference_pixels <= (8 * LANES)'(memory_data >> (upper_returned ? 8 * LANES : 0));
    end
  end

  // A reference write never meets a reference read
  assert property (@(posedge clk) disable iff (!rst_n)
    !(reference_valid && read_valid));

endmodule
