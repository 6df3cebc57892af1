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

  logic [7:0][63:0] entries;
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [3:0]       count;

  // ================================================================
  // Entries
  // ================================================================

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] entry;

    assign entry_load = push & (write_index == 3'(i));

    // Clock gates stay open in reset, so that gated registers clear from any
    // start state in simulation as in silicon.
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

  assign head_data = entries[read_index];
  assign not_empty = (count != 4'd0);

  // ================================================================
  // Pointers
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  // Eight blocks at most are in flight, so an engine result always fits
  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) push |-> count != 4'd8
  );

  no_underflow : assert property (
    @(posedge clk) disable iff (!rst_n) pop |-> count != 4'd0
  );

endmodule
