// ------------------------------------------------------------------
// me_memory_use.sv
// Memory use counts of the top-level testbench run
// ------------------------------------------------------------------

`timescale 1ns/1ps

module me_memory_use;

  // A bank read starts two cycles after its engine formed it: one cycle
  // in the engine's request register, one in the crossbar's request station.
  localparam int READ_TO_BANK = 2;

  // ------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------
  logic       clk;
  logic       rst_n;
  logic [7:0] bank_enable;
  logic [7:0] bank_write;
  logic [3:0] queue_enable;
  logic [3:0] queue_write;
  logic [3:0] read_valid;
  logic [1:0] read_pair      [4];
  logic       read_odd_first [4];
  logic [2:0] read_offset    [4];
  logic [3:0] return_taken;
  logic [3:0] reference_arrived;
  logic [3:0] candidate_pop;
  logic [7:0] candidate_dx   [4];

`ifdef MEMORY_USE_WRONG_BANK
  // Bad probe for the monitor's own check: bank 3 read through bank 1
  localparam int PROBE_BANK3 = 1;
`else
  localparam int PROBE_BANK3 = 3;
`endif

  assign clk   = me_top_tb.clk;
  assign rst_n = me_top_tb.rst_n;

  assign bank_enable[0] = me_top_tb.dut.u_xbar.g_bank[0].u_bank.u_sram.enable;
  assign bank_enable[1] = me_top_tb.dut.u_xbar.g_bank[1].u_bank.u_sram.enable;
  assign bank_enable[2] = me_top_tb.dut.u_xbar.g_bank[2].u_bank.u_sram.enable;
  assign bank_enable[3] = me_top_tb.dut.u_xbar.g_bank[PROBE_BANK3].u_bank.u_sram.enable;
  assign bank_enable[4] = me_top_tb.dut.u_xbar.g_bank[4].u_bank.u_sram.enable;
  assign bank_enable[5] = me_top_tb.dut.u_xbar.g_bank[5].u_bank.u_sram.enable;
  assign bank_enable[6] = me_top_tb.dut.u_xbar.g_bank[6].u_bank.u_sram.enable;
  assign bank_enable[7] = me_top_tb.dut.u_xbar.g_bank[7].u_bank.u_sram.enable;

  assign bank_write[0] = me_top_tb.dut.u_xbar.g_bank[0].u_bank.u_sram.write;
  assign bank_write[1] = me_top_tb.dut.u_xbar.g_bank[1].u_bank.u_sram.write;
  assign bank_write[2] = me_top_tb.dut.u_xbar.g_bank[2].u_bank.u_sram.write;
  assign bank_write[3] = me_top_tb.dut.u_xbar.g_bank[PROBE_BANK3].u_bank.u_sram.write;
  assign bank_write[4] = me_top_tb.dut.u_xbar.g_bank[4].u_bank.u_sram.write;
  assign bank_write[5] = me_top_tb.dut.u_xbar.g_bank[5].u_bank.u_sram.write;
  assign bank_write[6] = me_top_tb.dut.u_xbar.g_bank[6].u_bank.u_sram.write;
  assign bank_write[7] = me_top_tb.dut.u_xbar.g_bank[7].u_bank.u_sram.write;

  assign queue_enable[0] = me_top_tb.dut.u_engine0.u_ref_queue.u_memory.enable;
  assign queue_enable[1] = me_top_tb.dut.u_engine1.u_ref_queue.u_memory.enable;
  assign queue_enable[2] = me_top_tb.dut.u_engine2.u_ref_queue.u_memory.enable;
  assign queue_enable[3] = me_top_tb.dut.u_engine3.u_ref_queue.u_memory.enable;

  assign queue_write[0] = me_top_tb.dut.u_engine0.u_ref_queue.u_memory.write;
  assign queue_write[1] = me_top_tb.dut.u_engine1.u_ref_queue.u_memory.write;
  assign queue_write[2] = me_top_tb.dut.u_engine2.u_ref_queue.u_memory.write;
  assign queue_write[3] = me_top_tb.dut.u_engine3.u_ref_queue.u_memory.write;

  // Reads as the sequencer forms them
  assign read_valid[0]     = me_top_tb.dut.u_engine0.u_read_seq.read_valid;
  assign read_valid[1]     = me_top_tb.dut.u_engine1.u_read_seq.read_valid;
  assign read_valid[2]     = me_top_tb.dut.u_engine2.u_read_seq.read_valid;
  assign read_valid[3]     = me_top_tb.dut.u_engine3.u_read_seq.read_valid;
  assign read_pair[0]      = me_top_tb.dut.u_engine0.u_read_seq.read_pair;
  assign read_pair[1]      = me_top_tb.dut.u_engine1.u_read_seq.read_pair;
  assign read_pair[2]      = me_top_tb.dut.u_engine2.u_read_seq.read_pair;
  assign read_pair[3]      = me_top_tb.dut.u_engine3.u_read_seq.read_pair;
  assign read_odd_first[0] = me_top_tb.dut.u_engine0.u_read_seq.read_odd_first;
  assign read_odd_first[1] = me_top_tb.dut.u_engine1.u_read_seq.read_odd_first;
  assign read_odd_first[2] = me_top_tb.dut.u_engine2.u_read_seq.read_odd_first;
  assign read_odd_first[3] = me_top_tb.dut.u_engine3.u_read_seq.read_odd_first;
  assign read_offset[0]    = me_top_tb.dut.u_engine0.u_read_seq.read_offset;
  assign read_offset[1]    = me_top_tb.dut.u_engine1.u_read_seq.read_offset;
  assign read_offset[2]    = me_top_tb.dut.u_engine2.u_read_seq.read_offset;
  assign read_offset[3]    = me_top_tb.dut.u_engine3.u_read_seq.read_offset;

  // Returns that load the pixel select, and reference words on the bus
  assign return_taken[0]      = me_top_tb.dut.u_engine0.u_lanes.return_expected;
  assign return_taken[1]      = me_top_tb.dut.u_engine1.u_lanes.return_expected;
  assign return_taken[2]      = me_top_tb.dut.u_engine2.u_lanes.return_expected;
  assign return_taken[3]      = me_top_tb.dut.u_engine3.u_lanes.return_expected;
  assign reference_arrived[0] = me_top_tb.dut.u_engine0.u_lanes.reference_valid;
  assign reference_arrived[1] = me_top_tb.dut.u_engine1.u_lanes.reference_valid;
  assign reference_arrived[2] = me_top_tb.dut.u_engine2.u_lanes.reference_valid;
  assign reference_arrived[3] = me_top_tb.dut.u_engine3.u_lanes.reference_valid;

  // Candidates as the sequencer takes them
  assign candidate_pop[0] = me_top_tb.dut.u_engine0.u_read_seq.candidate_pop;
  assign candidate_pop[1] = me_top_tb.dut.u_engine1.u_read_seq.candidate_pop;
  assign candidate_pop[2] = me_top_tb.dut.u_engine2.u_read_seq.candidate_pop;
  assign candidate_pop[3] = me_top_tb.dut.u_engine3.u_read_seq.candidate_pop;
  assign candidate_dx[0]  = me_top_tb.dut.u_engine0.u_read_seq.head_dx;
  assign candidate_dx[1]  = me_top_tb.dut.u_engine1.u_read_seq.head_dx;
  assign candidate_dx[2]  = me_top_tb.dut.u_engine2.u_read_seq.head_dx;
  assign candidate_dx[3]  = me_top_tb.dut.u_engine3.u_read_seq.head_dx;

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------
  longint cycles;
  longint reset_cycles;
  longint bank_enabled   [8];
  longint bank_read      [8];
  longint bank_written   [8];
  longint bank_unused    [8];
  longint bank_orphan    [8];
  longint queue_enabled  [4];
  longint queue_read     [4];
  longint queue_written  [4];
  longint engine_reads   [4];
  longint engine_lost    [4];
  longint return_clash   [4];
  longint candidates     [4];
  longint offset_count   [8];

  // Reads on their way to the banks; stage 1 is the engine's request register
  logic       flight_valid     [4][1:READ_TO_BANK];
  logic [1:0] flight_pair      [4][1:READ_TO_BANK];
  logic       flight_odd_first [4][1:READ_TO_BANK];
  logic [2:0] flight_offset    [4][1:READ_TO_BANK];

  initial begin
    cycles       = 0;
    reset_cycles = 0;
    for (int b = 0; b < 8; b++) begin
      bank_enabled[b] = 0;
      bank_read[b]    = 0;
      bank_written[b] = 0;
      bank_unused[b]  = 0;
      bank_orphan[b]  = 0;
      offset_count[b] = 0;
    end
    for (int e = 0; e < 4; e++) begin
      queue_enabled[e] = 0;
      queue_read[e]    = 0;
      queue_written[e] = 0;
      engine_reads[e]  = 0;
      engine_lost[e]   = 0;
      return_clash[e]  = 0;
      candidates[e]    = 0;
      for (int stage = 1; stage <= READ_TO_BANK; stage++) begin
        flight_valid[e][stage] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Count per clk edge
  // ------------------------------------------------------------------
  // Each edge sees the values of the cycle that it ends.
  always @(posedge clk) begin
    logic [7:0] bank_requested;
    logic [7:0] bank_unused_now;
    logic       bank_is_read;
    int         even_bank;

    cycles++;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
    end

    // Reads reaching the banks in this cycle
    bank_requested  = '0;
    bank_unused_now = '0;
    for (int e = 0; e < 4; e++) begin
      if (flight_valid[e][READ_TO_BANK] === 1'b1) begin
        even_bank = 2 * int'(flight_pair[e][READ_TO_BANK]);
        bank_requested[even_bank]     = 1'b1;
        bank_requested[even_bank + 1] = 1'b1;

        // Offset 0 takes all eight pixels from the first word
        if (flight_offset[e][READ_TO_BANK] == 3'd0) begin
          if (flight_odd_first[e][READ_TO_BANK]) begin
            bank_unused_now[even_bank] = 1'b1;
          end else begin
            bank_unused_now[even_bank + 1] = 1'b1;
          end
        end
      end
    end

    for (int b = 0; b < 8; b++) begin
      bank_is_read = bank_enable[b] === 1'b1 && bank_write[b] === 1'b0;
      if (bank_enable[b] === 1'b1) begin
        bank_enabled[b]++;
      end
      if (bank_enable[b] === 1'b1 && bank_write[b] === 1'b1) begin
        bank_written[b]++;
      end
      if (bank_is_read) begin
        bank_read[b]++;
      end
      if (bank_is_read && bank_unused_now[b]) begin
        bank_unused[b]++;
      end

      // A read no engine asked for, or a request the bank did not serve
      if (bank_is_read != bank_requested[b]) begin
        bank_orphan[b]++;
      end
    end

    for (int e = 0; e < 4; e++) begin
      if (queue_enable[e] === 1'b1) begin
        queue_enabled[e]++;
      end
      if (queue_enable[e] === 1'b1 && queue_write[e] === 1'b1) begin
        queue_written[e]++;
      end
      if (queue_enable[e] === 1'b1 && queue_write[e] === 1'b0) begin
        queue_read[e]++;
      end
      if (read_valid[e] === 1'b1) begin
        engine_reads[e]++;
      end

      // A reference word in the cycle of a return would replace its data
      if (return_taken[e] === 1'b1 && reference_arrived[e] === 1'b1) begin
        return_clash[e]++;
      end
      if (candidate_pop[e] === 1'b1) begin
        candidates[e]++;
        offset_count[candidate_dx[e][2:0]]++;
      end
    end

    // Advance the reads in flight
    for (int e = 0; e < 4; e++) begin
      for (int stage = READ_TO_BANK; stage > 1; stage--) begin
        flight_valid[e][stage]     = flight_valid[e][stage - 1];
        flight_pair[e][stage]      = flight_pair[e][stage - 1];
        flight_odd_first[e][stage] = flight_odd_first[e][stage - 1];
        flight_offset[e][stage]    = flight_offset[e][stage - 1];
      end
      flight_valid[e][1]     = read_valid[e] === 1'b1;
      flight_pair[e][1]      = read_pair[e];
      flight_odd_first[e][1] = read_odd_first[e];
      flight_offset[e][1]    = read_offset[e];
    end
  end

  // ------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------
  function automatic real fraction(longint part, longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  final begin
    longint total_read;
    longint total_unused;
    longint total_candidates;

    $display("MEMORY cycles %0d reset %0d", cycles, reset_cycles);
    for (int b = 0; b < 8; b++) begin
      $display("MEMORY bank%0d enabled %0.4f read %0.4f write %0.4f", b,
               fraction(bank_enabled[b], cycles), fraction(bank_read[b], cycles),
               fraction(bank_written[b], cycles));
    end
    for (int e = 0; e < 4; e++) begin
      $display("MEMORY queue%0d enabled %0.4f read %0.4f write %0.4f", e,
               fraction(queue_enabled[e], cycles), fraction(queue_read[e], cycles),
               fraction(queue_written[e], cycles));
    end
    for (int b = 0; b < 8; b++) begin
      $display("COUNT bank%0d enabled %0d read %0d write %0d unused %0d unmatched %0d", b,
               bank_enabled[b], bank_read[b], bank_written[b], bank_unused[b], bank_orphan[b]);
    end
    for (int e = 0; e < 4; e++) begin
      $display("COUNT queue%0d enabled %0d read %0d write %0d", e,
               queue_enabled[e], queue_read[e], queue_written[e]);
    end

    total_read   = 0;
    total_unused = 0;
    for (int b = 0; b < 8; b++) begin
      total_read   += bank_read[b];
      total_unused += bank_unused[b];
      $display("UNUSED bank%0d reads %0d unused %0d fraction %0.4f", b,
               bank_read[b], bank_unused[b], fraction(bank_unused[b], bank_read[b]));
    end
    $display("UNUSED total reads %0d unused %0d fraction %0.4f",
             total_read, total_unused, fraction(total_unused, total_read));

    for (int e = 0; e < 4; e++) begin
      $display("ENGINE engine%0d reads %0d fraction %0.4f candidates %0d reference_clashes %0d", e,
               engine_reads[e], fraction(engine_reads[e], cycles), candidates[e], return_clash[e]);
    end

    total_candidates = 0;
    for (int r = 0; r < 8; r++) begin
      total_candidates += offset_count[r];
    end
    for (int r = 0; r < 8; r++) begin
      $display("OFFSET residue %0d candidates %0d fraction %0.4f", r,
               offset_count[r], fraction(offset_count[r], total_candidates));
    end
  end

endmodule
