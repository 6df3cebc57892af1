// ------------------------------------------------------------------
// me_engine_ports.sv
// Engine port input and output registers
// ------------------------------------------------------------------

module me_engine_ports
  import me_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Input pins
  input  logic [1:0]             cfg_engine_id,
  input  logic [PHASE_W-1:0]     xb_phase,
  input  logic [1:0]             rret_valid,
  input  logic [TAG_W-1:0]       rret_tag_even,
  input  logic [TAG_W-1:0]       rret_tag_odd,
  input  logic [127:0]           rret_data,
  input  logic                   rret_ref_valid,
  input  logic [REF_ADDR_W-1:0]  rret_ref_addr,
  input  logic                   cand_valid,
  input  logic [CAND_KIND_W-1:0] cand_kind,
  input  logic [CAND_W-1:0]      cand_data,
  input  logic [3:0]             sts_sel,

  // Registered inputs
  output logic [1:0]             engine_id,
  output logic [PHASE_W-1:0]     phase,
  output logic [1:0]             return_valid,
  output logic [TAG_W-1:0]       return_tag_even,
  output logic [TAG_W-1:0]       return_tag_odd,
  output logic [127:0]           return_data,
  output logic                   reference_valid,
  output logic [REF_ADDR_W-1:0]  reference_addr,
  output logic                   entry_valid,
  output logic [CAND_KIND_W-1:0] entry_kind,
  output logic [CAND_W-1:0]      entry_data,
  output logic [3:0]             status_select,

  // Read formed this cycle
  input  logic                   read_valid,
  input  logic [1:0]             read_pair,
  input  logic [BANK_ADDR_W-1:0] read_addr_even,
  input  logic [BANK_ADDR_W-1:0] read_addr_odd,
  input  logic                   entry_pop,

  // Output pins
  output logic                   rreq_valid,
  output logic [BANK_ADDR_W-1:0] rreq_addr_even,
  output logic [BANK_ADDR_W-1:0] rreq_addr_odd,
  output logic [1:0]             rreq_pair,
  output logic                   cand_credit
);

  logic clk_request;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_id       <= '0;
      phase           <= '0;
      return_valid    <= '0;
      return_tag_even <= '0;
      return_tag_odd  <= '0;
      return_data     <= '0;
      reference_valid <= 1'b0;
      reference_addr  <= '0;
      entry_valid     <= 1'b0;
      entry_kind      <= '0;
      entry_data      <= '0;
      status_select   <= '0;
    end else begin
      engine_id       <= cfg_engine_id;
      phase           <= xb_phase;
      return_valid    <= rret_valid;
      return_tag_even <= rret_tag_even;
      return_tag_odd  <= rret_tag_odd;
      return_data     <= rret_data;
      reference_valid <= rret_ref_valid;
      reference_addr  <= rret_ref_addr;
      entry_valid     <= cand_valid;
      entry_kind      <= cand_kind;
      entry_data      <= cand_data;
      status_select   <= sts_sel;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rreq_valid  <= 1'b0;
      cand_credit <= 1'b0;
    end else begin
      rreq_valid  <= read_valid;
      cand_credit <= entry_pop;
    end
  end

  // Request fields hold between reads. Like every clock gate of the
  // engine, this one stays open in reset, so that the register is cleared
  // even where the reset falls before the first clock edge.
  me_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      rreq_addr_even <= '0;
      rreq_addr_odd  <= '0;
      rreq_pair      <= '0;
    end else begin
      rreq_addr_even <= read_addr_even;
      rreq_addr_odd  <= read_addr_odd;
      rreq_pair      <= read_pair;
    end
  end

endmodule
