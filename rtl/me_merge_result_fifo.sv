// ------------------------------------------------------------------
// me_merge_result_fifo.sv
// Eight-entry queue of one engine's block results
// ------------------------------------------------------------------

module me_merge_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,

  input  logic        pop,
  output logic        not_empty,
  output logic [63:0] head_data
);

  // The head of the queue is a register of its own, so that the merge reads
  // it without a select in front. Seven ring entries and the head hold
  // eight results.
  localparam int RING = 7;

  logic [RING-1:0][63:0] entries;
  logic [2:0]            write_index;
  logic [2:0]            read_index;
  logic [2:0]            ring_count;
  logic                  head_valid;
  logic                  head_load;
  logic                  head_from_ring;
  logic                  ring_push;
  logic                  head_clk;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(RING - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // ================================================================
  // Head register
  // ================================================================

  assign head_from_ring = (ring_count != 3'd0);
  assign head_load      = (~head_valid | pop) & (head_from_ring | push);
  assign ring_push      = push & ~(head_load & ~head_from_ring);

  // Clock gates stay open in reset, so that gated registers clear from any
  // start state in simulation as in silicon.
  me_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_from_ring) begin
      head_data <= entries[read_index];
    end else begin
      head_data <= push_data;
    end
  end

  assign not_empty = head_valid;

  // ================================================================
  // Ring entries
  // ================================================================

  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] entry;

    assign entry_load = ring_push & (write_index == 3'(i));

    me_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_data;
      end
    end

    assign entries[i] = entry;
  end

  // ================================================================
  // Pointers
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      ring_count  <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (ring_push) begin
        write_index <= next_index(write_index);
      end
      if (head_load && head_from_ring) begin
        read_index <= next_index(read_index);
      end
      ring_count <= ring_count + 3'(ring_push) - 3'(head_load & head_from_ring);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  // Eight blocks at most are in flight, so an engine result always fits
  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) push |-> !(head_valid && ring_count == 3'(RING))
  );

  no_underflow : assert property (
    @(posedge clk) disable iff (!rst_n) pop |-> head_valid
  );

endmodule
