// ------------------------------------------------------------------
// me_loader_pair_queue.sv
// Two-beat window write queue of one pair
// ------------------------------------------------------------------

module me_loader_pair_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beats from the pixel input register
  input  logic         push,
  input  logic [8:0]   push_addr,
  input  logic [127:0] push_data,
  input  logic         push_strip_end,
  output logic         has_space,
  output logic         has_space_next,

  // Head at the bank select
  input  logic         pop,
  output logic         write_pending_next,
  output logic [8:0]   head_addr,
  output logic [127:0] head_data,
  output logic         strip_end_written
);

  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         head_strip_end;
  logic [8:0]   tail_addr;
  logic [127:0] tail_data;
  logic         tail_strip_end;
  logic         head_load;
  logic         head_from_tail;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  // ================================================================
  // Occupancy
  // ================================================================

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  assign has_space      = (count != 2'd2);
  assign has_space_next = (count_next != 2'd2);

  // The grant is registered, so a beat pushed in this cycle waits one
  // extra cycle before it can be written.
  assign write_pending_next = (count == 2'd2) | ((count == 2'd1) & ~pop);

  assign strip_end_written = pop & head_strip_end;

  // ================================================================
  // Entries
  // ================================================================

  assign head_from_tail = pop & (count == 2'd2);
  assign head_load      = head_from_tail | (push & ((count == 2'd0) | ((count == 2'd1) & pop)));
  assign tail_load      = push & ~pop & (count == 2'd1);

  // The head takes the tail exactly when the queue is full, since no push
  // meets a full queue. Selecting by the count alone keeps the late grant
  // off the 138 data selects; it only opens the clock gate.

  // Clock gates stay open in reset, so that gated registers clear from any
  // start state in simulation as in silicon.
  me_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  me_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_addr      <= '0;
      head_data      <= '0;
      head_strip_end <= 1'b0;
    end else if (count == 2'd2) begin
      head_addr      <= tail_addr;
      head_data      <= tail_data;
      head_strip_end <= tail_strip_end;
    end else begin
      head_addr      <= push_addr;
      head_data      <= push_data;
      head_strip_end <= push_strip_end;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_addr      <= '0;
      tail_data      <= '0;
      tail_strip_end <= 1'b0;
    end else begin
      tail_addr      <= push_addr;
      tail_data      <= push_data;
      tail_strip_end <= push_strip_end;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) push |-> count != 2'd2
  );

  no_underflow : assert property (
    @(posedge clk) disable iff (!rst_n) pop |-> count != 2'd0
  );

endmodule
