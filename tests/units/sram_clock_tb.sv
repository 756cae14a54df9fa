module sram_clock_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  sram_256x64 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  always #5 clk = ~clk;

  int checks = 0;
  int failures = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endtask

  // macro clock edges
  // the macro is clocked in a cycle with ce, while the reset is held and in shift, and in no other
  int macro_edges = 0;
  int expected_edges = 0;
  int idle_cycles = 0;
  logic [63:0] memory [0:255];
  logic [63:0] expected_data;
  logic held_known = 1'b0;

  always @(posedge dut.macro_clk) begin
    macro_edges++;
  end

  always @(posedge clk) begin
    if (ce || !rst_n || scan_en) begin
      expected_edges++;
    end else begin
      idle_cycles++;
    end
  end

  task automatic tick();
    @(posedge clk);
    #2;
  endtask

  initial begin
    int seed;
    int choice;
    logic [7:0] row;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // reset clocks the macro in every cycle
    repeat (4) tick();
    check(macro_edges == expected_edges, $sformatf("%0d macro edges in reset, expected %0d", macro_edges, expected_edges));
    rst_n = 1'b1;

    // fill every row
    for (int k = 0; k < 256; k++) begin
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(k);
      wdata = {$urandom, $urandom};
      memory[k] = wdata;
      tick();
    end
    ce = 1'b0;
    we = 1'b0;

    // random reads, writes, idle cycles and shift
    // read data is checked just after the edge that reads it, and must hold over the cycles
    // without ce; a cycle of shift clocks the macro without ce and leaves its output unknown
    for (int cycle = 0; cycle < 4000; cycle++) begin
      choice = $urandom_range(0, 99);
      scan_en = 1'b0;
      ce = 1'b0;
      we = 1'b0;
      row = 8'($urandom);
      if (choice < 25) begin
        ce = 1'b1;
        addr = row;
        expected_data = memory[row];
      end else if (choice < 40) begin
        ce = 1'b1;
        we = 1'b1;
        addr = row;
        wdata = {$urandom, $urandom};
        expected_data = memory[row];
        memory[row] = wdata;
      end else if (choice < 45) begin
        scan_en = 1'b1;
      end
      tick();
      if (ce) begin
        check(rdata === expected_data, $sformatf("row %0d read %h, expected %h", addr, rdata, expected_data));
        held_known = 1'b1;
      end else if (scan_en) begin
        held_known = 1'b0;
      end else if (held_known) begin
        check(rdata === expected_data, $sformatf("output %h not held at %h", rdata, expected_data));
      end
    end
    ce = 1'b0;
    scan_en = 1'b0;
    repeat (2) tick();

    check(macro_edges == expected_edges, $sformatf("%0d macro edges, expected %0d", macro_edges, expected_edges));
    check(idle_cycles > 1000, $sformatf("only %0d idle cycles", idle_cycles));
    $display("sram_clock: %0d macro edges in %0d cycles, %0d idle", macro_edges, expected_edges + idle_cycles, idle_cycles);
    $display("sram_clock: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
