// ------------------------------------------------------------------
// me_top_tb.sv
// Self-checking testbench of the motion estimator
// ------------------------------------------------------------------

`timescale 1ns/1ps

module me_top_tb;

  import me_tb_pkg::*;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctl_clk = 1'b0;
  logic         ctl_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [31:0]  cand_data = '0;
  logic         px_valid = 1'b0;
  logic         px_ready;
  logic [127:0] px_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  me_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .px_valid   (px_valid),
    .px_ready   (px_ready),
    .px_data    (px_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ------------------------------------------------------------------
  // Protocol monitors
  // ------------------------------------------------------------------
  me_stream_monitor u_pixel_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_number (2'd0),
    .valid         (px_valid),
    .ready         (px_ready),
    .data          (px_data)
  );

  me_stream_monitor u_candidate_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_number (2'd1),
    .valid         (cand_valid),
    .ready         (cand_ready),
    .data          ({96'd0, cand_data})
  );

  me_stream_monitor u_result_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream_number (2'd2),
    .valid         (res_valid),
    .ready         (res_ready),
    .data          ({64'd0, res_data})
  );

  me_register_monitor u_register_monitor (
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack)
  );

  // ------------------------------------------------------------------
  // Spare engine at its own ports
  // ------------------------------------------------------------------
  // Its clock runs only in the run that uses it and in the workload run,
  // which spares the other runs about a quarter of their time. Sign-off's
  // power check takes the engine's clock period from the last engine
  // instance in the workload run, which is this one.
  bit   port_clock_on = 1'b0;
  logic port_clock;

  assign port_clock = clk & port_clock_on;

  me_engine_port_driver u_port_engine (
    .clk       (port_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode)
  );

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------
  string         test_name = "workload";
  int unsigned   seed = 1;
  real           period_ns = 8.474;
  real           control_period_ns = 40.0;
  real           reset_ns = 200.0;
  bit            finished = 1'b0;
  longint        cycle_count = 0;
  realtime       reset_start = 0;

  // Stream rates in percent; a candidate gap lasts up to gap_length cycles
  int            pixel_rate = 100;
  int            candidate_rate = 100;
  int            candidate_gap_rate = 0;
  int            candidate_gap_length = 40;
  int            result_rate = 100;
  bit            result_stretches = 1'b0;

  // Loop bounds are variables, so that the simulator keeps loops rolled
  int            engine_count = ENGINES;
  int            bank_count = BANKS;
  int            word_count = 16;
  int            two = 2;
  int            three = 3;
  int            four = 4;
  int            sixteen = 16;
  int            twenty_four = 24;

  me_block_model model;
  me_random      pixel_random;
  me_random      candidate_random;
  me_random      result_random;
  me_random      register_random;

  // ------------------------------------------------------------------
  // Failure
  // ------------------------------------------------------------------
  string failure = "";

  task automatic fail(string reason);
    if (!finished)
      failure = reason;
  endtask

  always @(failure) begin
    if (!finished && failure != "") begin
      finished = 1'b1;
      $display("[%0t] cycle %0d: %s", $time, cycle_count, failure);
      $display("BENCH FAIL %s", failure);
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The control clock starts at a phase drawn from the seed
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    if ($value$plusargs("seed=%d", phase_seed)) begin
    end
    #(real'(mix(phase_seed, 7, 11) % 40000) / 1000.0);
    forever begin
      #(control_period_ns / 2.0);
      ctl_clk = ~ctl_clk;
    end
  end

  always @(posedge clk)
    cycle_count <= cycle_count + 1;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  int core_resets = 0;
  int control_resets = 0;
  int results_received = 0;
  int candidates_accepted = 0;
  int pixels_accepted = 0;
  longint result_cycles[$];

  // Outputs must fall with the asynchronous assertion
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_resets++;
    model.restart(mix(seed, 101, core_resets));
    results_received = 0;
    candidates_accepted = 0;
    pixels_accepted = 0;
    result_cycles.delete();
    #1;
    if (px_ready !== 1'b0 || cand_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("core reset asserted but px_ready %b cand_ready %b res_valid %b",
                     px_ready, cand_ready, res_valid));
  endtask

  task automatic assert_control_reset();
    ctl_rst_n = 1'b0;
    control_resets++;
    #1;
    if (reg_ack !== 1'b0)
      fail("control reset asserted but reg_ack is high");
  endtask

  task automatic wait_until_reset_time(real length_ns);
    realtime now;
    now = $realtime;
    if (now < reset_start + length_ns)
      #(reset_start + length_ns - now);
  endtask

  // No stream moves while the core is in reset. The first edge of the
  // power-up reset is left out, because a simulator clears a flop only on
  // an edge of its reset.
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 1 && (px_ready !== 1'b0 || cand_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("core in reset but px_ready %b cand_ready %b res_valid %b",
                     px_ready, cand_ready, res_valid));
  end

  // ------------------------------------------------------------------
  // Pixel source
  // ------------------------------------------------------------------
  // pixel_hold, when set, stops the stream before that beat since reset
  int pixel_hold = -1;

  // Inputs change at the falling edge, away from the sampling edge
  initial begin
    wait (model != null);
    forever begin
      @(posedge clk);
      if (px_valid && px_ready && rst_n) begin
        if (model.pixel_queue.size() == 0)
          fail("bench: pixel transfer with an empty queue");
        else
          void'(model.pixel_queue.pop_front());
        pixels_accepted++;
        px_valid = 1'b0;
      end
      @(negedge clk);
      if (model.pixel_queue.size() == 0) begin
        px_valid = 1'b0;
      end else if (px_valid) begin
        px_data = model.pixel_queue[0];
      end else if ((pixel_hold < 0 || pixels_accepted < pixel_hold) && pixel_random.percent(pixel_rate)) begin
        px_valid = 1'b1;
        px_data = model.pixel_queue[0];
      end else begin
        px_data = {pixel_random.word(), pixel_random.word(), pixel_random.word(), pixel_random.word()};
      end
    end
  end

  // ------------------------------------------------------------------
  // Candidate source
  // ------------------------------------------------------------------
  // candidate_hold, when set, stops the stream before that candidate since reset
  int candidate_hold = -1;

  initial begin
    int gap;
    gap = 0;
    wait (model != null);
    forever begin
      @(posedge clk);
      if (cand_valid && cand_ready && rst_n) begin
        if (model.candidate_queue.size() == 0)
          fail("bench: candidate transfer with an empty queue");
        else
          void'(model.candidate_queue.pop_front());
        candidates_accepted++;
        cand_valid = 1'b0;
      end
      @(negedge clk);
      if (!cand_valid && gap == 0 && candidate_random.percent(candidate_gap_rate))
        gap = candidate_random.range(1, candidate_gap_length);
      if (model.candidate_queue.size() == 0) begin
        cand_valid = 1'b0;
      end else if (cand_valid) begin
        cand_data = model.candidate_queue[0];
      end else if (gap > 0) begin
        gap--;
        cand_data = candidate_random.word();
      end else if ((candidate_hold < 0 || candidates_accepted < candidate_hold) &&
                   candidate_random.percent(candidate_rate)) begin
        cand_valid = 1'b1;
        cand_data = model.candidate_queue[0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Result sink and checker
  // ------------------------------------------------------------------
  // result_release, when set, takes that many more results and then holds
  // res_ready low
  int result_release = -1;

  initial begin
    int          stretch;
    logic [63:0] expected;
    stretch = 0;
    wait (model != null);
    forever begin
      @(posedge clk);
      if (res_valid && res_ready && rst_n) begin
        if (model.expected_results.size() == 0) begin
          fail($sformatf("extra result: %s", result_text(res_data)));
        end else begin
          expected = model.expected_results.pop_front();
          if (res_data !== expected)
            fail($sformatf("result mismatch: got %s, expected %s (raw %h, expected %h)",
                           result_text(res_data), result_text(expected), res_data, expected));
          else if (model.verbose)
            $display("[%0t] result %s", $time, result_text(res_data));
        end
        result_cycles.push_back(cycle_count);
        results_received++;
        if (result_release > 0)
          result_release--;
      end
      @(negedge clk);
      if (result_release >= 0) begin
        res_ready = (result_release > 0);
      end else if (result_stretches) begin
        // Long stretches low, shorter ones high
        if (stretch == 0) begin
          res_ready = !res_ready;
          stretch = res_ready ? result_random.range(20, 400) : result_random.range(200, 1500);
        end else begin
          stretch--;
        end
      end else begin
        res_ready = result_random.percent(result_rate);
      end
    end
  end

  // ------------------------------------------------------------------
  // Register host
  // ------------------------------------------------------------------
  // One process runs every four-phase access; tests post a request and
  // wait for access_done. As the host's rule says, a control reset ends an
  // open access and the request stays low until the reset is over. With
  // access_now the request rises at once instead of at the next falling
  // edge of ctl_clk.
  localparam int REGISTER_TIMEOUT = 4000;

  bit          access_pending = 1'b0;
  bit          access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_wdata = '0;
  bit          access_now = 1'b0;
  logic [31:0] access_data = '0;
  bit          access_completed = 1'b0;
  bit          access_done = 1'b1;
  realtime     access_ack_time = 0;
  int          access_latency = 0;
  realtime     last_reset_time = 0;

  task automatic start_access(logic write, logic [15:0] address, logic [31:0] data, bit now);
    access_write = write;
    access_address = address;
    access_wdata = data;
    access_now = now;
    access_done = 1'b0;
    access_completed = 1'b0;
    access_pending = 1'b1;
  endtask

  task automatic register_access(logic write, logic [15:0] address, logic [31:0] data, bit now);
    start_access(write, address, data, now);
    wait (access_done);
  endtask

  function automatic bit control_register(logic [15:0] address);
    return address == ADDRESS_ID || address == ADDRESS_STATUS;
  endfunction

  always @(posedge ctl_clk)
    if (!rst_n || !ctl_rst_n)
      last_reset_time = $realtime;

  initial begin
    int      waited;
    realtime start;
    wait (register_random != null);
    forever begin
      wait (access_pending);
      access_pending = 1'b0;
      access_data = '0;
      if (!access_now)
        @(negedge ctl_clk);
      while (!ctl_rst_n)
        @(negedge ctl_clk);
      start = $realtime;
      reg_req = 1'b1;
      reg_we = access_write;
      reg_addr = access_address;
      reg_wdata = access_wdata;
      waited = 0;
      forever begin
        @(posedge ctl_clk);
        if (reg_ack) begin
          access_data = reg_rdata;
          access_completed = 1'b1;
          access_ack_time = $realtime;
          break;
        end
        if (!ctl_rst_n)
          break;
        waited++;
        if (waited > REGISTER_TIMEOUT) begin
          fail($sformatf("register %s of %h never acknowledged", access_write ? "write" : "read", access_address));
          break;
        end
      end

      // reg_ack rose at the edge before the one that saw it
      access_latency = waited - 1;
      if (access_completed) begin
        if (access_latency < 2)
          fail($sformatf("reg_ack of %h rose %0d ctl_clk cycles after reg_req", access_address, access_latency));
        if (start - last_reset_time > 1000.0) begin
          if (control_register(access_address) && access_latency > 4)
            fail($sformatf("control register %h took %0d ctl_clk cycles", access_address, access_latency));
          if (!control_register(access_address) && access_latency > 16)
            fail($sformatf("core register %h took %0d ctl_clk cycles", access_address, access_latency));
        end
        if (access_write && access_data !== 32'h0)
          fail($sformatf("reg_rdata is %h after a write to %h", access_data, access_address));
      end

      // Junk on the command lines while no request is open
      @(negedge ctl_clk);
      reg_req = 1'b0;
      reg_we = register_random.word() % 2;
      reg_addr = 16'(register_random.word());
      reg_wdata = register_random.word();
      if (access_completed) begin
        waited = 0;
        forever begin
          @(posedge ctl_clk);
          if (!reg_ack)
            break;
          waited++;
          if (waited > REGISTER_TIMEOUT) begin
            fail($sformatf("reg_ack of %h never fell", access_address));
            break;
          end
        end
      end
      access_done = 1'b1;
    end
  end

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    register_access(1'b1, address, data, 1'b0);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, 1'b0);
    data = access_data;
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, string what);
    register_access(1'b0, address, '0, 1'b0);
    if (access_data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, access_data, expected));
  endtask

  task automatic set_blocks_per_row(int value);
    register_write(ADDRESS_BLOCKS_PER_ROW, value);
    model.blocks_per_row = value;
  endtask

  function automatic logic [15:0] engine_status_address(int engine, int word);
    return ADDRESS_ENGINE_STATUS + 16'(64 * engine + 4 * word);
  endfunction

  // Polls STATUS until CORE_IN_RESET is clear
  task automatic wait_core_running();
    int tries;
    tries = 0;
    do begin
      register_access(1'b0, ADDRESS_STATUS, '0, 1'b0);
      tries++;
      if (tries > 100)
        fail("core never left reset");
    end while (access_data[1] && !finished);
  endtask

  // ------------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------------
  // Waits for every planned result, failing when none arrives for too long
  task automatic wait_results(int idle_limit);
    int idle;
    int seen;
    idle = 0;
    seen = results_received;
    while (model.expected_results.size() > 0 && !finished) begin
      @(posedge clk);
      if (results_received != seen) begin
        seen = results_received;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > idle_limit)
        fail($sformatf("missing result: none for %0d cycles, waiting for %s; %0d pixel beats and %0d candidates not taken",
                       idle_limit, result_text(model.expected_results[0]),
                       model.pixel_queue.size(), model.candidate_queue.size()));
    end
    if (model.pixel_queue.size() != 0 || model.candidate_queue.size() != 0)
      fail($sformatf("all results arrived but %0d pixel beats and %0d candidates are left",
                     model.pixel_queue.size(), model.candidate_queue.size()));
  endtask

  task automatic wait_results_at_least(int count);
    int idle;
    int seen;
    idle = 0;
    seen = results_received;
    while (results_received < count && !finished) begin
      @(posedge clk);
      if (results_received != seen) begin
        seen = results_received;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > 20000)
        fail($sformatf("missing result: only %0d of %0d", results_received, count));
    end
  endtask

  // No result may follow the last planned one
  task automatic drain_check(int cycles);
    int received;
    received = results_received;
    repeat (cycles) @(posedge clk);
    if (results_received != received)
      fail("extra result after the last block");
  endtask

  task automatic check_counters(string what);
    register_expect(ADDRESS_BLOCKS_DONE, results_received, {what, " BLOCKS_DONE"});
    register_expect(ADDRESS_CANDIDATES_IN, candidates_accepted, {what, " CANDIDATES_IN"});
  endtask

  task automatic finish_segment(int idle_limit, string what);
    wait_results(idle_limit);
    drain_check(300);
    check_counters(what);
  endtask

  task automatic set_rates(int pixel, int candidate, int gap, int result, bit stretches);
    pixel_rate = pixel;
    candidate_rate = candidate;
    candidate_gap_rate = gap;
    result_rate = result;
    result_stretches = stretches;
    if ($value$plusargs("px_rate=%d", pixel_rate)) begin
    end
    if ($value$plusargs("cand_rate=%d", candidate_rate)) begin
    end
    if ($value$plusargs("cand_gap=%d", candidate_gap_rate)) begin
    end
    if ($value$plusargs("res_rate=%d", result_rate)) begin
    end
  endtask

  // ------------------------------------------------------------------
  // Engine status counts
  // ------------------------------------------------------------------
  // Every candidate reads each pair 256 / LANES / 4 times, and each read
  // returns from both banks of its pair
  localparam int READS_PER_BANK = me_pkg::READS_PER_CAND / 4;

  // Reads every status word once traffic has stopped. Each engine counts
  // alike for all banks, the banks' counts add up to the reads of every
  // candidate taken since the last clear, modulo the 16-bit wrap, and no
  // tag or valid mismatch is counted.
  task automatic check_status_counts(string what, int candidates);
    logic [31:0] data;
    int          returns [ENGINES][BANKS];
    int          mismatches [ENGINES][BANKS];
    int          total;
    string       line;
    for (int e = 0; e < engine_count; e++) begin
      for (int k = 0; k < word_count; k++) begin
        register_read(engine_status_address(e, k), data);
        if (data[31:16] != 0)
          fail($sformatf("%s: engine %0d status word %0d has upper bits set: %h", what, e, k, data));
        if (k < BANKS)
          returns[e][k] = int'(data[15:0]);
        else
          mismatches[e][k - BANKS] = int'(data[15:0]);
      end
    end
    $display("%s: read returns and tag mismatches of each engine from each bank", what);
    for (int e = 0; e < engine_count; e++) begin
      line = $sformatf("  engine %0d returns   ", e);
      for (int b = 0; b < bank_count; b++)
        line = {line, $sformatf(" %6d", returns[e][b])};
      $display("%s", line);
      line = $sformatf("  engine %0d mismatches", e);
      for (int b = 0; b < bank_count; b++)
        line = {line, $sformatf(" %6d", mismatches[e][b])};
      $display("%s", line);
    end

    for (int e = 0; e < engine_count; e++) begin
      for (int b = 0; b < bank_count; b++) begin
        if (returns[e][b] == 0)
          fail($sformatf("%s: engine %0d has no read return from bank %0d", what, e, b));
        if (returns[e][b] != returns[e][0])
          fail($sformatf("%s: engine %0d has %0d read returns from bank %0d but %0d from bank 0",
                         what, e, returns[e][b], b, returns[e][0]));
        if (mismatches[e][b] != 0)
          fail($sformatf("%s: engine %0d has %0d tag mismatches from bank %0d", what, e, mismatches[e][b], b));
      end
    end
    for (int b = 0; b < bank_count; b++) begin
      total = 0;
      for (int e = 0; e < engine_count; e++)
        total += returns[e][b];
      if (total % 65536 != (READS_PER_BANK * candidates) % 65536)
        fail($sformatf("%s: bank %0d has %0d read returns for %0d candidates, expected %0d modulo 65536",
                       what, b, total, candidates, READS_PER_BANK * candidates));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------------
  // Sustained cycles per candidate and engine between two results
  task automatic measure_window(int first, int last, string name, output real figure);
    longint cycles;
    int     candidates;
    cycles = result_cycles[last] - result_cycles[first];
    candidates = 24 * (last - first);
    figure = real'(cycles) * 4.0 / real'(candidates);
    $display("workload: %0d candidates in %0d cycles between the results of blocks %0d and %0d",
             candidates, cycles, first, last);
    $display("FIGURE %s %0.2f", name, figure);
  endtask

  // Rows of 120 blocks, as at 1080p: 130 blocks at full pixel rate, then
  // 120 at half rate, each across a block-row change. Shorter rows raise
  // the window writes to 80 * (11 + B) / B beats a block against 192 write
  // slots, which four, six or eight blocks a row exceed or nearly fill.
  task automatic test_workload();
    int  row;
    real figure;
    row = BLOCKS_PER_ROW_RESET;
    if ($value$plusargs("blocks_per_row=%d", row)) begin
    end
    set_rates(100, 100, 0, 100, 1'b0);
    set_blocks_per_row(row);
    for (int b = 0; b < row + 10; b++)
      model.plan_motion_block(24);
    wait_results(20000);
    measure_window(4, row + 8, "cycles_per_candidate", figure);

    // At full input rate the engines set the pace: one candidate per frame
    if (figure > real'(me_pkg::FRAME_CYCLES))
      fail($sformatf("workload: %0.2f cycles per candidate at full input rate, over the frame of %0d",
                     figure, me_pkg::FRAME_CYCLES));

    set_rates(50, 100, 0, 100, 1'b0);
    for (int b = 0; b < row; b++)
      model.plan_motion_block(24);
    wait_results(20000);
    drain_check(300);
    measure_window(row + 14, 2 * row + 8, "cycles_per_candidate_half_input", figure);
    check_counters("workload");

    // Full rate again until each engine has counted over 2^14 returns from
    // every bank, so that the status counters carry into their upper bits
    set_rates(100, 100, 0, 100, 1'b0);
    for (int b = 0; b < 100; b++)
      model.plan_motion_block(24);
    finish_segment(20000, "workload");
    check_status_counts("workload", candidates_accepted);
  endtask

  // ------------------------------------------------------------------
  // Test: stalls
  // ------------------------------------------------------------------
  task automatic test_stalls();
    set_rates(50, 70, 10, 100, 1'b1);
    set_blocks_per_row(4);
    model.plan_motion_blocks(5, 1, 30);
    model.plan_motion_block(40);
    model.plan_motion_blocks(6, 1, 30);
    finish_segment(40000, "stalls");
  endtask

  // ------------------------------------------------------------------
  // Test: backlog
  // ------------------------------------------------------------------
  // Waits until no stream has moved for the given number of cycles
  task automatic wait_quiet(int cycles, string what);
    int quiet;
    int waited;
    int moved;
    int seen;
    quiet = 0;
    waited = 0;
    seen = -1;
    while (quiet < cycles && !finished) begin
      @(posedge clk);
      moved = pixels_accepted + candidates_accepted + results_received;
      quiet = (moved == seen) ? quiet + 1 : 0;
      seen = moved;
      waited++;
      if (waited > 40000)
        fail($sformatf("%s: the streams never came to rest", what));
    end
  endtask

  // Short blocks back to back: first in bursts whose pixels are all taken
  // before their candidates start, then with results held back, so that
  // the blocks in flight fill every queue behind the result port. The
  // results are then let out one at a time, and each time the queues fill
  // again one place further on.
  task automatic test_backlog();
    int sent;
    set_rates(100, 100, 0, 100, 1'b0);
    for (int round = 0; round < three; round++) begin
      candidate_hold = candidates_accepted;
      model.plan_motion_blocks(8, 1, 6);
      wait_quiet(100, "backlog burst");
      if (model.pixel_queue.size() != 0)
        fail($sformatf("backlog: %0d pixel beats of eight blocks not taken while their candidates wait",
                       model.pixel_queue.size()));
      candidate_hold = -1;
      finish_segment(20000, "backlog burst");
    end

    result_release = 0;
    sent = results_received;
    model.plan_motion_blocks(24, 4, 9);
    for (int step = 0; step < 20; step++) begin
      wait_quiet(300, "backlog");
      if (results_received != sent + step)
        fail($sformatf("backlog: %0d results taken, %0d let out", results_received - sent, step));
      result_release = 1;
      wait (result_release == 0 || finished);
    end
    result_release = -1;
    finish_segment(20000, "backlog");
  endtask

  // ------------------------------------------------------------------
  // Test: latency
  // ------------------------------------------------------------------
  task automatic test_latency();
    logic [31:0] data;
    int          dx;
    set_rates(100, 100, 0, 100, 1'b0);
    model.window_pattern = 1'b1;
    set_blocks_per_row(8);
    for (int b = 0; b < sixteen; b++) begin
      model.open_block();
      model.reference_from_window(model.random.range(-80, 80), model.random.range(-28, 28), 2);
      // Mostly unaligned columns, so that each read needs both banks of its pair
      for (int n = 0; n < twenty_four; n++) begin
        dx = model.random.range(-DX_LIMIT, DX_LIMIT);
        if (n % 6 != 0 && (dx + DX_LIMIT) % 8 == 0)
          dx = (dx < DX_LIMIT) ? dx + 1 : dx - 1;
        model.add_candidate(dx, model.random.range(-DY_LIMIT, DY_LIMIT));
      end
      model.close_block(REFERENCE_GIVEN);
    end

    // Return counts read in mid-traffic never exceed the reads of the
    // candidates taken so far
    wait_results_at_least(2);
    for (int round = 0; round < two; round++) begin
      for (int e = 0; e < engine_count; e++) begin
        for (int k = 0; k < bank_count; k++) begin
          register_read(engine_status_address(e, k), data);
          if (data > READS_PER_BANK * candidates_accepted)
            fail($sformatf("engine %0d counts %0d read returns from bank %0d after %0d candidates",
                           e, data, k, candidates_accepted));
        end
      end
    end
    wait_results(20000);
    drain_check(300);

    check_status_counts("latency", candidates_accepted);

    // CONTROL bit 0 clears every status counter
    register_write(ADDRESS_CONTROL, 32'h1);
    register_expect(ADDRESS_CONTROL, 32'h0, "CONTROL after clear");
    for (int e = 0; e < engine_count; e++)
      for (int k = 0; k < word_count; k++)
        register_expect(engine_status_address(e, k), 32'h0, "status word after CONTROL clear");
    check_counters("latency");
  endtask

  // ------------------------------------------------------------------
  // Test: residues
  // ------------------------------------------------------------------
  task automatic test_residues();
    int base_slot;
    int strip;
    set_rates(100, 100, 0, 100, 1'b0);
    set_blocks_per_row(8);
    for (int b = 0; b < twenty_four; b++) begin
      model.open_block();
      model.reference_from_window(model.random.range(-80, 80), model.random.range(-28, 28), 4);

      // Every residue of dx mod 8
      for (int residue = 0; residue < 8; residue++)
        model.add_candidate(-DX_LIMIT + residue + 8 * model.random.range(0, 21),
                            model.random.range(-DY_LIMIT, DY_LIMIT));

      // Window edges
      model.add_candidate(-88, -32);
      model.add_candidate(-81, 32);
      model.add_candidate(81, -32);
      model.add_candidate(88, 32);
      model.add_candidate(-88, 32);
      model.add_candidate(88, -32);
      model.add_candidate(-81, model.random.range(-DY_LIMIT, DY_LIMIT));
      model.add_candidate(81, model.random.range(-DY_LIMIT, DY_LIMIT));

      // A row whose first word is odd in slot 23 and goes on in slot 0
      base_slot = model.window_first % STRIP_SLOTS;
      strip = (STRIP_SLOTS - 1 - base_slot + STRIP_SLOTS) % STRIP_SLOTS;
      if (strip < WINDOW_STRIPS - 1)
        model.add_candidate(16 * strip + 8 + model.random.range(1, 7) - DX_LIMIT,
                            model.random.range(-DY_LIMIT, DY_LIMIT));

      // Out of range words clamp
      model.add_candidate(127, -128);
      model.add_candidate(-128, 127);
      model.add_candidate(89, 33);
      model.add_candidate(-89, -33);
      model.close_block(REFERENCE_GIVEN);
    end
    finish_segment(20000, "residues");
  endtask

  // ------------------------------------------------------------------
  // Test: scores
  // ------------------------------------------------------------------
  // Designed regions sit at (0, 0), (0, -32) and (0, +32) of each block,
  // which never overlap between blocks of one or two rows.
  logic [7:0] designed_reference [16][BLOCK_SIZE][BLOCK_SIZE];

  localparam int REGION_SAME     = 0;
  localparam int REGION_OFFSET   = 1;
  localparam int REGION_SCALED   = 2;
  localparam int REGION_INVERTED = 3;
  localparam int REGION_FLAT     = 4;

  task automatic design_region(int block, int dy, int kind, int flat_value);
    logic [7:0] values [BLOCK_SIZE][BLOCK_SIZE];
    int         r;
    int         v;
    for (int i = 0; i < sixteen; i++) begin
      for (int j = 0; j < sixteen; j++) begin
        r = int'(designed_reference[block][i][j]);
        case (kind)
          REGION_SAME:     v = r;
          REGION_OFFSET:   v = r + 20;
          REGION_SCALED:   v = 2 * r + 3;
          REGION_INVERTED: v = 255 - r;
          default:         v = flat_value;
        endcase
        values[i][j] = v[7:0];
      end
    end
    model.set_region(16 * (block % 8), 16 * (block / 8) + dy, values);
  endtask

  // A two-level block whose variance (256 * Scc - Sc * Sc) lies in
  // [2^level, 2^(level + 1)): count pixels of base + step among base, with
  // step * step * count * (256 - count) in that range
  localparam int CONTRAST_BLOCKS = 23;

  logic [7:0] contrast_reference [CONTRAST_BLOCKS][BLOCK_SIZE][BLOCK_SIZE];

  task automatic two_level_block(int level, int spread, bit invert, output logic [7:0] values [BLOCK_SIZE][BLOCK_SIZE]);
    longint variance;
    int     step;
    int     count;
    int     base;
    int     position;
    bit     found;
    found = 1'b0;
    step = 1;
    count = 1;
    for (int a = 1; a < 256 && !found; a++) begin
      for (int k = 1; k <= 128 && !found; k++) begin
        variance = longint'(a) * a * k * (256 - k);
        if (variance >= (longint'(1) << level) && variance < (longint'(1) << (level + 1))) begin
          step = a;
          count = k;
          found = 1'b1;
        end
      end
    end
    if (!found)
      fail($sformatf("bench: no two-level block of variance level %0d", level));
    base = model.random.range(0, 255 - step);
    for (int i = 0; i < sixteen; i++) begin
      for (int j = 0; j < sixteen; j++) begin
        position = (16 * i + j) * 97 + spread;
        values[i][j] = 8'(base + (((position % 256 < count) ^ invert) ? step : 0));
      end
    end
  endtask

  // Candidate region at (0, +32) of block b of its row, with the same
  // variance level as the reference and a varying overlap of their pixels
  task automatic design_contrast(int block, int level);
    logic [7:0] values [BLOCK_SIZE][BLOCK_SIZE];
    two_level_block(level, 0, 1'b0, contrast_reference[block]);
    two_level_block(level, model.random.range(0, 255), block % 3 == 1, values);
    model.set_region(BLOCK_SIZE * block, model.block_y() + DY_LIMIT, values);
  endtask

  task automatic check_model(int score, int dx, int dy);
    string problem;
    problem = model.expect_model(score, dx, dy);
    if (problem != "")
      fail(problem);
  endtask

  // The model's arithmetic against the reference model's own scores
  localparam string SCORE_VECTORS = "tests/cases/score_vectors.txt";

  task automatic check_arithmetic();
    int     file;
    string  line;
    longint first;
    longint second;
    longint third;
    int     expected;
    int     seeds;
    int     scores;
    seeds = 0;
    scores = 0;
    file = $fopen(SCORE_VECTORS, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", SCORE_VECTORS));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "seed %d %d", first, second) == 2) begin
        seeds++;
        if (seed_entry(int'(first)) != second)
          fail($sformatf("seed %0d is %0d, the reference model has %0d", first, seed_entry(int'(first)), second));
      end else if ($sscanf(line, "score %d %d %d %d", first, second, third, expected) == 4) begin
        scores++;
        if (score_of(first, second, third) != expected)
          fail($sformatf("score of cov %0d vc %0d vr %0d is %0d, the reference model has %0d",
                         first, second, third, score_of(first, second, third), expected));
      end else begin
        fail($sformatf("unparsed line in %s: %s", SCORE_VECTORS, line));
      end
    end
    $fclose(file);
    if (seeds != 48 || scores < 1000)
      fail($sformatf("%s holds %0d seeds and %0d scores", SCORE_VECTORS, seeds, scores));
    $display("scores: the model's arithmetic matches %0d seeds and %0d scores of the reference model", seeds, scores);
  endtask

  task automatic test_scores();
    int limit;
    check_arithmetic();
    set_rates(100, 100, 0, 100, 1'b0);
    set_blocks_per_row(8);

    // C = R + 20 needs R <= 235, C = 2R + 3 needs R <= 126
    for (int b = 0; b < sixteen; b++) begin
      case (b)
        1:                limit = 235;
        2, 6, 7, 10, 11:  limit = 126;
        default:          limit = 255;
      endcase
      for (int i = 0; i < sixteen; i++)
        for (int j = 0; j < sixteen; j++)
          designed_reference[b][i][j] = 8'(model.random.range(0, limit));
    end
    design_region(0, 0, REGION_SAME, 0);
    design_region(1, 0, REGION_OFFSET, 0);
    design_region(2, 0, REGION_SCALED, 0);
    design_region(3, 0, REGION_INVERTED, 0);
    design_region(4, 0, REGION_FLAT, model.random.range(0, 255));
    design_region(6, 0, REGION_SAME, 0);
    design_region(6, -32, REGION_OFFSET, 0);
    design_region(6, 32, REGION_SCALED, 0);
    design_region(7, 0, REGION_SAME, 0);
    design_region(7, -32, REGION_OFFSET, 0);
    design_region(7, 32, REGION_SCALED, 0);
    design_region(8, -32, REGION_INVERTED, 0);
    design_region(9, 32, REGION_SAME, 0);
    design_region(10, 0, REGION_SCALED, 0);
    design_region(10, 32, REGION_SAME, 0);
    design_region(11, 0, REGION_INVERTED, 0);
    design_region(11, -32, REGION_OFFSET, 0);

    for (int b = 0; b < sixteen; b++) begin
      model.open_block();
      model.block_reference = designed_reference[b];
      case (b)
        0, 1, 2: begin
          model.add_candidate(0, 0);
          model.close_block(REFERENCE_GIVEN);
          check_model(SCORE_ONE, 0, 0);
        end
        3: begin
          model.add_candidate(0, 0);
          model.close_block(REFERENCE_GIVEN);
          check_model(-SCORE_ONE, 0, 0);
        end
        4: begin
          // Zero variance in the candidate
          model.add_candidate(0, 0);
          model.close_block(REFERENCE_GIVEN);
          check_model(0, 0, 0);
        end
        5: begin
          // Zero variance in the reference: every score is 0, the first wins
          model.add_candidate(17, -5);
          model.add_random_candidates(7);
          model.close_block(REFERENCE_FLAT);
          check_model(0, 17, -5);
        end
        6: begin
          // Several candidates clamp to +1.0; the first in stream order wins
          model.add_random_candidates(5);
          model.add_candidate(0, 32);
          model.add_random_candidates(3);
          model.add_candidate(0, 0);
          model.add_candidate(0, -32);
          model.add_candidate(0, 32);
          model.close_block(REFERENCE_GIVEN);
          check_model(SCORE_ONE, 0, 32);
        end
        7: begin
          model.add_random_candidates(10);
          model.add_candidate(0, 0);
          model.add_candidate(0, 32);
          model.add_candidate(0, -32);
          model.add_random_candidates(8);
          model.add_candidate(0, 0);
          model.close_block(REFERENCE_GIVEN);
          check_model(SCORE_ONE, 0, 0);
        end
        8: begin
          model.add_candidate(0, -32);
          model.close_block(REFERENCE_GIVEN);
          check_model(-SCORE_ONE, 0, -32);
        end
        9: begin
          model.add_random_candidates(23);
          model.add_candidate(0, 32);
          model.close_block(REFERENCE_GIVEN);
          check_model(SCORE_ONE, 0, 32);
        end
        10: begin
          // Out of range words clamp onto (0, +32) and win the tie as the first
          model.add_candidate(0, 40);
          model.add_candidate(0, 0);
          model.add_candidate(0, 32);
          model.add_candidate(0, 127);
          model.close_block(REFERENCE_GIVEN);
          check_model(SCORE_ONE, 0, 32);
        end
        11: begin
          model.add_candidate(0, 0);
          model.add_candidate(0, -32);
          model.add_candidate(3, 3);
          model.add_candidate(0, -32);
          model.close_block(REFERENCE_GIVEN);
          check_model(SCORE_ONE, 0, -32);
        end
        default: begin
          model.add_random_candidates(24);
          model.close_block(REFERENCE_GIVEN);
        end
      endcase
    end
    finish_segment(20000, "scores");

    // Low contrast: one candidate a block, so that its score leaves on the
    // pins, with the variance product's leading bit pair swept from 7, the
    // lowest that 8-bit pixels allow (255 * 255), to 29, the highest, since
    // a variance of 8-bit pixels stays below 2^30
    set_blocks_per_row(CONTRAST_BLOCKS);
    for (int b = 0; b < CONTRAST_BLOCKS; b++)
      design_contrast(b, 7 + b);
    for (int b = 0; b < CONTRAST_BLOCKS; b++) begin
      model.open_block();
      model.block_reference = contrast_reference[b];
      model.add_candidate(0, DY_LIMIT);
      model.close_block(REFERENCE_GIVEN);
    end
    finish_segment(20000, "low contrast scores");
  endtask

  // ------------------------------------------------------------------
  // Register access cut by a reset
  // ------------------------------------------------------------------
  int access_cycles = 0;
  bit cut_applied = 1'b0;

  // Clock cycles from the request to the acknowledge of one core read
  task automatic measure_access();
    int cycles;
    start_access(1'b0, ADDRESS_SCRATCH, '0, 1'b0);
    wait (reg_req === 1'b1);
    cycles = 0;
    while (!access_completed && !access_done) begin
      @(posedge clk);
      cycles++;
    end
    wait (access_done);
    access_cycles = cycles;
    $display("a core register read takes %0d clk cycles from reg_req to reg_ack", access_cycles);
    if (access_cycles < 4)
      fail("core register access too short to sweep");
  endtask

  // Opens an access to SCRATCH and asserts the chosen resets, at their
  // minimum length, in clk cycle offset of it
  task automatic cut_access(bit write, logic [31:0] data, int offset, bit core, bit control);
    start_access(write, ADDRESS_SCRATCH, data, 1'b0);
    wait (reg_req === 1'b1);
    repeat (offset) @(posedge clk);
    #1;
    reset_start = $realtime;
    cut_applied = !access_done;
    if (cut_applied) begin
      if (core)
        rst_n = 1'b0;
      if (control)
        ctl_rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      ctl_rst_n = 1'b1;
    end
    wait (access_done);
  endtask

  task automatic clear_abort();
    register_write(ADDRESS_STATUS, 32'h1);
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS after clearing ABORT");
  endtask

  // Core reset in each clk cycle of an open read or write. A reset seen by
  // the control side before it accepts the acknowledge aborts the access.
  // The raw pin needs up to 3 ctl_clk periods to show through the
  // synchronizer, so a reset that starts that close to reg_ack may still
  // let an ordinary completion through.
  task automatic sweep_core_reset(bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] read_value;
    bit          acknowledged;
    bit          aborted;
    realtime     ack_delay;
    int          aborts;
    int          completions;
    aborts = 0;
    completions = 0;
    for (int offset = 0; offset <= access_cycles + 2; offset++) begin
      old_value = mix(seed, offset, 1) | 32'h1;
      new_value = ~old_value;
      register_write(ADDRESS_SCRATCH, old_value);
      cut_access(write, new_value, offset, 1'b1, 1'b0);
      acknowledged = access_completed;
      read_value = access_data;
      ack_delay = access_ack_time - reset_start;
      register_access(1'b0, ADDRESS_STATUS, '0, 1'b0);
      aborted = access_data[0];
      if (!acknowledged)
        fail($sformatf("core reset at offset %0d: the access got no reg_ack", offset));
      if (!cut_applied || ack_delay < 0) begin
        if (!write && read_value !== old_value)
          fail($sformatf("core reset at offset %0d after reg_ack: read returned %h, expected %h",
                         offset, read_value, old_value));
      end else if (aborted) begin
        aborts++;
        if (!write && read_value !== 32'h0)
          fail($sformatf("core reset at offset %0d: aborted read returned %h, not 0", offset, read_value));
      end else begin
        completions++;
        if (ack_delay > 3.0 * control_period_ns)
          fail($sformatf("core reset at offset %0d: reg_ack %0.1f ns after the reset without STATUS.ABORT",
                         offset, ack_delay));
        if (!write && read_value !== old_value)
          fail($sformatf("core reset at offset %0d: completed read returned %h, expected %h",
                         offset, read_value, old_value));
      end
      wait_core_running();
      if (cut_applied)
        register_expect(ADDRESS_SCRATCH, 32'h0, $sformatf("SCRATCH after core reset at offset %0d", offset));
      else
        register_expect(ADDRESS_SCRATCH, write ? new_value : old_value,
                        $sformatf("SCRATCH after an access at offset %0d", offset));
      if (aborted)
        clear_abort();
    end
    $display("core reset in each cycle of an open %s: %0d aborted, %0d completed just before it",
             write ? "write" : "read", aborts, completions);
  endtask

  // Control reset in each clk cycle of an open read or write
  task automatic sweep_control_reset(bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          landed;
    landed = 0;
    for (int offset = 0; offset <= access_cycles + 2; offset++) begin
      old_value = mix(seed, offset, 2) | 32'h1;
      new_value = ~old_value;
      register_write(ADDRESS_SCRATCH, old_value);
      register_write(ADDRESS_BLOCKS_PER_ROW, 3);
      cut_access(write, new_value, offset, 1'b0, 1'b1);

      // First cycle after the reset: the next request rises at once
      register_access(1'b0, ADDRESS_SCRATCH, '0, 1'b1);
      if (write ? (access_data !== old_value && access_data !== new_value) : (access_data !== old_value))
        fail($sformatf("control reset at offset %0d: SCRATCH reads %h (old %h, new %h)",
                       offset, access_data, old_value, new_value));
      if (access_data === new_value)
        landed++;
      register_expect(ADDRESS_BLOCKS_PER_ROW, 3, $sformatf("BLOCKS_PER_ROW after control reset at offset %0d", offset));
      register_expect(ADDRESS_STATUS, 32'h0, $sformatf("STATUS after control reset at offset %0d", offset));

      // A cut write never lands late
      register_write(ADDRESS_SCRATCH, old_value ^ 32'h0F0F_0F0F);
      repeat (60) @(posedge clk);
      register_expect(ADDRESS_SCRATCH, old_value ^ 32'h0F0F_0F0F,
                      $sformatf("SCRATCH after control reset at offset %0d and a new write", offset));
    end
    if (write)
      $display("control reset in each cycle of an open write: the write landed at %0d of %0d offsets",
               landed, access_cycles + 3);
  endtask

  // Both resets together in each clk cycle of an open read or write
  task automatic sweep_both_resets(bit write);
    logic [31:0] old_value;
    for (int offset = 0; offset <= access_cycles + 2; offset++) begin
      old_value = mix(seed, offset, 3) | 32'h1;
      register_write(ADDRESS_SCRATCH, old_value);
      cut_access(write, ~old_value, offset, 1'b1, 1'b1);
      register_access(1'b0, ADDRESS_STATUS, '0, 1'b1);
      wait_core_running();
      register_expect(ADDRESS_STATUS, 32'h0, $sformatf("STATUS after both resets at offset %0d", offset));
      register_expect(ADDRESS_SCRATCH, cut_applied ? 32'h0 : (write ? ~old_value : old_value),
                      $sformatf("SCRATCH after both resets at offset %0d", offset));
      if (cut_applied)
        register_expect(ADDRESS_BLOCKS_PER_ROW, BLOCKS_PER_ROW_RESET, "BLOCKS_PER_ROW after both resets");
    end
  endtask

  // ------------------------------------------------------------------
  // Test: core_reset
  // ------------------------------------------------------------------
  // Asserts rst_n in mid-traffic. The next segment's first transfers wait
  // on the streams during the reset, and a core register read rises in
  // the first control cycle after it.
  task automatic core_reset_in_traffic(real length_ns, int next_blocks, bit check_status);
    @(posedge clk);
    #1;
    reset_start = $realtime;
    assert_core_reset();
    model.plan_motion_blocks(next_blocks, 1, 30);
    if (check_status) begin
      // CORE_IN_RESET shows the pin through a synchronizer
      repeat (4) @(posedge ctl_clk);
      register_expect(ADDRESS_STATUS, 32'h2, "STATUS during core reset");
      register_expect(ADDRESS_ID, ID_VALUE, "ID during core reset");
    end
    wait_until_reset_time(length_ns);
    rst_n = 1'b1;
    register_access(1'b0, ADDRESS_BLOCKS_PER_ROW, '0, 1'b1);
    if (access_data !== BLOCKS_PER_ROW_RESET)
      fail($sformatf("BLOCKS_PER_ROW after core reset reads %h", access_data));
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS after core reset");
  endtask

  // Transfer cycles counted from the release of the core reset
  bit     trace_on = 1'b0;
  longint trace_origin = 0;
  longint trace_pixels[$];
  longint trace_candidates[$];
  longint trace_results[$];

  always @(posedge clk) begin
    if (trace_on && rst_n) begin
      if (px_valid && px_ready)
        trace_pixels.push_back(cycle_count - trace_origin);
      if (cand_valid && cand_ready)
        trace_candidates.push_back(cycle_count - trace_origin);
      if (res_valid && res_ready)
        trace_results.push_back(cycle_count - trace_origin);
    end
  end

  function automatic string trace_difference(string stream, int cut, longint first[$], longint later[$]);
    if (first.size() != later.size())
      return $sformatf("%s transfers: %0d after the first reset, %0d after reset %0d",
                       stream, first.size(), later.size(), cut + 1);
    foreach (first[i])
      if (first[i] != later[i])
        return $sformatf("%s transfer %0d in cycle %0d after the first reset, %0d after reset %0d",
                         stream, i, first[i], later[i], cut + 1);
    return "";
  endfunction

  // Cuts the traffic with a core reset, plans the same blocks as the first
  // time and records the transfers after the release
  task automatic repeated_segment(int unsigned random_state);
    @(posedge clk);
    #1;
    reset_start = $realtime;
    assert_core_reset();
    model.restart(mix(seed, 404, 0));
    model.random.state = random_state;
    model.plan_motion_blocks(8, 1, 12);
    trace_pixels.delete();
    trace_candidates.delete();
    trace_results.delete();
    wait_until_reset_time(reset_ns);
    rst_n = 1'b1;
    trace_origin = cycle_count;
    trace_on = 1'b1;
    wait_results(20000);
    trace_on = 1'b0;
    drain_check(300);
    check_counters("repeated segment");
  endtask

  // The core reset clears every core flop, so the same traffic after each
  // release moves in the same cycles, whatever the reset cut
  task automatic check_repeatable_reset();
    int unsigned random_state;
    longint      first_pixels[$];
    longint      first_candidates[$];
    longint      first_results[$];
    string       problem;
    model.restart(mix(seed, 405, 0));
    results_received = 0;
    candidates_accepted = 0;
    set_rates(100, 100, 0, 100, 1'b0);
    random_state = model.random.state;
    for (int cut = 0; cut < three; cut++) begin
      model.plan_motion_blocks(6, 4, 30);
      wait_results_at_least(results_received + 2);
      repeat (model.random.range(1, 400)) @(posedge clk);
      repeated_segment(random_state);
      if (cut == 0) begin
        first_pixels = trace_pixels;
        first_candidates = trace_candidates;
        first_results = trace_results;
        continue;
      end
      problem = trace_difference("pixel", cut, first_pixels, trace_pixels);
      if (problem == "")
        problem = trace_difference("candidate", cut, first_candidates, trace_candidates);
      if (problem == "")
        problem = trace_difference("result", cut, first_results, trace_results);
      if (problem != "")
        fail({"core reset not repeatable: ", problem});
    end
    $display("core reset: the same traffic after %0d resets moved in the same cycles (%0d results, last in cycle %0d)",
             three, first_results.size(), first_results[first_results.size() - 1]);
  endtask

  task automatic test_core_reset();
    set_rates(100, 100, 0, 90, 1'b0);
    set_blocks_per_row(8);
    register_write(ADDRESS_SCRATCH, 32'hC0DE_0001);
    model.plan_motion_blocks(16, 6, 30);

    // First cut: mid-traffic, long enough to read STATUS during it
    wait_results_at_least(6);
    repeat (model.random.range(0, 200)) @(posedge clk);
    core_reset_in_traffic(2000.0, 10, 1'b1);
    register_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after core reset");
    finish_segment(20000, "after the first core reset");

    // Second cut: minimum length, with results held back
    set_rates(100, 60, 10, 100, 1'b1);
    model.plan_motion_blocks(12, 1, 30);
    wait_results_at_least(3);
    repeat (model.random.range(0, 500)) @(posedge clk);
    core_reset_in_traffic(reset_ns, 8, 1'b0);
    finish_segment(40000, "after the second core reset");

    // Third cut: minimum length, just after a segment's first transfers
    set_rates(100, 100, 0, 100, 1'b0);
    model.plan_motion_blocks(4, 4, 12);
    repeat (model.random.range(5, 60)) @(posedge clk);
    core_reset_in_traffic(reset_ns, 6, 1'b0);
    finish_segment(20000, "after the third core reset");

    // Each cycle of an open read and an open write
    measure_access();
    sweep_core_reset(1'b0);
    sweep_core_reset(1'b1);
    register_write(ADDRESS_SCRATCH, 32'h1234_5678);
    register_expect(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH after the sweep");

    // The same blocks after three cuts in mid-traffic
    check_repeatable_reset();
  endtask

  // ------------------------------------------------------------------
  // Test: ctl_reset
  // ------------------------------------------------------------------
  task automatic test_ctl_reset();
    int results_before;
    int pixels_before;
    int candidates_before;
    set_rates(100, 100, 0, 100, 1'b0);
    set_blocks_per_row(8);
    register_write(ADDRESS_SCRATCH, 32'hA5A5_0001);
    model.plan_motion_blocks(20, 10, 30);
    wait_results_at_least(3);

    // Long control reset, over a block's time: the core keeps taking beats
    // and sending results
    results_before = results_received;
    pixels_before = pixels_accepted;
    candidates_before = candidates_accepted;
    @(negedge ctl_clk);
    reset_start = $realtime;
    assert_control_reset();
    wait_until_reset_time(400.0 * period_ns);
    ctl_rst_n = 1'b1;
    if (results_received == results_before || pixels_accepted == pixels_before ||
        candidates_accepted == candidates_before)
      fail("core stalled during control reset");

    // An access in the first cycle after the reset
    register_access(1'b0, ADDRESS_SCRATCH, '0, 1'b1);
    if (access_data !== 32'hA5A5_0001)
      fail($sformatf("SCRATCH read after control reset gives %h", access_data));
    register_expect(ADDRESS_BLOCKS_PER_ROW, 8, "BLOCKS_PER_ROW after control reset");
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS after control reset");

    // Minimum length, cutting open writes while the streams run
    for (int cut = 0; cut < four; cut++) begin
      register_write(ADDRESS_SCRATCH, 32'h1111_0000 + cut);
      cut_access(1'b1, 32'h2222_0000 + cut, model.random.range(0, 50), 1'b0, 1'b1);
      register_access(1'b0, ADDRESS_SCRATCH, '0, 1'b1);
      if (access_data !== 32'h1111_0000 + cut && access_data !== 32'h2222_0000 + cut)
        fail($sformatf("SCRATCH after a cut write reads %h", access_data));
      register_write(ADDRESS_SCRATCH, 32'h3333_0000 + cut);
      repeat (50) @(posedge clk);
      register_expect(ADDRESS_SCRATCH, 32'h3333_0000 + cut, "SCRATCH after a cut write and a new one");
    end
    finish_segment(20000, "ctl_reset");

    // Each cycle of an open read and an open write
    measure_access();
    sweep_control_reset(1'b0);
    sweep_control_reset(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Test: reset_sweep
  // ------------------------------------------------------------------
  task automatic test_reset_sweep();
    // From a random state: traffic, then each reset at its minimum length
    set_rates(model.random.range(40, 100), model.random.range(40, 100), 5, model.random.range(40, 100), 1'b0);
    set_blocks_per_row(model.random.range(2, 8));
    model.plan_motion_blocks(10, 1, 30);
    repeat (model.random.range(500, 3000)) @(posedge clk);
    @(posedge clk);
    #1;
    reset_start = $realtime;
    ctl_rst_n = 1'b0;
    assert_core_reset();
    model.plan_motion_blocks(6, 1, 20);
    wait_until_reset_time(reset_ns);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    register_access(1'b0, ADDRESS_STATUS, '0, 1'b1);
    wait_core_running();
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS after both resets");
    finish_segment(20000, "after both resets");

    model.plan_motion_blocks(10, 1, 30);
    repeat (model.random.range(500, 3000)) @(posedge clk);
    @(posedge clk);
    #1;
    reset_start = $realtime;
    assert_core_reset();
    model.plan_motion_blocks(6, 1, 20);
    wait_until_reset_time(reset_ns);
    rst_n = 1'b1;
    finish_segment(20000, "after the core reset");

    model.plan_motion_blocks(6, 1, 30);
    repeat (model.random.range(200, 1000)) @(posedge clk);
    @(negedge ctl_clk);
    reset_start = $realtime;
    assert_control_reset();
    wait_until_reset_time(reset_ns);
    ctl_rst_n = 1'b1;
    register_access(1'b0, ADDRESS_STATUS, '0, 1'b1);
    if (access_data !== 32'h0)
      fail($sformatf("STATUS after control reset reads %h", access_data));
    finish_segment(20000, "after the control reset");

    // Both resets in each cycle of an open read and an open write
    measure_access();
    sweep_both_resets(1'b0);
    sweep_both_resets(1'b1);

    // Traffic still flows after the sweep
    model.restart(mix(seed, 202, 0));
    results_received = 0;
    candidates_accepted = 0;
    model.plan_motion_blocks(4, 4, 24);
    finish_segment(20000, "after the sweep");
  endtask

  // ------------------------------------------------------------------
  // Test: regs
  // ------------------------------------------------------------------
  // Total beats planned since reset, where a pixel hold can stop
  function automatic int beats_planned();
    return pixels_accepted + model.pixel_queue.size();
  endfunction

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] previous [BANKS];
    logic [15:0] unmapped [16];
    logic [15:0] status_aliases [8];
    longint      cleared_at;
    int          total;
    int          row_one;
    int          row_two;

    // Reset values
    register_expect(ADDRESS_ID, ID_VALUE, "ID reset value");
    register_expect(ADDRESS_CONTROL, 32'h0, "CONTROL reset value");
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS reset value");
    register_expect(ADDRESS_BLOCKS_PER_ROW, BLOCKS_PER_ROW_RESET, "BLOCKS_PER_ROW reset value");
    register_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH reset value");
    register_expect(ADDRESS_BLOCKS_DONE, 32'h0, "BLOCKS_DONE reset value");
    register_expect(ADDRESS_CANDIDATES_IN, 32'h0, "CANDIDATES_IN reset value");
    for (int e = 0; e < engine_count; e++)
      for (int k = 0; k < word_count; k++)
        register_expect(engine_status_address(e, k), 32'h0, "engine status reset value");

    // Read-write registers
    register_write(ADDRESS_SCRATCH, 32'hFFFF_FFFF);
    register_expect(ADDRESS_SCRATCH, 32'hFFFF_FFFF, "SCRATCH all ones");
    register_write(ADDRESS_SCRATCH, 32'hA5C3_5A3C);
    register_expect(ADDRESS_SCRATCH, 32'hA5C3_5A3C, "SCRATCH pattern");
    register_write(ADDRESS_SCRATCH, 32'h5A3C_A5C3);
    register_expect(ADDRESS_SCRATCH, 32'h5A3C_A5C3, "SCRATCH inverse pattern");
    register_write(ADDRESS_BLOCKS_PER_ROW, 32'hFFFF_FFFF);
    register_expect(ADDRESS_BLOCKS_PER_ROW, 32'h0000_FFFF, "BLOCKS_PER_ROW is 16 bits");
    register_write(ADDRESS_BLOCKS_PER_ROW, 32'h0001_2345);
    register_expect(ADDRESS_BLOCKS_PER_ROW, 32'h0000_2345, "BLOCKS_PER_ROW pattern");

    // Read-only registers and bits ignore writes
    register_write(ADDRESS_ID, 32'h0);
    register_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_write(ADDRESS_BLOCKS_DONE, 32'hFFFF_FFFF);
    register_expect(ADDRESS_BLOCKS_DONE, 32'h0, "BLOCKS_DONE after a write");
    register_write(ADDRESS_CANDIDATES_IN, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CANDIDATES_IN, 32'h0, "CANDIDATES_IN after a write");
    register_write(engine_status_address(2, 5), 32'hFFFF_FFFF);
    register_expect(engine_status_address(2, 5), 32'h0, "engine status after a write");
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    register_expect(ADDRESS_CONTROL, 32'h0, "CONTROL reads 0");
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS after writing ones");

    // Unmapped addresses, unaligned ones included, read 0 and change nothing
    unmapped = '{16'h000C, 16'h0020, 16'h0024, 16'h0040, 16'h00FC, 16'h0200,
                 16'h0204, 16'h0400, 16'h1000, 16'h4014, 16'h8000, 16'hFFFC,
                 16'h0001, 16'h0012, 16'h0016, 16'h0103};
    status_aliases = '{16'h0040, 16'h0200, 16'h0244, 16'h02DC, 16'h0500, 16'h1180,
                       16'h8100, 16'hFFC0};
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_expect(unmapped[i], 32'h0, $sformatf("unmapped address %h", unmapped[i]));
    end
    register_expect(ADDRESS_SCRATCH, 32'h5A3C_A5C3, "SCRATCH after unmapped writes");
    register_expect(ADDRESS_BLOCKS_PER_ROW, 32'h0000_2345, "BLOCKS_PER_ROW after unmapped writes");
    register_expect(ADDRESS_ID, ID_VALUE, "ID after unmapped writes");
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS after unmapped writes");

    // STATUS.CORE_IN_RESET, and a core access that waits for the core
    @(posedge clk);
    #1;
    reset_start = $realtime;
    assert_core_reset();
    repeat (4) @(posedge ctl_clk);
    register_expect(ADDRESS_STATUS, 32'h2, "STATUS during core reset");
    register_expect(ADDRESS_ID, ID_VALUE, "ID during core reset");
    start_access(1'b0, ADDRESS_SCRATCH, '0, 1'b0);
    wait_until_reset_time(2000.0);
    if (access_done)
      fail("core register access completed during core reset");
    rst_n = 1'b1;
    wait (access_done);
    if (access_data !== 32'h0)
      fail($sformatf("SCRATCH after core reset reads %h", access_data));
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS after a core access that waited");
    register_expect(ADDRESS_BLOCKS_PER_ROW, BLOCKS_PER_ROW_RESET, "BLOCKS_PER_ROW after core reset");

    // STATUS.ABORT: sticky, cleared by writing 1
    register_write(ADDRESS_SCRATCH, 32'h7777_7777);
    cut_access(1'b0, '0, 3, 1'b1, 1'b0);
    data = access_data;
    register_access(1'b0, ADDRESS_STATUS, '0, 1'b0);
    if (access_data[0] !== 1'b1)
      fail($sformatf("STATUS.ABORT not set by a core reset 3 cycles into a read (STATUS %h)", access_data));
    if (data !== 32'h0)
      fail($sformatf("aborted read returned %h", data));
    wait_core_running();
    register_expect(ADDRESS_STATUS, 32'h1, "STATUS.ABORT is sticky");
    register_write(ADDRESS_STATUS, 32'h0);
    register_expect(ADDRESS_STATUS, 32'h1, "STATUS.ABORT after writing 0");
    register_write(ADDRESS_STATUS, 32'h1);
    register_expect(ADDRESS_STATUS, 32'h0, "STATUS.ABORT after writing 1");

    // The control reset clears STATUS.ABORT
    cut_access(1'b0, '0, 3, 1'b1, 1'b0);
    wait_core_running();
    register_expect(ADDRESS_STATUS, 32'h1, "STATUS.ABORT before a control reset");
    @(negedge ctl_clk);
    reset_start = $realtime;
    assert_control_reset();
    wait_until_reset_time(reset_ns);
    ctl_rst_n = 1'b1;
    register_access(1'b0, ADDRESS_STATUS, '0, 1'b1);
    if (access_data !== 32'h0)
      fail($sformatf("STATUS after a control reset reads %h", access_data));

    // BLOCKS_PER_ROW of 0 acts as 1: every block brings 12 strips
    model.restart(mix(seed, 303, 0));
    results_received = 0;
    candidates_accepted = 0;
    set_rates(100, 100, 0, 100, 1'b0);
    set_blocks_per_row(0);
    register_expect(ADDRESS_BLOCKS_PER_ROW, 32'h0, "BLOCKS_PER_ROW holds 0");
    model.plan_motion_block(8);
    model.plan_motion_block(12);
    model.plan_motion_block(16);
    finish_segment(20000, "BLOCKS_PER_ROW of 0");

    // BLOCKS_PER_ROW written while blocks are in flight takes effect at the
    // next row start. The pixel stream is held at row starts, so that each
    // write lands between the first beats of two rows.
    set_blocks_per_row(3);
    model.plan_motion_blocks(3, 4, 16);
    row_one = beats_planned();
    model.blocks_per_row = 2;
    model.plan_motion_blocks(2, 4, 16);
    row_two = beats_planned();
    model.blocks_per_row = 4;
    model.plan_motion_blocks(5, 4, 16);
    pixel_hold = row_one;
    wait (pixels_accepted == row_one);
    register_write(ADDRESS_BLOCKS_PER_ROW, 2);
    pixel_hold = row_two;
    wait (pixels_accepted > row_one);
    register_write(ADDRESS_BLOCKS_PER_ROW, 4);
    pixel_hold = -1;
    finish_segment(20000, "BLOCKS_PER_ROW in flight");

    // CONTROL clear during traffic: the counters restart from 0
    model.plan_motion_blocks(6, 20, 30);
    wait_results_at_least(results_received + 2);
    for (int k = 0; k < bank_count; k++)
      register_read(engine_status_address(1, k), previous[k]);
    cleared_at = cycle_count;
    register_write(ADDRESS_CONTROL, 32'h1);
    for (int k = 0; k < bank_count; k++) begin
      register_read(engine_status_address(1, k), data);
      if (longint'(data) > cycle_count - cleared_at)
        fail($sformatf("engine 1 returns from bank %0d read %0d after a clear %0d cycles before",
                       k, data, cycle_count - cleared_at));
    end
    finish_segment(20000, "CONTROL clear in traffic");

    // Status counters count, and CONTROL clears them
    total = 0;
    for (int e = 0; e < engine_count; e++) begin
      for (int k = 0; k < word_count; k++) begin
        register_read(engine_status_address(e, k), data);
        if (k < BANKS)
          total += int'(data);
        else if (data != 0)
          fail($sformatf("engine %0d counts %0d mismatches from bank %0d", e, data, k - BANKS));
      end
    end
    if (total == 0)
      fail("no engine status word counted a read return");

    // Unmapped addresses that differ from a status word only in the page
    // still read 0 while the counters hold counts
    foreach (status_aliases[i])
      register_expect(status_aliases[i], 32'h0, $sformatf("unmapped address %h with counts held", status_aliases[i]));
    register_write(ADDRESS_CONTROL, 32'h1);
    for (int e = 0; e < engine_count; e++)
      for (int k = 0; k < word_count; k++)
        register_expect(engine_status_address(e, k), 32'h0, "status word after CONTROL clear");
  endtask

  // ------------------------------------------------------------------
  // Test: random
  // ------------------------------------------------------------------
  task automatic test_random();
    int count;
    int choice;
    set_rates(model.random.range(30, 100), model.random.range(30, 100), model.random.range(0, 20),
              model.random.range(30, 100), model.random.percent(30));
    set_blocks_per_row(model.random.range(2, 9));
    model.junk_bits = 1'b1;
    for (int b = 0; b < twenty_four; b++) begin
      count = (b == 7) ? 300 : model.random.range(1, 40);
      choice = model.random.range(0, 19);
      if (choice < 14) begin
        model.plan_motion_block(count);
      end else begin
        model.open_block();
        for (int n = 0; n < count; n++) begin
          if (model.random.percent(10))
            model.add_candidate(model.random.range(-128, 127), model.random.range(-128, 127));
          else
            model.add_random_candidate();
        end
        model.close_block(choice < 18 ? REFERENCE_RANDOM : REFERENCE_FLAT);
      end
    end
    finish_segment(40000, "random");
  endtask

  // ------------------------------------------------------------------
  // Test: engine_ports
  // ------------------------------------------------------------------
  // The spare engine stands outside the design, so that its return path
  // can be corrupted at its own ports. The simulator's assertion control
  // acts on every assertion at once, so the streams of dut stay idle for
  // the whole run.
  function automatic logic [66:0] engine_result(int block, int count, int score, int dx, int dy, int position);
    logic [66:0] word;
    word = '0;
    word[66:64] = 3'(block % 8);
    word[63:48] = 16'(count);
    if (count != 0) begin
      word[15:0] = 16'(score);
      word[23:16] = 8'(dx);
      word[31:24] = 8'(dy);
      word[47:32] = 16'(position);
    end
    return word;
  endfunction

  task automatic wait_port_results(int count, string what);
    int waited;
    waited = 0;
    while (u_port_engine.results.size() < count && !finished) begin
      @(posedge clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("%s: spare engine gave %0d of %0d results", what, u_port_engine.results.size(), count));
    end
  endtask

  // Compares every status word with the expected counts
  task automatic check_port_status(string what, int returns[BANKS], int mismatches[BANKS]);
    logic [15:0] value;
    string       line;
    string       problem;
    problem = "";
    line = "";
    for (int k = 0; k < sixteen; k++) begin
      u_port_engine.read_status(k, value);
      line = {line, $sformatf(" %0d", value)};
      if (k < BANKS && value != 16'(returns[k]) && problem == "")
        problem = $sformatf("returns from bank %0d read %0d, expected %0d", k, value, 16'(returns[k]));
      if (k >= BANKS && value != 16'(mismatches[k - BANKS]) && problem == "")
        problem = $sformatf("mismatches from bank %0d read %0d, expected %0d", k - BANKS, value, mismatches[k - BANKS]);
      if (k == BANKS - 1)
        line = {line, " |"};
    end
    $display("%s: spare engine status words%s", what, line);
    if (problem != "")
      fail($sformatf("%s: %s", what, problem));
  endtask

  task automatic test_engine_ports();
    logic [66:0] expected [$];
    logic [66:0] got;
    int          returns [BANKS];
    int          mismatches [BANKS];
    longint      all_back;
    int          margin;

    // Eight end-of-block markers behind one candidate: blocks 0 to 2 leave
    // the marker index at 3, block 3 holds the engine's one candidate, and
    // blocks 4 to 10 bring only their header and marker, as for an engine
    // that gets none of their candidates.
    repeat (20) @(posedge clk);
    for (int block = 0; block <= 10; block++) begin
      u_port_engine.send(2'd1, u_port_engine.header_word(block));
      if (block == 3)
        u_port_engine.send(2'd0, u_port_engine.candidate_word(-7, 5, 0, 3, block));
      u_port_engine.send(2'd2, u_port_engine.end_word(block));
      expected.push_back(engine_result(block, block == 3, 0, -7, 5, 0));
    end
    all_back = -1;
    while (u_port_engine.results.size() < 4 && !finished) begin
      @(posedge clk);
      if (all_back < 0 && u_port_engine.words.size() == 0 && u_port_engine.credits == me_pkg::CAND_QUEUE)
        all_back = cycle_count;
      if (cycle_count > 4000)
        fail("engine_ports: block 3 got no result");
    end
    margin = int'(cycle_count - all_back);
    if (all_back < 0 || margin < 3)
      fail($sformatf("engine_ports: the last marker left the queue %0d cycles before block 3's result, not 3 or more",
                     all_back < 0 ? -1 : margin));
    $display("engine_ports: eight end-of-block markers waited behind one candidate for %0d cycles", margin);
    wait_port_results(11, "engine_ports markers");
    repeat (50) @(posedge clk);
    if (u_port_engine.results.size() != 11)
      fail($sformatf("engine_ports: %0d results for 11 blocks", u_port_engine.results.size()));
    for (int block = 0; block <= 10 && !finished; block++) begin
      got = u_port_engine.results.pop_front();
      if (got !== expected[block])
        fail($sformatf("engine_ports: block %0d result %h, expected %h", block, got, expected[block]));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      returns[bank] = me_pkg::READS_PER_CAND / 4;
      mismatches[bank] = 0;
    end
    check_port_status("engine_ports markers", returns, mismatches);

    // Return faults, bank b taking b + 1 of them: one stray return in a
    // cycle without a read, then phase and valid faults on the reads of
    // block 11's two candidates
    $assertoff;
    for (int bank = 0; bank < BANKS; bank++)
      u_port_engine.stray_faults[bank] = 1;
    repeat (20) @(posedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      u_port_engine.phase_faults[bank] = bank / 2;
      u_port_engine.valid_faults[bank] = bank - bank / 2;
    end
    u_port_engine.send(2'd1, u_port_engine.header_word(11));
    u_port_engine.send(2'd0, u_port_engine.candidate_word(40, -20, 0, 17, 11));
    u_port_engine.send(2'd0, u_port_engine.candidate_word(-88, 32, 1, 17, 11));
    u_port_engine.send(2'd2, u_port_engine.end_word(11));
    wait_port_results(1, "engine_ports faults");
    got = u_port_engine.results.pop_front();
    if (got[66:48] !== {3'(11 % 8), 16'd2})
      fail($sformatf("engine_ports: block 11 result %h, expected slot 3 and 2 candidates", got));
    if (u_port_engine.faults_waiting() != 0)
      fail($sformatf("engine_ports: %0d return faults found no return to corrupt", u_port_engine.faults_waiting()));
    for (int bank = 0; bank < BANKS; bank++) begin
      if (u_port_engine.faults_driven[bank] != bank + 1)
        fail($sformatf("engine_ports: bench drove %0d faults on bank %0d, planned %0d",
                       u_port_engine.faults_driven[bank], bank, bank + 1));
      returns[bank] = u_port_engine.returns_driven[bank];
      mismatches[bank] = bank + 1;
    end
    check_port_status("engine_ports faults", returns, mismatches);

    // 65,535 more stray returns of banks 2 and 3: their mismatch words
    // stop at 0xFFFF and their return words wrap
    u_port_engine.stray_faults[2] = 65535;
    u_port_engine.stray_faults[3] = 65535;
    while (u_port_engine.faults_waiting() > 0 && !finished)
      @(posedge clk);
    repeat (5) @(posedge clk);
    for (int bank = 2; bank <= 3; bank++) begin
      returns[bank] = u_port_engine.returns_driven[bank];
      mismatches[bank] = 65535;
    end
    check_port_status("engine_ports saturation", returns, mismatches);

    // A clear word and a stray return of bank 5 in one cycle, and a stray
    // of bank 7 in the next: the clear wins, and the later one counts
    @(posedge clk);
    u_port_engine.clear_counts();
    u_port_engine.send(2'd3, '0);
    u_port_engine.stray_faults[5] = 1;
    u_port_engine.stray_faults[7] = 1;
    repeat (10) @(posedge clk);
    $asserton;
    for (int bank = 0; bank < BANKS; bank++) begin
      returns[bank] = (bank == 7);
      mismatches[bank] = (bank == 7);
    end
    check_port_status("engine_ports clear", returns, mismatches);

    // Clean returns count again with the assertion on
    u_port_engine.send(2'd1, u_port_engine.header_word(12));
    u_port_engine.send(2'd0, u_port_engine.candidate_word(13, -31, 4, 9, 12));
    u_port_engine.send(2'd2, u_port_engine.end_word(12));
    wait_port_results(1, "engine_ports clean");
    got = u_port_engine.results.pop_front();
    if (got !== engine_result(12, 1, 0, 13, -31, 4))
      fail($sformatf("engine_ports: block 12 result %h, expected %h", got, engine_result(12, 1, 0, 13, -31, 4)));
    for (int bank = 0; bank < BANKS; bank++)
      returns[bank] += me_pkg::READS_PER_CAND / 4;
    check_port_status("engine_ports clean", returns, mismatches);
  endtask

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    model = new(seed);
    model.verbose = $test$plusargs("verbose");
    pixel_random = new(seed, 1);
    candidate_random = new(seed, 2);
    result_random = new(seed, 3);
    register_random = new(seed, 4);
    $display("me_top_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    port_clock_on = (test_name == "engine_ports" || test_name == "workload");

    // Both resets at their minimum length before the first clock edge; the
    // falling edge lets the simulator's asynchronous clears act. test_mode
    // is high across that edge, so that the raw pins reach every reset
    // synchronizer, the engines' second ones too: from a random start a
    // synchronizer output that is already low would pass no edge on.
    test_mode = 1'b1;
    #0.5;
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
    #(reset_ns - 0.5);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "latency":      test_latency();
      "backlog":      test_backlog();
      "residues":     test_residues();
      "scores":       test_scores();
      "core_reset":   test_core_reset();
      "ctl_reset":    test_ctl_reset();
      "reset_sweep":  test_reset_sweep();
      "regs":         test_regs();
      "random":       test_random();
      "engine_ports": test_engine_ports();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    #1;
    if (!finished) begin
      finished = 1'b1;
      $display("me_top_tb: %0d core resets, %0d control resets, %0d cycles",
               core_resets, control_resets, cycle_count);
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 4000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
  end

endmodule
