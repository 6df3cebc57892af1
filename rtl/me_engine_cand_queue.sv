// ------------------------------------------------------------------
// me_engine_cand_queue.sv
// Candidate, header and end-of-block queue
// ------------------------------------------------------------------

module me_engine_cand_queue
  import me_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Entry from the port register
  input  logic                   entry_valid,
  input  logic [CAND_KIND_W-1:0] entry_kind,
  input  logic [CAND_W-1:0]      entry_data,

  // Candidates leave only at a frame end
  input  logic                   frame_last,

  // Head of the queue
  output logic [CAND_W-1:0]      head_data,
  output logic                   candidate_pop,
  output logic                   header_pop,
  output logic                   end_pop,
  output logic                   entry_pop,

  // Status clear takes no entry
  output logic                   status_clear
);

  localparam int                     POINTER_W  = $clog2(CAND_QUEUE);
  localparam logic [CAND_KIND_W-1:0] KIND_CLEAR = 2'd3;

  logic [CAND_KIND_W-1:0] kinds       [CAND_QUEUE];
  logic [CAND_W-1:0]      entries     [CAND_QUEUE];
  logic [POINTER_W-1:0]   write_index;
  logic [POINTER_W-1:0]   read_index;
  logic [POINTER_W:0]     fill;
  logic                   head_valid;
  logic [CAND_KIND_W-1:0] head_kind;
  logic                   entry_write;

  assign status_clear = entry_valid && entry_kind == KIND_CLEAR;
  assign entry_write  = entry_valid && entry_kind != KIND_CLEAR;

  // Head decode
  assign head_valid    = fill != '0;
  assign head_kind     = kinds[read_index];
  assign head_data     = entries[read_index];
  assign candidate_pop = head_valid && head_kind == KIND_CAND && frame_last;
  assign header_pop    = head_valid && head_kind == KIND_HEADER;
  assign end_pop       = head_valid && head_kind == KIND_END;
  assign entry_pop     = candidate_pop || header_pop || end_pop;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      if (entry_write) begin
        write_index <= write_index + 1'b1;
      end
      if (entry_pop) begin
        read_index <= read_index + 1'b1;
      end
      fill <= fill + (POINTER_W + 1)'(entry_write) - (POINTER_W + 1)'(entry_pop);
    end
  end

  // Entry storage
  for (genvar slot = 0; slot < CAND_QUEUE; slot++) begin : g_entry
    logic                   clk_entry;
    logic                   write_entry;
    logic [CAND_KIND_W-1:0] kind;
    logic [CAND_W-1:0]      data;

    assign write_entry = entry_write && write_index == POINTER_W'(slot);

    // Clock gates stay open in reset, so that every gated register sees the
    // reset even where the reset falls before the first clock edge.
    me_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write_entry || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        kind <= '0;
        data <= '0;
      end else begin
        kind <= entry_kind;
        data <= entry_data;
      end
    end

    assign kinds[slot]   = kind;
    assign entries[slot] = data;
  end

  // Credit protocol keeps the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n)
    !entry_write || fill != (POINTER_W + 1)'(CAND_QUEUE));

endmodule
