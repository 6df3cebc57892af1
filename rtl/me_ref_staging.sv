// ------------------------------------------------------------------
// me_ref_staging.sv
// Reference block staging and its broadcast
// ------------------------------------------------------------------

module me_ref_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reference beats from the pixel input register
  input  logic         beat_write,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [2:0]   block_slot,
  output logic         has_room,
  output logic         has_room_next,

  // Return slots of the engines
  input  logic [3:0]   return_busy_early,
  output logic [3:0]   take_ref,
  output logic [63:0]  offer_data,
  output logic [7:0]   offer_addr,

  // Pixel pairs of the first four rotations, for the block statistics
  output logic         stats_valid,
  output logic         stats_first,
  output logic         stats_last,
  output logic [15:0]  stats_word,

  // Block fully written into every reference queue
  output logic         ref_written
);

  localparam int WRITE_DELAY = 4;

  logic [15:0][127:0]     beats;
  logic                   beats_clk;
  logic [63:0]            head_word;

  logic                   delivering;
  logic                   delivering_next;
  logic                   delivery_finish;
  logic                   stats_active;
  logic [1:0]             stats_pass;
  logic [2:0]             slot;
  logic [4:0]             word;
  logic [3:0][31:0]       received;
  logic                   all_received;
  logic [3:0]             take_next;
  logic                   offer_load;
  logic                   offer_clk;
  logic [WRITE_DELAY-1:0] finish_delay;

  // ================================================================
  // Beat store
  // ================================================================

  // Beats shift in at the tail, and only then, so the store's registers
  // load 16 times a block. The broadcast reads the word that the word
  // counter names. A ring that also turned through all 16 beats during
  // the broadcast loaded them in 37% of the cycles.

  // Clock gates stay open in reset, so that gated registers clear from any
  // start state in simulation as in silicon.
  me_clock_gate u_beats_gate (
    .clk         (clk),
    .enable      (beat_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beats_clk)
  );

  always_ff @(posedge beats_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= '0;
    end else begin
      beats <= {beat_data, beats[15:1]};
    end
  end

  assign head_word = beats[word[4:1]][64*word[0] +: 64];

  // ================================================================
  // Delivery state
  // ================================================================

  // The broadcast also holds the store until the statistics have seen it
  assign all_received    = &received;
  assign delivery_finish = delivering & all_received & ~stats_active;

  always_comb begin
    delivering_next = delivering;
    if (beat_write && beat_last) begin
      delivering_next = 1'b1;
    end else if (delivery_finish) begin
      delivering_next = 1'b0;
    end
  end

  assign has_room      = ~delivering;
  assign has_room_next = ~delivering_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivering   <= 1'b0;
      stats_active <= 1'b0;
      stats_pass   <= '0;
      slot         <= '0;
      word         <= '0;
    end else begin
      delivering <= delivering_next;
      if (beat_write && beat_last) begin
        stats_active <= 1'b1;
        stats_pass   <= '0;
        slot         <= block_slot;
        word         <= '0;
      end else begin
        if (word == 5'd31) begin
          stats_active <= stats_active & (stats_pass != 2'd3);
          stats_pass   <= stats_pass + 2'd1;
        end
        word <= word + 5'd1;
      end
    end
  end

  // ================================================================
  // Offer
  // ================================================================

  // Every engine takes the words it still lacks in its own free return
  // cycles. An engine with only its 8 gap cycles per frame sees 8 new
  // words each frame, because the 40-cycle frame moves the rotation of
  // 32 words on by 8.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      take_next[e] = delivering & ~return_busy_early[e] & ~received[e][word];
    end
  end

  assign offer_load = |take_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
      take_ref <= '0;
    end else begin
      take_ref <= take_next;
      for (int e = 0; e < 4; e++) begin
        if (beat_write && beat_last) begin
          received[e] <= '0;
        end else if (take_next[e]) begin
          received[e][word] <= 1'b1;
        end
      end
    end
  end

  me_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_data <= '0;
      offer_addr <= '0;
    end else begin
      offer_data <= head_word;
      offer_addr <= {slot, word};
    end
  end

  // ================================================================
  // Statistics words
  // ================================================================

  // Rotation r brings pixels 2r and 2r+1 of every word
  assign stats_valid = stats_active;
  assign stats_first = (stats_pass == 2'd0) & (word == 5'd0);
  assign stats_last  = (stats_pass == 2'd3) & (word == 5'd31);
  assign stats_word  = head_word[16*stats_pass +: 16];

  // ================================================================
  // Written report
  // ================================================================

  // The last word still passes the offer, return and engine input
  // registers before the engine writes it, so the report waits for them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delay <= '0;
    end else begin
      finish_delay <= {finish_delay[WRITE_DELAY-2:0], delivery_finish};
    end
  end

  assign ref_written = finish_delay[WRITE_DELAY-1];

  // ================================================================
  // Checks
  // ================================================================

  no_write_while_delivering : assert property (
    @(posedge clk) disable iff (!rst_n) beat_write |-> !delivering
  );

  statistics_only_while_delivering : assert property (
    @(posedge clk) disable iff (!rst_n) stats_active |-> delivering
  );

endmodule
