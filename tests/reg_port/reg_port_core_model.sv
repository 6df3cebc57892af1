// ------------------------------------------------------------------
// reg_port_core_model.sv
// Behavioural core register block for the port testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reg_port_core_model (
  input  logic        clk,
  input  logic        rst_n,
  input  int          delay_select,
  input  logic        core_req,
  input  logic        core_we,
  input  logic [15:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata
);

  localparam logic [15:0] ADDR_BLOCKS  = 16'h0010;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0014;

  logic [31:0] scratch;
  logic [15:0] blocks_per_row;
  logic        pending;
  int          countdown;
  int          delay;

  function automatic logic [31:0] read_value(input logic [15:0] addr);
    if (addr == ADDR_SCRATCH) begin
      return scratch;
    end
    if (addr == ADDR_BLOCKS) begin
      return {16'd0, blocks_per_row};
    end
    return 32'd0;
  endfunction

  // Answer after 1 to 16 cycles; 0 picks a random delay per access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      countdown  <= 0;
      core_done  <= 1'b0;
      core_rdata <= 32'd0;
    end else begin
      core_done <= 1'b0;
      if (core_req) begin
        delay = (delay_select == 0) ? $urandom_range(1, 16) : delay_select;
        if (delay == 1) begin
          core_done  <= 1'b1;
          core_rdata <= read_value(core_addr);
        end else begin
          pending   <= 1'b1;
          countdown <= delay - 2;
        end
      end else if (pending) begin
        if (countdown == 0) begin
          pending    <= 1'b0;
          core_done  <= 1'b1;
          core_rdata <= read_value(core_addr);
        end else begin
          countdown <= countdown - 1;
        end
      end
    end
  end

  // A write takes effect whole, at the edge that samples core_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch        <= 32'd0;
      blocks_per_row <= 16'd120;
    end else if (core_done && core_we) begin
      if (core_addr == ADDR_SCRATCH) begin
        scratch <= core_wdata;
      end
      if (core_addr == ADDR_BLOCKS) begin
        blocks_per_row <= core_wdata[15:0];
      end
    end
  end

endmodule
