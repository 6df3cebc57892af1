// ------------------------------------------------------------------
// me_register_monitor.sv
// Four-phase protocol checks of the register port
// ------------------------------------------------------------------

module me_register_monitor (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack
);

  logic        previous_request;
  logic        previous_ack;
  logic        previous_reset_n;
  logic [48:0] previous_command;
  int          reset_edges;

  task automatic fail(string reason);
    $display("[%0t] register port: %s", $time, reason);
    $display("BENCH FAIL register port protocol: %s", reason);
    $finish;
  endtask

  // Sampled at the edge, before the flops move
  initial begin
    previous_request = 1'b0;
    previous_ack = 1'b0;
    previous_reset_n = 1'b0;
    previous_command = '0;
    reset_edges = 0;
    forever begin
      @(posedge ctl_clk);
      reset_edges = ctl_rst_n ? 0 : reset_edges + 1;
      if (reset_edges > 1 && reg_ack)
        fail("reg_ack high during control reset");
      if (ctl_rst_n && previous_reset_n) begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
        if (reg_ack && !previous_ack && !previous_request)
          fail("reg_ack rose without a request");
        if (!reg_ack && previous_ack && previous_request)
          fail("reg_ack fell before reg_req");
        if (reg_req && !previous_request && previous_ack)
          fail("host raised reg_req before reg_ack fell");
        if (reg_req && previous_request && !previous_ack && {reg_we, reg_addr, reg_wdata} !== previous_command)
          fail("host changed an open request");
      end
      previous_request = reg_req;
      previous_ack = reg_ack;
      previous_reset_n = ctl_rst_n;
      previous_command = {reg_we, reg_addr, reg_wdata};
    end
  end

endmodule
