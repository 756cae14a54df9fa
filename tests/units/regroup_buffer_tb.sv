`timescale 1ns / 1ps

module regroup_buffer_tb;

  logic clk = 1'b0;
  int seed = 1;
  int errors_small;
  int errors_planned;
  int errors_large;
  bit done_small;
  bit done_planned;
  bit done_large;

  always #0.5 clk = !clk;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
  end

  regroup_harness #(.DEPTH(8)) u_small (.clk(clk), .seed(seed), .errors(errors_small), .done(done_small));
  regroup_harness #(.DEPTH(16)) u_planned (.clk(clk), .seed(seed), .errors(errors_planned), .done(done_planned));
  regroup_harness #(.DEPTH(24)) u_large (.clk(clk), .seed(seed), .errors(errors_large), .done(done_large));

  initial begin
    wait (done_small && done_planned && done_large);
    if ((errors_small + errors_planned + errors_large) == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors_small + errors_planned + errors_large);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
