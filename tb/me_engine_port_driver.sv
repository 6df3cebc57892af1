// ------------------------------------------------------------------
// me_engine_port_driver.sv
// Spare engine driven at its own ports
// ------------------------------------------------------------------

`timescale 1ns/1ps

module me_engine_port_driver
  import me_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode
);

  // ------------------------------------------------------------------
  // Engine
  // ------------------------------------------------------------------
  logic [3:0]   xb_phase;
  logic         rreq_valid;
  logic [8:0]   rreq_addr_even;
  logic [8:0]   rreq_addr_odd;
  logic [1:0]   rreq_pair;
  logic [1:0]   rret_valid = '0;
  logic [6:0]   rret_tag_even = '0;
  logic [6:0]   rret_tag_odd = '0;
  logic [127:0] rret_data = '0;
  logic         cand_valid = 1'b0;
  logic [1:0]   cand_kind = '0;
  logic [47:0]  cand_data = '0;
  logic         cand_credit;
  logic         res_valid;
  logic [66:0]  res_data;
  logic [3:0]   sts_sel = '0;
  logic [15:0]  sts_data;
  logic [1:0]   scan_out;

  me_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .cfg_engine_id  (2'd0),
    .xb_phase       (xb_phase),
    .rreq_valid     (rreq_valid),
    .rreq_addr_even (rreq_addr_even),
    .rreq_addr_odd  (rreq_addr_odd),
    .rreq_pair      (rreq_pair),
    .rret_valid     (rret_valid),
    .rret_tag_even  (rret_tag_even),
    .rret_tag_odd   (rret_tag_odd),
    .rret_data      (rret_data),
    .rret_ref_valid (1'b0),
    .rret_ref_addr  (8'd0),
    .cand_valid     (cand_valid),
    .cand_kind      (cand_kind),
    .cand_data      (cand_data),
    .cand_credit    (cand_credit),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .sts_sel        (sts_sel),
    .sts_data       (sts_data)
  );

  // ------------------------------------------------------------------
  // Crossbar phase
  // ------------------------------------------------------------------
  logic [3:0] crossbar_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossbar_count <= '0;
      xb_phase <= 4'd3;
    end else begin
      crossbar_count <= crossbar_count + 4'd1;
      xb_phase <= crossbar_count + 4'd4;
    end
  end

  // ------------------------------------------------------------------
  // Read returns
  // ------------------------------------------------------------------
  // A request seen on rreq_ is answered on rret_ four cycles later, with
  // the phase of the cycle after the request, as the crossbar answers it.
  logic       read_valid [4];
  logic [1:0] read_pair [4];
  logic [3:0] read_phase [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        read_valid[stage] <= 1'b0;
        read_pair[stage] <= '0;
        read_phase[stage] <= '0;
      end
    end else begin
      read_valid[3] <= rreq_valid;
      read_pair[3] <= rreq_pair;
      read_phase[3] <= crossbar_count + 4'd1;
      for (int stage = 0; stage < 3; stage++) begin
        read_valid[stage] <= read_valid[stage + 1];
        read_pair[stage] <= read_pair[stage + 1];
        read_phase[stage] <= read_phase[stage + 1];
      end
    end
  end

  // Faults still to drive, and what was driven since the last clear
  int phase_faults [BANKS];
  int valid_faults [BANKS];
  int stray_faults [BANKS];
  int returns_driven [BANKS];
  int faults_driven [BANKS];

  // Flat window pixels, so that every candidate has no variance
  localparam logic [7:0] PIXEL = 8'h5A;

  function automatic int faults_waiting();
    int total;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++)
      total += phase_faults[bank] + valid_faults[bank] + stray_faults[bank];
    return total;
  endfunction

  function automatic void clear_counts();
    for (int bank = 0; bank < BANKS; bank++) begin
      returns_driven[bank] = 0;
      faults_driven[bank] = 0;
    end
  endfunction

  // A phase fault flips phase bit 0 of a read's half and a valid fault
  // drops it; both count against the bank that the read expected. A stray
  // return takes a cycle with no read and counts against the bank in its
  // tag, on the half of that bank.
  task automatic drive_returns();
    logic [1:0] valid;
    logic [6:0] tag [2];
    int         bank;
    for (int half = 0; half < 2; half++) begin
      bank = 2 * int'(read_pair[0]) + half;
      valid[half] = read_valid[0];
      tag[half] = {read_pair[0], 1'(half), read_phase[0]};
      if (read_valid[0] && phase_faults[bank] > 0) begin
        phase_faults[bank]--;
        faults_driven[bank]++;
        tag[half][0] = !tag[half][0];
      end else if (read_valid[0] && valid_faults[bank] > 0) begin
        valid_faults[bank]--;
        faults_driven[bank]++;
        valid[half] = 1'b0;
      end
      if (!read_valid[0]) begin
        for (int stray = half; stray < BANKS; stray += 2) begin
          if (!valid[half] && stray_faults[stray] > 0) begin
            stray_faults[stray]--;
            faults_driven[stray]++;
            valid[half] = 1'b1;
            tag[half] = {3'(stray), crossbar_count};
          end
        end
      end
      if (valid[half])
        returns_driven[tag[half][6:4]]++;
    end
    rret_valid = valid;
    rret_tag_even = tag[0];
    rret_tag_odd = tag[1];
    rret_data = {16{PIXEL}};
  endtask

  // ------------------------------------------------------------------
  // Candidate words
  // ------------------------------------------------------------------
  // The top's credit protocol: four credits after the reset, one word of
  // kind 0 to 2 for each credit, and a clear word without one.
  logic [49:0] words [$];
  int          credits = CAND_QUEUE;

  function automatic void send(logic [1:0] kind, logic [47:0] data);
    words.push_back({kind, data});
  endfunction

  // Header sums end in binary 101, so that a header left at the queue
  // head never reads as the reference slot of block 3, 11 or 19.
  function automatic logic [47:0] header_word(int block);
    logic [15:0] sum;
    logic [31:0] variance;
    sum = 16'h4005 + 16'(block << 4);
    variance = 32'h0123_4567 + 32'(block);
    return {variance, sum};
  endfunction

  function automatic logic [47:0] candidate_word(int dx, int dy, int position, int base_slot, int block);
    return {8'd0, 3'(block), 5'(base_slot), 16'(position), 8'(dy), 8'(dx)};
  endfunction

  function automatic logic [47:0] end_word(int block);
    return 48'(block % REF_SLOTS);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits = CAND_QUEUE;
    else if (cand_credit)
      credits++;
  end

  // Inputs change at the falling edge, away from the sampling edge
  always @(negedge clk) begin
    cand_valid = 1'b0;
    if (!rst_n) begin
      words.delete();
      rret_valid = '0;
      clear_counts();
      for (int bank = 0; bank < BANKS; bank++) begin
        phase_faults[bank] = 0;
        valid_faults[bank] = 0;
        stray_faults[bank] = 0;
      end
    end else begin
      if (words.size() > 0 && (words[0][49:48] == 2'd3 || credits > 0)) begin
        cand_valid = 1'b1;
        cand_kind = words[0][49:48];
        cand_data = words[0][47:0];
        if (cand_kind != 2'd3)
          credits--;
        void'(words.pop_front());
      end
      drive_returns();
    end
  end

  // ------------------------------------------------------------------
  // Results and status
  // ------------------------------------------------------------------
  logic [66:0] results [$];

  always @(posedge clk)
    if (rst_n && res_valid)
      results.push_back(res_data);

  // sts_data shows the selected word two cycles after sts_sel
  task automatic read_status(int word, output logic [15:0] value);
    @(negedge clk);
    sts_sel = 4'(word);
    repeat (3) @(posedge clk);
    #1;
    value = sts_data;
  endtask

endmodule
