// ------------------------------------------------------------------
// me_xbar.sv
// Window banks and the time-division read crossbar
// ------------------------------------------------------------------

module me_xbar (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Crossbar phase to the engines
  output logic [3:0]         xb_phase,

  // Engine read requests
  input  logic [3:0]         rreq_valid,
  input  logic [3:0][8:0]    rreq_addr_even,
  input  logic [3:0][8:0]    rreq_addr_odd,
  input  logic [3:0][1:0]    rreq_pair,

  // Engine read returns
  output logic [3:0][1:0]    rret_valid,
  output logic [3:0][6:0]    rret_tag_even,
  output logic [3:0][6:0]    rret_tag_odd,
  output logic [3:0][127:0]  rret_data,
  output logic [3:0]         rret_ref_valid,
  output logic [3:0][7:0]    rret_ref_addr,

  // Window writes from the pair queues
  input  logic [3:0]         write_pending_next,
  input  logic [3:0][8:0]    write_addr,
  input  logic [3:0][127:0]  write_data,
  output logic [3:0]         write_grant,

  // Reference words from the staging buffer
  output logic [3:0]         return_busy_early,
  input  logic [3:0]         take_ref,
  input  logic [63:0]        ref_data,
  input  logic [7:0]         ref_addr
);

  logic [3:0]            phase;
  logic [3:0]            phase_next;
  logic [1:0]            request_rotation;
  logic [3:0][1:0]       owner_next;
  logic [3:0]            owner_request_next;
  logic [3:0]            grant_next;
  logic [3:0][3:0]       read_select;
  logic [3:0]            read_enable;

  logic [3:0]            station_valid;
  logic [3:0][8:0]       station_addr_even;
  logic [3:0][8:0]       station_addr_odd;
  logic [3:0]            return_busy;
  logic [3:0][1:0]       scheduled_pair;

  logic [7:0][63:0]      bank_data;
  logic [7:0]            bank_valid;
  logic [7:0][3:0]       bank_phase;

  // ================================================================
  // Phase counter
  // ================================================================

  assign phase_next = phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= 4'd0;
      xb_phase <= 4'd3;
    end else begin
      phase    <= phase_next;
      xb_phase <= phase_next + 4'd3;
    end
  end

  // ================================================================
  // Bank select for the next cycle
  // ================================================================

  // A pair is written when its owner's request, which reaches the station
  // next cycle, is not valid.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      owner_next[p]         = 2'(p) - phase_next[2:1];
      owner_request_next[p] = rreq_valid[owner_next[p]];
      grant_next[p]         = write_pending_next[p] & ~owner_request_next[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      read_enable <= '0;
      write_grant <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int e = 0; e < 4; e++) begin
          read_select[p][e] <= (owner_next[p] == 2'(e)) & ~grant_next[p];
        end
        read_enable[p] <= owner_request_next[p];
        write_grant[p] <= grant_next[p];
      end
    end
  end

  // ================================================================
  // Request stations
  // ================================================================

  for (genvar e = 0; e < 4; e++) begin : g_request
    assign scheduled_pair[e] = 2'(e) + phase[2:1];

    me_xbar_request_station u_station (
      .clk               (clk),
      .rst_n             (rst_n),
      .rreq_valid        (rreq_valid[e]),
      .rreq_addr_even    (rreq_addr_even[e]),
      .rreq_addr_odd     (rreq_addr_odd[e]),
      .rreq_pair         (rreq_pair[e]),
      .scheduled_pair    (scheduled_pair[e]),
      .station_valid     (station_valid[e]),
      .station_addr_even (station_addr_even[e]),
      .station_addr_odd  (station_addr_odd[e]),
      .return_busy_early (return_busy_early[e]),
      .return_busy       (return_busy[e])
    );
  end

  // ================================================================
  // Banks
  // ================================================================

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int PAIR = b / 2;
    localparam int HALF = b % 2;

    logic [3:0][8:0] bank_station_addr;

    for (genvar e = 0; e < 4; e++) begin : g_addr
      assign bank_station_addr[e] = (HALF == 1) ? station_addr_odd[e] : station_addr_even[e];
    end

    me_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_select  (read_select[PAIR]),
      .station_addr (bank_station_addr),
      .read_enable  (read_enable[PAIR]),
      .write_grant  (write_grant[PAIR]),
      .write_addr   (write_addr[PAIR]),
      .write_data   (write_data[PAIR][64*HALF +: 64]),
      .phase        (phase),
      .data         (bank_data[b]),
      .data_valid   (bank_valid[b]),
      .data_phase   (bank_phase[b])
    );
  end

  // ================================================================
  // Return stations
  // ================================================================

  // The pair select of the next cycle serves the reads that met the bank
  // select in the cycle before this one.
  assign request_rotation = phase[2:1] - {1'b0, ~phase[0]};

  for (genvar e = 0; e < 4; e++) begin : g_return
    me_xbar_return_station u_station (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .engine_id        (2'(e)),
      .request_rotation (request_rotation),
      .bank_data      (bank_data),
      .bank_valid     (bank_valid),
      .bank_phase     (bank_phase),
      .return_busy    (return_busy[e]),
      .take_ref       (take_ref[e]),
      .ref_data       (ref_data),
      .ref_addr       (ref_addr),
      .rret_valid     (rret_valid[e]),
      .rret_tag_even  (rret_tag_even[e]),
      .rret_tag_odd   (rret_tag_odd[e]),
      .rret_data      (rret_data[e]),
      .rret_ref_valid (rret_ref_valid[e]),
      .rret_ref_addr  (rret_ref_addr[e])
    );
  end

  // ================================================================
  // Checks
  // ================================================================

  // A station's request always lands in a read select of its pair
  for (genvar e = 0; e < 4; e++) begin : g_check
    request_selected : assert property (
      @(posedge clk) disable iff (!rst_n)
        station_valid[e] |-> read_select[scheduled_pair[e]][e] & read_enable[scheduled_pair[e]]
    );
  end

endmodule
