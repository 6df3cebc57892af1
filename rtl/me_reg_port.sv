// ------------------------------------------------------------------
// me_reg_port.sv
// Register port and its control clock crossing
// ------------------------------------------------------------------

module me_reg_port (
  // Control side
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [31:0] ID_VALUE    = 32'h4D45_0100;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_OPEN    = 3'd1;
  localparam logic [2:0] STATE_CONFIRM = 3'd2;
  localparam logic [2:0] STATE_ACK     = 3'd3;
  localparam logic [2:0] STATE_LOCAL   = 3'd4;

  // Checks of the core reset state after the acknowledge toggle is seen
  localparam logic [1:0] CONFIRM_LAST  = 2'd2;

  // Wait of a control register access, so that reg_ack comes at least two
  // cycles after reg_req is sampled, as for every other access
  localparam logic [1:0] LOCAL_LAST    = 2'd1;

  logic        ctl_reset_n;
  logic        core_reset_ctl_n;
  logic        core_running;
  logic [1:0]  ctl_settle;
  logic        settled;

  logic [2:0]  state;
  logic [1:0]  confirm_count;
  logic        abort;
  logic        request_toggle;
  logic        request_echo;
  logic        request_launch;
  logic        done_expected;
  logic        done_toggle_sync;
  logic        handshake_idle;

  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        local_access;
  logic [31:0] local_rdata;
  logic        access_start;
  logic        local_start;
  logic        local_finish;
  logic        core_start;
  logic        core_abort;
  logic        core_capture;
  logic        core_finish;
  logic        status_clear;

  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        done_toggle;
  logic [31:0] rdata_hold;

  // ================================================================
  // Control clock domain
  // ================================================================

  // Control reset
  me_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_reset_n)
  );

  // The core reset has its own reset synchronizer here, so that it clears
  // the request toggle together with the core's toggles and releases it on
  // a ctl_clk edge. Logic reads the core reset state only through the level
  // synchronizer below, which sees the release two edges after the toggle.
  me_reset_sync u_core_reset_sync (
    .clk       (ctl_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_ctl_n)
  );

  me_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_reset_n),
    .d     (core_reset_ctl_n),
    .q     (core_running)
  );

  // Acknowledge toggle from the core
  me_sync #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_reset_n),
    .d     (done_toggle),
    .q     (done_toggle_sync)
  );

  // The request toggle is cleared by the core reset, not by ctl_rst_n, so
  // this copy of it passes a synchronizer before the state machine compares
  // it with the acknowledge toggle.
  me_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_echo_sync (
    .clk   (ctl_clk),
    .rst_n (ctl_reset_n),
    .d     (request_toggle),
    .q     (request_echo)
  );

  // Synchronizer flush after the control reset
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      ctl_settle <= 2'b00;
    end else begin
      ctl_settle <= {ctl_settle[0], 1'b1};
    end
  end

  assign settled = ctl_settle[1];

  // Access decode
  assign local_access   = (reg_addr == ADDR_ID) || (reg_addr == ADDR_STATUS);
  assign local_rdata    = (reg_addr == ADDR_ID) ? ID_VALUE : {30'd0, !core_running, abort};
  assign handshake_idle = (request_echo == done_toggle_sync);

  assign access_start = (state == STATE_IDLE) && reg_req && settled;
  assign local_start  = access_start && local_access;
  assign core_start   = access_start && !local_access && core_running && handshake_idle;
  assign core_abort   = ((state == STATE_OPEN) || (state == STATE_CONFIRM)) && !core_running;
  assign core_capture = (state == STATE_OPEN) && core_running && (done_toggle_sync == done_expected);
  assign core_finish  = (state == STATE_CONFIRM) && core_running && (confirm_count == CONFIRM_LAST);
  assign local_finish = (state == STATE_LOCAL) && (confirm_count == LOCAL_LAST);
  assign status_clear = local_start && reg_we && (reg_addr == ADDR_STATUS) && reg_wdata[0];

  // Access state
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      state <= STATE_IDLE;
    end else if (local_finish || core_abort || core_finish) begin
      state <= STATE_ACK;
    end else if (local_start) begin
      state <= STATE_LOCAL;
    end else if (core_start) begin
      state <= STATE_OPEN;
    end else if (core_capture) begin
      state <= STATE_CONFIRM;
    end else if ((state == STATE_ACK) && !reg_req) begin
      state <= STATE_IDLE;
    end
  end

  // An acknowledge toggle counts only if the core reset state stays clear
  // for the capture cycle and the two after it. A core reset that cleared
  // the toggle or rdata_hold just before the capture edge reaches
  // core_running within those cycles, even if its synchronizer resolves late.
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      confirm_count <= 2'd0;
    end else if (core_capture || local_start) begin
      confirm_count <= 2'd0;
    end else if ((state == STATE_CONFIRM) || (state == STATE_LOCAL)) begin
      confirm_count <= confirm_count + 2'd1;
    end
  end

  // Answer
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      reg_ack <= 1'b0;
    end else if (local_finish || core_abort || core_finish) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // The read data of a core access is taken in the cycle the acknowledge
  // toggle arrives. rdata_hold has then been stable since before the first
  // synchronizer edge, because the core loads it together with the toggle.
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      reg_rdata <= 32'd0;
    end else if (local_start) begin
      reg_rdata <= reg_we ? 32'd0 : local_rdata;
    end else if (core_abort) begin
      reg_rdata <= 32'd0;
    end else if (core_capture) begin
      reg_rdata <= held_we ? 32'd0 : rdata_hold;
    end
  end

  // STATUS.ABORT
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      abort <= 1'b0;
    end else if (core_abort) begin
      abort <= 1'b1;
    end else if (status_clear) begin
      abort <= 1'b0;
    end
  end

  // Request launch and expected acknowledge
  always_ff @(posedge ctl_clk or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      request_launch <= 1'b0;
      done_expected  <= 1'b0;
    end else begin
      request_launch <= core_start;
      if (core_start) begin
        done_expected <= !request_echo;
      end
    end
  end

  // The held write flag, address and data have no reset. ctl_rst_n must not
  // change them while the core may still capture them, and their value
  // never matters while no request is open, because every request loads
  // them one ctl_clk cycle before it flips the toggle. They load only while
  // the acknowledge toggle matches the request toggle, that is while the
  // core has nothing outstanding.
  always_ff @(posedge ctl_clk) begin
    if (core_start) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // The request toggle is left alone by ctl_rst_n, because clearing it
  // would look to the core like a new request and repeat the last access.
  // It flips one cycle after the held fields load, driven by a single flop,
  // so that a control reset near either edge never flips it without a whole
  // load behind it.
  always_ff @(posedge ctl_clk or negedge core_reset_ctl_n) begin
    if (!core_reset_ctl_n) begin
      request_toggle <= 1'b0;
    end else if (request_launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // ================================================================
  // Core clock domain
  // ================================================================

  // Request toggle
  me_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // Both toggles are 0 when the core leaves reset. The request toggle is
  // cleared with the core and flips again only after the control side has
  // seen the core running, at least four ctl_clk edges after rst_n rises,
  // so no toggle from before the reset can start an access.
  assign request_new = (request_sync != request_seen);

  // Core request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req     <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      core_req <= request_new;
      if (request_new) begin
        request_seen <= request_sync;
      end
    end
  end

  // Qualified crossing: the held write flag, address and data come from
  // ctl_clk and are captured here only with request_new, which follows the
  // synchronized request toggle. They were loaded at least one ctl_clk
  // period before the toggle flipped and hold until the acknowledge returns.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_we    <= 1'b0;
      core_addr  <= 16'd0;
      core_wdata <= 32'd0;
    end else if (request_new) begin
      core_we    <= held_we;
      core_addr  <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // Acknowledge toggle and read data. Qualified crossing: rdata_hold is read
  // in ctl_clk only when the synchronized acknowledge toggle matches the
  // request.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_toggle <= 1'b0;
      rdata_hold  <= 32'd0;
    end else if (core_done) begin
      done_toggle <= request_seen;
      rdata_hold  <= core_rdata;
    end
  end

endmodule
