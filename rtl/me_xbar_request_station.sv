// ------------------------------------------------------------------
// me_xbar_request_station.sv
// Read request register of one engine
// ------------------------------------------------------------------

module me_xbar_request_station (
  input  logic       clk,
  input  logic       rst_n,

  // Engine request
  input  logic       rreq_valid,
  input  logic [8:0] rreq_addr_even,
  input  logic [8:0] rreq_addr_odd,
  input  logic [1:0] rreq_pair,

  // Pair that this engine owns in the station cycle
  input  logic [1:0] scheduled_pair,

  // Station towards the bank selects
  output logic       station_valid,
  output logic [8:0] station_addr_even,
  output logic [8:0] station_addr_odd,

  // Read data on the way back, one and two cycles after the station
  output logic       return_busy_early,
  output logic       return_busy
);

  logic [1:0] station_pair;

  // ================================================================
  // Station register
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_valid     <= 1'b0;
      station_addr_even <= '0;
      station_addr_odd  <= '0;
      station_pair      <= '0;
    end else begin
      station_valid     <= rreq_valid;
      station_addr_even <= rreq_addr_even;
      station_addr_odd  <= rreq_addr_odd;
      station_pair      <= rreq_pair;
    end
  end

  // ================================================================
  // Return slot tracking
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_busy_early <= 1'b0;
      return_busy       <= 1'b0;
    end else begin
      return_busy_early <= station_valid;
      return_busy       <= return_busy_early;
    end
  end

  // ================================================================
  // Schedule check
  // ================================================================

  pair_matches_schedule : assert property (
    @(posedge clk) disable iff (!rst_n) station_valid |-> station_pair == scheduled_pair
  );

endmodule
