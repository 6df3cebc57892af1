// ------------------------------------------------------------------
// me_engine_ref_queue.sv
// Reference block queue in one SRAM
// ------------------------------------------------------------------

module me_engine_ref_queue
  import me_pkg::*;
#(
  localparam int REF_GROUP_W = REF_ADDR_W + $clog2(8 / LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Reference word in the return register
  input  logic                   reference_valid,
  input  logic [REF_ADDR_W-1:0]  reference_addr,
  input  logic [63:0]            write_word,

  // Read data in the return register, and its lane group
  input  logic                   read_valid,
  input  logic [REF_GROUP_W-1:0] read_group,

  // Memory data of that read two cycles later, pixels three cycles later
  input  logic                   read_returned,
  output logic [8*LANES-1:0]     reference_pixels
);

  logic                  memory_enable;
  logic                  memory_write;
  logic [REF_ADDR_W-1:0] memory_addr;
  logic [63:0]           memory_data;
  logic [8*LANES-1:0]    memory_pixels;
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
      memory_addr   <= reference_valid ? reference_addr : read_group[REF_GROUP_W-1 -: REF_ADDR_W];
    end
  end

  // The write word reaches the pins through the engine's select register
  me_sram_256x64 u_memory (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  (write_word),
    .rdata  (memory_data)
  );

  // Lane group within the word
  if (LANES < 8) begin : g_group
    localparam int GROUP_W = REF_GROUP_W - REF_ADDR_W;

    logic [GROUP_W-1:0] group_issued;
    logic [GROUP_W-1:0] group_returned;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_issued   <= '0;
        group_returned <= '0;
      end else begin
        group_issued   <= read_group[GROUP_W-1:0];
        group_returned <= group_issued;
      end
    end

    assign memory_pixels = (8 * LANES)'(memory_data >> (8 * LANES * int'(group_returned)));
  end else begin : g_word
    assign memory_pixels = memory_data;
  end

  // Read data register. Its clock gate stays open in reset, so that the
  // register is cleared even where the reset falls before the first clock
  // edge.
  me_clock_gate u_gate_pixels (
    .clk         (clk),
    .enable      (read_returned || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pixels)
  );

  always_ff @(posedge clk_pixels or negedge rst_n) begin
    if (!rst_n) begin
      reference_pixels <= '0;
    end else begin
      reference_pixels <= memory_pixels;
    end
  end

  // A reference write never meets a reference read
  assert property (@(posedge clk) disable iff (!rst_n)
    !(reference_valid && read_valid));

endmodule
