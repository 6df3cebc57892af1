// ------------------------------------------------------------------
// me_xbar_return_station.sv
// Pair select and return register of one engine
// ------------------------------------------------------------------

module me_xbar_return_station (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        engine_id,
  input  logic [1:0]        request_rotation,

  // Bank data registers
  input  logic [7:0][63:0]  bank_data,
  input  logic [7:0]        bank_valid,
  input  logic [7:0][3:0]   bank_phase,

  // Read data of this engine in the select cycle
  input  logic              return_busy,

  // Reference word offered in the select cycle
  input  logic              take_ref,
  input  logic [63:0]       ref_data,
  input  logic [7:0]        ref_addr,

  // Return register
  output logic [1:0]        rret_valid,
  output logic [6:0]        rret_tag_even,
  output logic [6:0]        rret_tag_odd,
  output logic [127:0]      rret_data,
  output logic              rret_ref_valid,
  output logic [7:0]        rret_ref_addr
);

  logic [1:0]   pair;
  logic [127:0] pair_data;
  logic [127:0] data_next;
  logic [1:0]   valid_next;
  logic [6:0]   tag_even_next;
  logic [6:0]   tag_odd_next;
  logic         data_load;
  logic         data_clk;

  // ================================================================
  // Pair of the read now in the bank data registers
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      pair <= engine_id + request_rotation;
    end
  end

  // ================================================================
  // Pair select or reference word
  // ================================================================

  // A reference word only takes a cycle whose pair select carries no read
  // of this engine, so the valid bits need no masking.
  assign pair_data     = {bank_data[{pair, 1'b1}], bank_data[{pair, 1'b0}]};
  assign data_next     = {pair_data[127:64], take_ref ? ref_data : pair_data[63:0]};
  assign valid_next    = {bank_valid[{pair, 1'b1}], bank_valid[{pair, 1'b0}]};
  assign tag_even_next = {pair, 1'b0, bank_phase[{pair, 1'b0}]};
  assign tag_odd_next  = {pair, 1'b1, bank_phase[{pair, 1'b1}]};

  // ================================================================
  // Return register
  // ================================================================

  assign data_load = return_busy | take_ref;

  // Clock gates stay open in reset, so that gated registers clear from any
  // start state in simulation as in silicon.
  me_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rret_data <= '0;
    end else begin
      rret_data <= data_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rret_valid     <= '0;
      rret_tag_even  <= '0;
      rret_tag_odd   <= '0;
      rret_ref_valid <= 1'b0;
      rret_ref_addr  <= '0;
    end else begin
      rret_valid     <= valid_next;
      rret_tag_even  <= tag_even_next;
      rret_tag_odd   <= tag_odd_next;
      rret_ref_valid <= take_ref;
      rret_ref_addr  <= ref_addr;
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  reference_in_free_cycle : assert property (
    @(posedge clk) disable iff (!rst_n) take_ref |-> valid_next == 2'b00 && !return_busy
  );

endmodule
