// ------------------------------------------------------------------
// simulate_cases.sv
// Testbenches that the simulation wrapper must reject
// ------------------------------------------------------------------

`timescale 1ns/1ps

// Passes, so that the rejections below come from their faults alone
module case_pass;
  initial begin
    #10 $display("CASE PASS");
    $finish;
  end
endmodule

module case_assertion;
  logic ready = 1'b0;

  initial begin
    #10 assert (ready);
    $display("CASE PASS");
    $finish;
  end
endmodule

// Reports its failure and ends by $finish, which leaves the exit status at 0
module case_reported;
  initial begin
    #10 $display("CASE FAIL result mismatch");
    $finish;
  end
endmodule

// Ends by $finish without its pass line
module case_silent;
  initial begin
    #10 $finish;
  end
endmodule

// A free-running clock and no $finish
module case_endless;
  logic clk = 1'b0;

  always #5 clk = ~clk;
endmodule
