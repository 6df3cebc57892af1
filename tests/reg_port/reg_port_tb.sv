// ------------------------------------------------------------------
// reg_port_tb.sv
// Unit testbench of the register port
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reg_port_tb;

  localparam real CTL_PERIOD  = 40.0;
  localparam real CORE_PERIOD = 8.474;
  localparam real RESET_MIN   = 200.0;
  localparam int  RESET_SKEW  = 4000;
  localparam int  ACK_LIMIT   = 200;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_BLOCKS   = 16'h0010;
  localparam logic [15:0] ADDR_SCRATCH  = 16'h0014;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0020;
  localparam logic [31:0] ID_VALUE      = 32'h4D45_0100;

  localparam int RESET_CORE = 0;
  localparam int RESET_CTL  = 1;
  localparam int RESET_BOTH = 2;

  // ================================================================
  // Clocks, resets and the design
  // ================================================================

  logic        clk;
  logic        ctl_clk;
  logic        rst_n;
  logic        rst_n_ctl_side;
  logic        rst_n_core_side;
  logic        ctl_rst_n;
  logic        core_rst_n;
  logic        test_mode;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        core_req;
  logic        core_we;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  int          core_delay;
  int          core_delay_list[3] = '{1, 16, 0};
  real         skew_list[3]       = '{0.5, 2.0, 4.0};

  initial begin
    clk = 1'b0;
    #($urandom_range(0, 8473) * 0.001);
    forever begin
      #(CORE_PERIOD / 2.0);
      clk = !clk;
    end
  end

  initial begin
    ctl_clk = 1'b0;
    #($urandom_range(0, 39999) * 0.001);
    forever begin
      #(CTL_PERIOD / 2.0);
      ctl_clk = !ctl_clk;
    end
  end

  // Reset tree skew. Each side sees the rst_n pin up to 4 ns late, a new
  // amount for every reset, the same for assertion and release. This also
  // stands in for a synchronizer that resolves one edge late.
  real     ctl_side_skew  = 0.0;
  real     core_side_skew = 0.0;
  realtime core_side_reset_time;

  // Core reset as the top synchronizes it
  me_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_core_side),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  me_reg_port u_dut (
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n_ctl_side),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_req   (core_req),
    .core_we    (core_we),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata)
  );

  reg_port_core_model u_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .delay_select (core_delay),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata)
  );

  // ================================================================
  // Reporting
  // ================================================================

  int errors;
  int checks;

  function automatic void check(input bit condition, input string name, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR [%s] %s", $time, name, text);
      if (errors >= 100) begin
        $fatal(1, "reg_port_tb FAILED, stopped after %0d errors", errors);
      end
    end
  endfunction

  // ================================================================
  // Host
  // ================================================================

  // Host state seen by the monitors
  bit          monitors_on;
  bit          host_open;
  int          host_core_issued;
  bit          core_served;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;

  function automatic bit is_local(input logic [15:0] addr);
    return (addr == ADDR_ID) || (addr == ADDR_STATUS);
  endfunction

  // Raise a request, 1 ns after a ctl_clk edge
  task automatic raise(input bit we, input logic [15:0] addr, input logic [31:0] wdata);
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    host_open = 1'b1;
    if (!is_local(addr)) begin
      host_core_issued++;
      core_served = 1'b0;
      host_we     = we;
      host_addr   = addr;
      host_wdata  = wdata;
    end
  endtask

  // The host shares ctl_rst_n, so it drops its request at once
  task automatic host_reset();
    reg_req   = 1'b0;
    host_open = 1'b0;
  endtask

  task automatic wait_ack(output bit got, output logic [31:0] rdata, output int cycles);
    got    = 1'b0;
    rdata  = 32'd0;
    cycles = 0;
    while (cycles < ACK_LIMIT) begin
      @(posedge ctl_clk);
      #1;
      cycles++;
      if (!ctl_rst_n || !reg_req) begin
        return;
      end
      if (reg_ack) begin
        got       = 1'b1;
        rdata     = reg_rdata;
        host_open = 1'b0;
        reg_req   = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_ack_low();
    int cycles;
    cycles = 0;
    while (reg_ack && cycles < ACK_LIMIT) begin
      @(posedge ctl_clk);
      #1;
      cycles++;
    end
    check(!reg_ack, "ack_protocol", "reg_ack stays high after reg_req fell");
  endtask

  task automatic next_edge();
    @(posedge ctl_clk);
    #1;
  endtask

  // Access engine. Every whole access runs in this one process, which keeps
  // the tasks that ask for one small.
  bit          command_valid;
  bit          command_we;
  logic [15:0] command_addr;
  logic [31:0] command_wdata;
  bit          result_got;
  logic [31:0] result_rdata;
  int          result_cycles;

  initial begin
    command_valid = 1'b0;
    forever begin
      wait (command_valid);
      next_edge();
      raise(command_we, command_addr, command_wdata);
      wait_ack(result_got, result_rdata, result_cycles);
      if (result_got) begin
        wait_ack_low();
      end
      command_valid = 1'b0;
    end
  end

  // One whole access, started at the next ctl_clk edge
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    command_we    = we;
    command_addr  = addr;
    command_wdata = wdata;
    command_valid = 1'b1;
    wait (!command_valid);
    rdata  = result_rdata;
    cycles = result_cycles;
    check(result_got, "access_completes", $sformatf("no acknowledge for %s of 0x%04h", we ? "write" : "read", addr));
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int          cycles;
    access(1'b1, addr, wdata, rdata, cycles);
  endtask

  // Reads carry random write data, which the port must ignore
  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    int cycles;
    access(1'b0, addr, $urandom, rdata, cycles);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check(rdata == value, name, $sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, value));
  endtask

  // ================================================================
  // Monitors
  // ================================================================

  int          core_requests;
  int          core_commits;
  bit          core_busy;
  logic        busy_we;
  logic [15:0] busy_addr;
  logic [31:0] busy_wdata;
  realtime     done_time;
  bit          done_seen;

  // Acknowledge only for an open access, never in the control reset
  always @(posedge reg_ack) begin
    if (monitors_on) begin
      check(host_open && reg_req, "ack_protocol", "reg_ack rose with no access open");
      check(ctl_rst_n, "ack_protocol", "reg_ack rose during the control reset");
    end
  end

  always @(posedge ctl_clk) begin
    if (monitors_on && !ctl_rst_n) begin
      check(!reg_ack, "ack_protocol", "reg_ack high during the control reset");
    end
  end

  // Each host access reaches the core at most once, whole and stable
  always @(posedge clk) begin
    if (monitors_on) begin
      if (!core_rst_n) begin
        core_busy = 1'b0;
      end
      if (core_req === 1'b1) begin
        core_requests++;
        check(!core_busy, "core_protocol", "core_req while an access is open");
        check(core_rst_n, "core_protocol", "core_req during the core reset");
        check(host_core_issued > 0 && !core_served, "no_repeat",
              $sformatf("core_req without a new host access (0x%04h)", core_addr));
        check({core_we, core_addr, core_wdata} == {host_we, host_addr, host_wdata}, "write_whole",
              $sformatf("core access we %0b 0x%04h 0x%08h, host gave we %0b 0x%04h 0x%08h",
                        core_we, core_addr, core_wdata, host_we, host_addr, host_wdata));
        core_served = 1'b1;
        core_busy   = 1'b1;
        done_seen   = 1'b0;
        busy_we     = core_we;
        busy_addr   = core_addr;
        busy_wdata  = core_wdata;
      end else if (core_busy) begin
        check({core_we, core_addr, core_wdata} == {busy_we, busy_addr, busy_wdata}, "core_stable",
              "core_we, core_addr or core_wdata changed before core_done");
      end
      if (core_done === 1'b1 && core_busy) begin
        core_busy = 1'b0;
        done_seen = 1'b1;
        done_time = $realtime;
        if (core_we) begin
          core_commits++;
        end
      end
    end
  end

  // ================================================================
  // Reset helpers
  // ================================================================

  task automatic drive_core_reset(input logic value);
    rst_n = value;
    fork
      begin
        #(ctl_side_skew);
        rst_n_ctl_side = value;
      end
      begin
        #(core_side_skew);
        rst_n_core_side = value;
      end
    join_none
  endtask

  task automatic assert_resets(input int kind);
    if (kind != RESET_CTL && rst_n) begin
      ctl_side_skew        = $urandom_range(0, RESET_SKEW) * 0.001;
      core_side_skew       = $urandom_range(0, RESET_SKEW) * 0.001;
      core_side_reset_time = $realtime + core_side_skew;
      drive_core_reset(1'b0);
    end
    if (kind != RESET_CORE) begin
      ctl_rst_n = 1'b0;
      host_reset();
    end
  endtask

  task automatic release_resets();
    if (!rst_n) begin
      drive_core_reset(1'b1);
    end
    ctl_rst_n = 1'b1;
  endtask

  task automatic reset_pulse(input int kind, input real length);
    assert_resets(kind);
    #(length);
    release_resets();
  endtask

  task automatic wait_ctl_cycles(input int count);
    repeat (count) begin
      next_edge();
    end
  endtask

  function automatic string kind_name(input int kind);
    if (kind == RESET_CORE) begin
      return "rst_n";
    end
    if (kind == RESET_CTL) begin
      return "ctl_rst_n";
    end
    return "both resets";
  endfunction

  // ================================================================
  // Tests
  // ================================================================

  // Random start state: both resets from time 0, exactly the minimum long
  task automatic test_start();
    logic [31:0] rdata;
    int          cycles;
    #(RESET_MIN - 1.0);
    release_resets();
    next_edge();
    raise(1'b0, ADDR_SCRATCH, 32'd0);
    begin
      bit got;
      wait_ack(got, rdata, cycles);
      check(got && rdata == 32'd0, "random_start", $sformatf("first access after start gave %0b 0x%08h", got, rdata));
      if (got) begin
        wait_ack_low();
      end
    end
    check(!$isunknown({reg_ack, reg_rdata, core_req, core_we, core_addr, core_wdata}), "random_start",
          "an output is unknown after reset");
    check(core_requests == 1, "random_start", $sformatf("%0d core requests after start, expected 1", core_requests));
    expect_reg(ADDR_STATUS, 32'd0, "random_start");
  endtask

  // Plain accesses of both register groups
  task automatic test_plain();
    logic [31:0] value;
    logic [31:0] rdata;
    int          cycles;
    int          shortest;
    int          longest;
    int          bound;
    int          latency_delays[2] = '{1, 16};

    core_delay = 0;
    expect_reg(ADDR_ID, ID_VALUE, "plain_access");
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "plain_access");
    expect_reg(ADDR_STATUS, 32'd0, "plain_access");
    expect_reg(ADDR_BLOCKS, 32'd120, "plain_access");
    expect_reg(ADDR_CONTROL, 32'd0, "plain_access");
    write_reg(ADDR_UNMAPPED, 32'h1234_5678);
    expect_reg(ADDR_UNMAPPED, 32'd0, "plain_access");
    write_reg(ADDR_BLOCKS, 32'hFFFF_ABCD);
    expect_reg(ADDR_BLOCKS, 32'h0000_ABCD, "plain_access");
    repeat (16) begin
      value = $urandom;
      write_reg(ADDR_SCRATCH, value);
      expect_reg(ADDR_SCRATCH, value, "plain_access");
    end

    // Latency of a core read, at the shortest and longest core answer. The
    // acknowledge toggle flips (4 + delay) clk periods after the request
    // toggle at most, and seven more ctl_clk edges bring reg_ack.
    foreach (latency_delays[i]) begin
      core_delay = latency_delays[i];
      bound      = 7 + int'($ceil((4 + core_delay) * CORE_PERIOD / CTL_PERIOD));
      shortest   = ACK_LIMIT;
      longest    = 0;
      repeat (8) begin
        access(1'b0, ADDR_SCRATCH, 32'd0, rdata, cycles);
        shortest = (cycles < shortest) ? cycles : shortest;
        longest  = (cycles > longest) ? cycles : longest;
      end
      check(longest <= bound, "latency", $sformatf("core read took %0d ctl_clk cycles, bound %0d", longest, bound));
      $display("latency: core read, %0d-cycle core answer: %0d to %0d ctl_clk cycles from raising reg_req to reg_ack (bound %0d)",
               core_delay, shortest, longest, bound);
    end
    access(1'b0, ADDR_ID, 32'd0, rdata, cycles);
    $display("latency: control register read: %0d ctl_clk cycles from reg_req to reg_ack", cycles);
    core_delay = 0;
  endtask

  // A core access waits with reg_ack low while the core is in reset
  task automatic test_core_wait(input bit we);
    logic [31:0] rdata;
    logic [31:0] value;
    int          requests;
    int          cycles;
    bit          got;

    value = $urandom;
    assert_resets(RESET_CORE);
    wait_ctl_cycles(5);
    expect_reg(ADDR_STATUS, 32'd2, "core_wait");
    requests = core_requests;
    next_edge();
    raise(we, ADDR_SCRATCH, value);
    repeat (20) begin
      next_edge();
      check(!reg_ack, "core_wait", "reg_ack rose while the core is in reset");
    end
    check(core_requests == requests, "core_wait", "core_req while the core is in reset");
    #($urandom_range(0, 39999) * 0.001);
    release_resets();
    wait_ack(got, rdata, cycles);
    check(got, "core_wait", "a waiting access never completed after the core reset");
    if (got) begin
      wait_ack_low();
    end
    if (!we) begin
      check(rdata == 32'd0, "core_wait", $sformatf("read after the core reset gave 0x%08h", rdata));
    end
    expect_reg(ADDR_STATUS, 32'd0, "core_wait");
    expect_reg(ADDR_SCRATCH, we ? value : 32'd0, "core_wait");
  endtask

  // No access is taken while the control side is in reset
  task automatic test_ctl_reset_hold(input int kind, input bit local_read);
    logic [31:0] rdata;
    logic [31:0] value;
    int          requests;
    int          commits;
    int          cycles;
    bit          got;

    value = $urandom;
    write_reg(ADDR_SCRATCH, ~value);
    requests = core_requests;
    commits  = core_commits;
    next_edge();
    assert_resets(kind);
    next_edge();
    if (local_read) begin
      raise(1'b0, ADDR_STATUS, 32'd0);
    end else begin
      raise(1'b1, ADDR_SCRATCH, value);
    end
    repeat (4) begin
      next_edge();
      check(!reg_ack, "ctl_reset_idle", "reg_ack during the control reset");
    end
    check(core_requests == requests, "ctl_reset_idle", "core_req from an access raised during the control reset");
    #(RESET_MIN - 5.0 * CTL_PERIOD + $urandom_range(0, 39999) * 0.001);
    release_resets();
    wait_ack(got, rdata, cycles);
    check(got, "ctl_reset_idle", "an access held through the control reset was not taken after it");
    if (got) begin
      wait_ack_low();
    end
    if (local_read) begin
      check(rdata[0] == 1'b0 && (kind == RESET_BOTH || rdata == 32'd0), "ctl_reset_idle",
            $sformatf("STATUS after %s read 0x%08h", kind_name(kind), rdata));
    end else begin
      check(core_commits == commits + 1, "ctl_reset_idle",
            $sformatf("%0d writes for one access held through the control reset", core_commits - commits));
      expect_reg(ADDR_SCRATCH, value, "ctl_reset_idle");
    end
  endtask

  // An access in the first ctl_clk cycle after a reset of exactly the minimum length
  task automatic test_first_cycle(input int kind, input int access_kind);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] stored;
    int          cycles;
    bit          got;

    value = $urandom;
    write_reg(ADDR_SCRATCH, value);
    stored = (kind == RESET_CTL) ? value : 32'd0;
    #($urandom_range(0, 39999) * 0.001);
    reset_pulse(kind, RESET_MIN);
    next_edge();
    case (access_kind)
      0: raise(1'b0, ADDR_STATUS, 32'd0);
      1: raise(1'b0, ADDR_SCRATCH, 32'd0);
      default: raise(1'b1, ADDR_SCRATCH, ~value);
    endcase
    wait_ack(got, rdata, cycles);
    check(got, "first_cycle", $sformatf("no acknowledge for an access in the first cycle after %s", kind_name(kind)));
    if (got) begin
      wait_ack_low();
    end
    case (access_kind)
      0: begin
        if (kind == RESET_CTL) begin
          check(rdata == 32'd0, "first_cycle", $sformatf("STATUS 0x%08h right after ctl_rst_n", rdata));
        end else begin
          check(rdata[0] == 1'b0, "first_cycle", $sformatf("STATUS 0x%08h right after %s", rdata, kind_name(kind)));
        end
      end
      1: check(rdata == stored, "first_cycle",
               $sformatf("SCRATCH 0x%08h right after %s, expected 0x%08h", rdata, kind_name(kind), stored));
      default: expect_reg(ADDR_SCRATCH, ~value, "first_cycle");
    endcase
    read_reg(ADDR_SCRATCH, rdata);
    expect_reg(ADDR_STATUS, 32'd0, "first_cycle");
  endtask

  // Outcomes seen by one sweep
  int outcome_finished;
  int outcome_aborted;
  int outcome_late_ack;
  int outcome_written;
  int outcome_dropped;

  // Reset asserted in clk cycle 'point' of an open access, for exactly the minimum length
  task automatic sweep_point(input int kind, input bit we, input int point, input int delay,
                             output bit finished);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] blocks;
    logic [31:0] rdata;
    logic [31:0] status;
    realtime     reset_time;
    realtime     ack_time;
    int          commits;
    int          requests;
    int          cycles;
    bit          got;
    bit          done_first;
    string       where;

    old_value = $urandom | 32'h1;
    new_value = ~old_value;
    blocks    = $urandom_range(1, 32'hFFFF);
    core_delay = 0;
    write_reg(ADDR_SCRATCH, old_value);
    write_reg(ADDR_BLOCKS, blocks);
    core_delay = delay;
    commits  = core_commits;
    ack_time = 0;
    where    = $sformatf("%s at clk cycle %0d of a %s (core delay %0d)", kind_name(kind), point,
                         we ? "write" : "read", delay);

    next_edge();
    raise(we, ADDR_SCRATCH, new_value);
    fork
      begin
        repeat (point) begin
          @(posedge clk);
        end
        #($urandom_range(1, 8473) * 0.001);
        reset_time = $realtime;
        reset_pulse(kind, RESET_MIN);
      end
      begin
        wait_ack(got, rdata, cycles);
        ack_time = $realtime;
        if (got) begin
          wait_ack_low();
        end
      end
    join
    // The host samples reg_ack before a reset pulse that starts in the same
    // time step, so an acknowledge seen then came first.
    finished   = got && (ack_time <= reset_time);
    done_first = core_served && done_seen && (done_time < core_side_reset_time);
    requests   = core_requests;
    core_delay = 0;

    if (kind == RESET_CORE) begin
      // Completed by the port: normally, or with read data 0 and ABORT
      check(got, "core_reset_outcome", {"no acknowledge after ", where});
      read_reg(ADDR_STATUS, status);
      if (!done_first) begin
        check(status[0], "core_reset_outcome", {"ABORT not set after ", where});
      end
      if (finished) begin
        outcome_finished++;
      end else if (status[0]) begin
        outcome_aborted++;
      end else begin
        outcome_late_ack++;
      end
      if (status[0]) begin
        check(rdata == 32'd0, "core_reset_outcome", $sformatf("aborted read data 0x%08h after %s", rdata, where));
        write_reg(ADDR_STATUS, 32'd0);
        read_reg(ADDR_STATUS, status);
        check(status[0], "core_reset_outcome", "writing 0 cleared ABORT");
        write_reg(ADDR_ID, 32'hFFFF_FFFF);
        read_reg(ADDR_STATUS, status);
        check(status[0], "core_reset_outcome", "writing ID cleared ABORT");
        write_reg(ADDR_STATUS, 32'd1);
        read_reg(ADDR_STATUS, status);
        check(!status[0], "core_reset_outcome", "writing 1 left ABORT set");
      end else if (!we) begin
        check(rdata == old_value, "core_reset_outcome",
              $sformatf("read data 0x%08h, expected 0x%08h, after %s", rdata, old_value, where));
      end
      check(core_commits - commits <= (done_first ? 1 : 0), "write_whole", {"write after the reset, ", where});
      expect_reg(ADDR_SCRATCH, 32'd0, "port_recovers");
      expect_reg(ADDR_BLOCKS, 32'd120, "port_recovers");
      expect_reg(ADDR_STATUS, 32'd0, "port_recovers");
    end else begin
      // Control reset: no acknowledge, the write whole or not at all. A write
      // cut off by a short reset can still land after it, so the port must
      // finish it before the read below reaches the core.
      if (got && !finished) begin
        check(1'b0, "ack_protocol", {"acknowledge after ", where});
      end
      if (kind == RESET_CTL) begin
        read_reg(ADDR_SCRATCH, rdata);
        check(rdata == ((we && core_commits != commits) ? new_value : old_value), "write_whole",
              $sformatf("SCRATCH 0x%08h, old 0x%08h, new 0x%08h, after %s", rdata, old_value, new_value, where));
        check(core_commits - commits <= (we ? 1 : 0), "write_whole",
              $sformatf("%0d writes after %s", core_commits - commits, where));
        expect_reg(ADDR_BLOCKS, {16'd0, blocks[15:0]}, "write_whole");
      end else begin
        expect_reg(ADDR_SCRATCH, 32'd0, "port_recovers");
        check(core_commits - commits <= ((we && done_first) ? 1 : 0), "write_whole",
              $sformatf("%0d writes after %s", core_commits - commits, where));
        expect_reg(ADDR_BLOCKS, 32'd120, "port_recovers");
      end
      expect_reg(ADDR_STATUS, 32'd0, "port_recovers");
      if (finished) begin
        outcome_finished++;
      end else if (core_commits != commits) begin
        outcome_written++;
      end else begin
        outcome_dropped++;
      end
    end
    check(core_requests == requests + 2, "no_repeat", {"extra core request after ", where});

    // The port still works
    write_reg(ADDR_SCRATCH, new_value ^ 32'h5A5A_5A5A);
    expect_reg(ADDR_SCRATCH, new_value ^ 32'h5A5A_5A5A, "port_recovers");
  endtask

  // Core reset that reaches the core side just before a ctl_clk edge and the
  // control side just after it, at each of the first edges after the core
  // answered. This is the order a late synchronizer would also produce.
  realtime last_ctl_edge;

  always @(posedge ctl_clk) begin
    last_ctl_edge = $realtime;
  end

  task automatic test_skewed_reset(input bit we, input int edge_index, input real early, input real late);
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] status;
    realtime     target;
    int          commits;
    int          cycles;
    bit          got;
    bit          done_first;
    string       where;

    value = $urandom | 32'h1;
    write_reg(ADDR_SCRATCH, value);
    commits = core_commits;
    where   = $sformatf("rst_n %0.1f ns before ctl_clk edge %0d after the core answered a %s, control side %0.1f ns after it",
                        early, edge_index, we ? "write" : "read", late);
    next_edge();
    raise(we, ADDR_SCRATCH, ~value);
    fork
      begin
        for (int wait_cycles = 0; wait_cycles < 40 * ACK_LIMIT; wait_cycles++) begin
          @(posedge clk);
          if (core_done === 1'b1) begin
            break;
          end
        end
        #0.1;
        target = last_ctl_edge + edge_index * CTL_PERIOD - early;
        if (target > $realtime) begin
          #(target - $realtime);
        end
        ctl_side_skew        = early + late;
        core_side_skew       = 0.0;
        core_side_reset_time = $realtime;
        drive_core_reset(1'b0);
        #(RESET_MIN);
        release_resets();
      end
      begin
        wait_ack(got, rdata, cycles);
        if (got) begin
          wait_ack_low();
        end
      end
    join
    done_first = done_seen && (done_time < core_side_reset_time);

    check(got, "core_reset_outcome", {"no acknowledge, ", where});
    read_reg(ADDR_STATUS, status);
    if (status[0]) begin
      check(rdata == 32'd0, "core_reset_outcome", $sformatf("aborted read data 0x%08h, %s", rdata, where));
      write_reg(ADDR_STATUS, 32'd1);
    end else begin
      check(done_first, "core_reset_outcome", {"acknowledge without the core's answer, ", where});
      if (!we) begin
        check(rdata == value, "core_reset_outcome",
              $sformatf("read data 0x%08h, expected 0x%08h, %s", rdata, value, where));
      end
    end
    check(core_commits - commits <= ((we && done_first) ? 1 : 0), "write_whole", {"write after the reset, ", where});
    expect_reg(ADDR_SCRATCH, 32'd0, "port_recovers");
    expect_reg(ADDR_STATUS, 32'd0, "port_recovers");
  endtask

  // Every clk cycle of the access, until it finished before the reset
  task automatic sweep(input int kind, input bit we, input int delay);
    bit finished;
    bit all_finished;
    int point;
    int done_points;
    point            = 0;
    done_points      = 0;
    outcome_finished = 0;
    outcome_aborted  = 0;
    outcome_late_ack = 0;
    outcome_written  = 0;
    outcome_dropped  = 0;
    while (done_points < 3 && point < 400) begin

      // A core reset near the capture edge needs more than one try a cycle
      all_finished = 1'b1;
      for (int attempt = 0; attempt < ((kind == RESET_CORE) ? 2 : 1); attempt++) begin
        sweep_point(kind, we, point, delay, finished);
        all_finished = all_finished && finished;
      end
      done_points = all_finished ? done_points + 1 : 0;
      point++;
    end
    if (kind == RESET_CORE) begin
      $display("sweep: %s during a %s, core delay %0d: clk cycles 0 to %0d, %0d finished first, %0d aborted, %0d acknowledged late",
               kind_name(kind), we ? "write" : "read", delay, point - 1, outcome_finished, outcome_aborted,
               outcome_late_ack);
    end else begin
      $display("sweep: %s during a %s, core delay %0d: clk cycles 0 to %0d, %0d finished first, %0d written, %0d not written",
               kind_name(kind), we ? "write" : "read", delay, point - 1, outcome_finished, outcome_written,
               outcome_dropped);
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================

  // The whole run takes about 5 ms
  initial begin
    #(20.0e6);
    check(1'b0, "watchdog", "the run did not end within 20 ms");
    $fatal(1, "reg_port_tb FAILED");
  end

  initial begin
    errors           = 0;
    checks           = 0;
    monitors_on      = 1'b0;
    host_open        = 1'b0;
    host_core_issued = 0;
    core_served      = 1'b1;
    core_requests    = 0;
    core_commits     = 0;
    core_busy        = 1'b0;
    done_seen        = 1'b0;
    core_delay       = 0;
    test_mode        = 1'b1;
    rst_n            = 1'b1;
    rst_n_ctl_side   = 1'b1;
    rst_n_core_side  = 1'b1;
    ctl_rst_n        = 1'b1;
    reg_req          = 1'b0;
    reg_we           = 1'b0;
    reg_addr         = 16'd0;
    reg_wdata        = 32'd0;

    // Power-up from a random state. The simulator clears an asynchronous
    // reset flop only on a reset edge, so start in test mode, where every
    // synchronized reset follows its high pin, and then let all of them fall.
    #0.1;
    test_mode = 1'b0;
    assert_resets(RESET_BOTH);
    #0.9;
    monitors_on = 1'b1;

    test_start();
    test_plain();
    for (int we = 0; we < 2; we++) begin
      test_core_wait(we[0]);
    end
    for (int variant = 0; variant < 4; variant++) begin
      test_ctl_reset_hold(variant[1] ? RESET_BOTH : RESET_CTL, variant[0]);
    end
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int access_kind = 0; access_kind < 3; access_kind++) begin
        test_first_cycle(kind, access_kind);
      end
    end
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      foreach (skew_list[i]) begin
        for (int variant = 0; variant < 3; variant++) begin
          test_skewed_reset(variant == 1, edge_index, skew_list[i], (variant == 2) ? 0.5 : skew_list[i]);
        end
      end
    end
    foreach (core_delay_list[i]) begin
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        for (int we = 0; we < 2; we++) begin
          sweep(kind, we[0], core_delay_list[i]);
        end
      end
    end

    $display("reg_port_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "reg_port_tb FAILED");
    end
    $display("reg_port_tb PASSED");
    $finish;
  end

endmodule
