// ------------------------------------------------------------------
// me_stream_monitor.sv
// Valid/ready protocol checks of one stream
// ------------------------------------------------------------------

module me_stream_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   stream_number,
  input  logic         valid,
  input  logic         ready,
  input  logic [127:0] data
);

  logic         pending;
  logic [127:0] pending_data;
  logic         was_running;

  function automatic string stream_name();
    case (stream_number)
      2'd0:    return "pixel";
      2'd1:    return "candidate";
      default: return "result";
    endcase
  endfunction

  task automatic fail(string reason);
    $display("[%0t] %s stream: %s", $time, stream_name(), reason);
    $display("BENCH FAIL %s stream protocol: %s", stream_name(), reason);
    $finish;
  endtask

  // Sampled at the edge, before the flops move
  initial begin
    pending = 1'b0;
    pending_data = '0;
    was_running = 1'b0;
    forever begin
      @(posedge clk);
      if (rst_n && was_running) begin
        if ($isunknown(valid) || $isunknown(ready))
          fail("valid or ready unknown");
        if (pending && !valid)
          fail("valid dropped before ready");
        if (pending && valid && data !== pending_data)
          fail($sformatf("data changed while waiting: %h to %h", pending_data, data));
      end
      pending = rst_n && valid && !ready;
      pending_data = data;
      was_running = rst_n;
    end
  end

endmodule
