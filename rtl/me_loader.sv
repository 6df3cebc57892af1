// ------------------------------------------------------------------
// me_loader.sv
// Pixel stream loader for window strips and references
// ------------------------------------------------------------------

module me_loader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Pixel stream
  input  logic               px_valid,
  output logic               px_ready,
  input  logic [127:0]       px_data,

  // Block row length
  input  logic [15:0]        blocks_per_row,

  // Blocks whose results have left every engine
  input  logic [3:0]         finished_count,

  // Window writes
  output logic [3:0]         write_pending_next,
  output logic [3:0][8:0]    write_addr,
  output logic [3:0][127:0]  write_data,
  input  logic [3:0]         write_grant,

  // Reference staging and statistics
  output logic               ref_beat_write,
  output logic               ref_beat_last,
  output logic [127:0]       ref_beat_data,
  output logic [2:0]         ref_block_slot,
  input  logic               staging_has_room,
  input  logic               staging_has_room_next,
  input  logic               ref_written,

  // Blocks ready for the dispatcher
  output logic [3:0]         ready_count,
  input  logic [2:0]         dispatch_block,
  output logic [4:0]         dispatch_base_slot
);

  localparam int STRIP_ROWS    = 80;
  localparam int WINDOW_STRIPS = 12;

  // Pixel input register
  logic           beat_valid;
  logic [127:0]   beat_data;
  logic           beat_valid_next;
  logic           accept;
  logic           move;

  // Stream position
  logic           in_strips;
  logic [3:0]     ref_beat;
  logic [6:0]     strip_row;
  logic [3:0]     strips_left;
  logic [5:0]     strip_number;
  logic [4:0]     strip_slot;
  logic [8:0]     row_addr;
  logic [3:0]     block_count;
  logic [15:0]    row_position;
  logic [15:0]    row_length;

  logic           in_strips_next;
  logic [3:0]     ref_beat_next;
  logic [6:0]     strip_row_next;
  logic [3:0]     strips_left_next;
  logic [5:0]     strip_number_next;
  logic [4:0]     strip_slot_next;
  logic [8:0]     row_addr_next;
  logic [3:0]     block_count_next;
  logic [15:0]    row_position_next;
  logic [15:0]    row_length_next;
  logic [15:0]    length_sample;
  logic           accept_block_start;

  // Block setup at the first reference beat
  logic           block_setup;
  logic           first_of_row;
  logic [15:0]    setup_length;
  logic [5:0]     setup_window_first;
  logic [4:0]     setup_base_slot;
  logic           strip_done;
  logic           block_done;

  // Block tables, indexed by block number mod 8
  logic [7:0][5:0] window_first;
  logic [7:0][4:0] base_slot;
  logic [7:0][5:0] strips_end;

  // Hazards
  logic [3:0]     blocks_ahead;
  logic [3:0]     blocks_ahead_next;
  logic [5:0]     oldest_window_first;
  logic [5:0]     strip_distance;
  logic [5:0]     strip_distance_next;
  logic           ref_allowed;
  logic           ref_allowed_next;
  logic           strip_allowed;
  logic           strip_allowed_next;
  logic           destination_ok;
  logic           destination_ok_next;

  // Window write queues
  logic [3:0]     queue_push;
  logic [3:0]     queue_has_space;
  logic [3:0]     queue_has_space_next;
  logic [3:0]     strip_end_written;

  // Readiness
  logic [3:0]     ref_done_count;
  logic [5:0]     strips_written;
  logic [3:0][1:0] pair_strips_pending;
  logic           strip_complete;
  logic [5:0]     ready_strip_margin;
  logic           ready_advance;

  // ================================================================
  // Pixel input register
  // ================================================================

  assign accept = px_valid & px_ready;

  // The pins feed this register on the ungated clock, so that a driver
  // changing px_data at the clock edge is sampled alike in every simulator.
  // It loads whenever px_ready is high, whatever px_valid says: the beat in
  // it then moves on in this cycle if it is valid, and a word loaded without
  // px_valid is never marked valid. So px_valid, which arrives late from the
  // pins, drives one flop and not the 128 enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (px_ready) begin
      beat_data <= px_data;
    end
  end

  assign beat_valid_next = (beat_valid & ~move) | accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
    end
  end

  // ================================================================
  // Hazards on the beat in the input register
  // ================================================================

  // A reference block may be staged once the block eight before it has
  // left every engine, since both use the same reference queue slot.
  assign blocks_ahead = block_count - finished_count;
  assign ref_allowed  = (blocks_ahead < 4'd8);

  // Strip k overwrites strip k-24, which the oldest unfinished block may
  // still read. Window starts only grow with the block number, so the
  // window start is read from the table a cycle late: a stale entry is an
  // older block's and only holds a strip back longer. A block's own entry
  // is written at its first reference beat, 16 beats before its strips.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_window_first <= '0;
    end else begin
      oldest_window_first <= window_first[finished_count[2:0]];
    end
  end

  assign strip_distance = strip_number - oldest_window_first;
  assign strip_allowed  = (strip_distance < 6'd24);

  assign destination_ok = in_strips ? (queue_has_space[strip_row[1:0]] & strip_allowed)
                                    : (staging_has_room & ref_allowed);

  assign move = beat_valid & destination_ok;

  // ================================================================
  // Stream position
  // ================================================================

  assign block_setup  = move & ~in_strips & (ref_beat == 4'd0);

  // The row length is taken when the first beat of a block is transferred
  // on the pins, which may be a cycle or more before the beat moves on.
  assign accept_block_start = accept & ~in_strips_next & (ref_beat_next == 4'd0);
  assign first_of_row = (row_position == 16'd0);
  assign setup_length = (blocks_per_row == 16'd0) ? 16'd1 : blocks_per_row;

  always_comb begin
    if (first_of_row) begin
      setup_window_first = strip_number;
      setup_base_slot    = strip_slot;
    end else begin
      setup_window_first = strip_number - 6'(WINDOW_STRIPS - 1);
      setup_base_slot    = (strip_slot >= 5'd11) ? strip_slot - 5'd11 : strip_slot + 5'd13;
    end
  end

  assign strip_done = move & in_strips & (strip_row == 7'(STRIP_ROWS - 1));
  assign block_done = strip_done & (strips_left == 4'd1);

  always_comb begin
    in_strips_next    = in_strips;
    ref_beat_next     = ref_beat;
    strip_row_next    = strip_row;
    strips_left_next  = strips_left;
    strip_number_next = strip_number;
    strip_slot_next   = strip_slot;
    row_addr_next     = row_addr;
    block_count_next  = block_count;
    row_position_next = row_position;
    row_length_next   = row_length;

    // Reference beats
    if (move && !in_strips) begin
      ref_beat_next = ref_beat + 4'd1;
      if (ref_beat == 4'd15) begin
        in_strips_next = 1'b1;
      end
    end

    // A row's first block starts a row of the length sampled with its beat
    if (block_setup) begin
      strips_left_next = first_of_row ? 4'(WINDOW_STRIPS) : 4'd1;
      if (first_of_row) begin
        row_length_next = length_sample;
      end
      if (first_of_row && length_sample == 16'd1) begin
        row_position_next = 16'd0;
      end else if (!first_of_row && row_position + 16'd1 >= row_length) begin
        row_position_next = 16'd0;
      end else begin
        row_position_next = row_position + 16'd1;
      end
    end

    // Strip beats
    if (move && in_strips) begin
      strip_row_next = strip_row + 7'd1;
      if (strip_row[1:0] == 2'd3) begin
        row_addr_next = row_addr + 9'd24;
      end
    end

    if (strip_done) begin
      strip_row_next    = '0;
      strips_left_next  = strips_left - 4'd1;
      strip_number_next = strip_number + 6'd1;
      strip_slot_next   = (strip_slot == 5'd23) ? 5'd0 : strip_slot + 5'd1;
      row_addr_next     = {4'd0, strip_slot_next};
    end

    if (block_done) begin
      in_strips_next   = 1'b0;
      block_count_next = block_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_strips     <= 1'b0;
      ref_beat      <= '0;
      strip_row     <= '0;
      strips_left   <= '0;
      strip_number  <= '0;
      strip_slot    <= '0;
      row_addr      <= '0;
      block_count   <= '0;
      row_position  <= '0;
      row_length    <= 16'd1;
      length_sample <= 16'd1;
    end else begin
      in_strips     <= in_strips_next;
      ref_beat      <= ref_beat_next;
      strip_row     <= strip_row_next;
      strips_left   <= strips_left_next;
      strip_number  <= strip_number_next;
      strip_slot    <= strip_slot_next;
      row_addr      <= row_addr_next;
      block_count   <= block_count_next;
      row_position  <= row_position_next;
      row_length    <= row_length_next;
      if (accept_block_start) begin
        length_sample <= setup_length;
      end
    end
  end

  // ================================================================
  // Block tables
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_first <= '0;
      base_slot    <= '0;
      strips_end   <= '0;
    end else begin
      if (block_setup) begin
        window_first[block_count[2:0]] <= setup_window_first;
        base_slot[block_count[2:0]]    <= setup_base_slot;
      end
      if (block_done) begin
        strips_end[block_count[2:0]] <= strip_number_next;
      end
    end
  end

  assign dispatch_base_slot = base_slot[dispatch_block];

  // ================================================================
  // Input ready, one cycle ahead
  // ================================================================

  // px_ready comes from a register, so it is set only when the beat that
  // will sit in the input register next cycle can surely move on then.
  // Finished blocks only ever relax the hazards, so their count is taken
  // as it is now.
  assign blocks_ahead_next   = block_count_next - finished_count;
  assign ref_allowed_next    = (blocks_ahead_next < 4'd8);
  assign strip_distance_next = strip_number_next - oldest_window_first;
  assign strip_allowed_next  = (strip_distance_next < 6'd24);

  assign destination_ok_next = in_strips_next
                             ? (queue_has_space_next[strip_row_next[1:0]] & strip_allowed_next)
                             : (staging_has_room_next & ref_allowed_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_ready <= 1'b0;
    end else begin
      px_ready <= ~beat_valid_next | destination_ok_next;
    end
  end

  // ================================================================
  // Reference beats
  // ================================================================

  assign ref_beat_write = move & ~in_strips;
  assign ref_beat_last  = (ref_beat == 4'd15);
  assign ref_beat_data  = beat_data;
  assign ref_block_slot = block_count[2:0];

  // ================================================================
  // Window write queues
  // ================================================================

  for (genvar p = 0; p < 4; p++) begin : g_queue
    assign queue_push[p] = move & in_strips & (strip_row[1:0] == 2'(p));

    me_loader_pair_queue u_queue (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .push               (queue_push[p]),
      .push_addr          (row_addr),
      .push_data          (beat_data),
      .push_strip_end     (strip_row >= 7'(STRIP_ROWS - 4)),
      .has_space          (queue_has_space[p]),
      .has_space_next     (queue_has_space_next[p]),
      .pop                (write_grant[p]),
      .write_pending_next (write_pending_next[p]),
      .head_addr          (write_addr[p]),
      .head_data          (write_data[p]),
      .strip_end_written  (strip_end_written[p])
    );
  end

  // ================================================================
  // Strips written into the banks
  // ================================================================

  // Each pair writes the last of its rows of a strip on its own; a strip
  // is complete once all four pairs have done so.
  assign strip_complete = (pair_strips_pending[0] != 2'd0) & (pair_strips_pending[1] != 2'd0)
                        & (pair_strips_pending[2] != 2'd0) & (pair_strips_pending[3] != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_strips_pending <= '0;
      strips_written      <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_strips_pending[p] <= pair_strips_pending[p] + 2'(strip_end_written[p]) - 2'(strip_complete);
      end
      if (strip_complete) begin
        strips_written <= strips_written + 6'd1;
      end
    end
  end

  // ================================================================
  // Blocks ready for dispatch
  // ================================================================

  // A block is ready once all its beats are in, its reference words are
  // in every engine and its last strip is in the banks.
  assign ready_strip_margin = strips_written - strips_end[ready_count[2:0]];
  assign ready_advance      = (block_count != ready_count) & (ref_done_count != ready_count)
                            & (ready_strip_margin < 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_done_count <= '0;
      ready_count    <= '0;
    end else begin
      if (ref_written) begin
        ref_done_count <= ref_done_count + 4'd1;
      end
      if (ready_advance) begin
        ready_count <= ready_count + 4'd1;
      end
    end
  end

  // ================================================================
  // Checks
  // ================================================================

  // A ready input register never holds a beat that stays
  ready_beat_moves : assert property (
    @(posedge clk) disable iff (!rst_n) px_ready && beat_valid |-> move
  );

  strips_within_reach : assert property (
    @(posedge clk) disable iff (!rst_n) move && in_strips |-> strip_distance < 6'd24
  );

endmodule
