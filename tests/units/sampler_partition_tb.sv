module sampler_partition_tb;
  import bohorok_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lk_valid = 1'b0;
  logic [127:0] lk_data = '0;
  logic lk_credit;
  logic res_valid;
  logic [31:0] res_data;
  logic res_credit = 1'b0;
  logic ptw_req_valid;
  logic [19:0] ptw_req_vpn;
  logic ptw_req_credit = 1'b0;
  logic ptw_rsp_valid = 1'b0;
  logic [18:0] ptw_rsp_data = '0;
  logic miss_valid;
  logic [28:0] miss_data;
  logic miss_credit = 1'b0;
  logic fill_valid = 1'b0;
  logic [1:0] fill_id = '0;
  logic [1:0] fill_beat = '0;
  logic [255:0] fill_data = '0;
  logic [3:0] cfg_map_log2 = 4'd15;
  logic cfg_flush = 1'b0;
  logic evt_sweep_done;
  logic evt_texel_hit;
  logic evt_line_miss;
  logic evt_miss_merge;
  logic evt_pt_miss;
  logic evt_fallback;
  logic evt_border_tap;
  logic [3:0] scan_out;

  sampler_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_valid(lk_valid),
    .lk_data(lk_data),
    .lk_credit(lk_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_req_credit(ptw_req_credit),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp_data(ptw_rsp_data),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .miss_credit(miss_credit),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .cfg_map_log2(cfg_map_log2),
    .cfg_flush(cfg_flush),
    .evt_sweep_done(evt_sweep_done),
    .evt_texel_hit(evt_texel_hit),
    .evt_line_miss(evt_line_miss),
    .evt_miss_merge(evt_miss_merge),
    .evt_pt_miss(evt_pt_miss),
    .evt_fallback(evt_fallback),
    .evt_border_tap(evt_border_tap),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  int cycle = 0;
  int lk_credits = 0;
  int pt_credits = 1;
  int pt_credit_delay = 0;
  int pt_credit_wait = 0;
  int pt_requests = 0;
  int sweep_done_count = 0;
  int results = 0;
  int last_result_cycle;
  logic [31:0] last_result;

  // spine side: credits, page-table replies, line fills with texel value (line, texel index) as FP32 1.0
  // outputs are judged only once the reset has acted
  bit armed = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!armed) begin
      lk_credits <= 0;
      pt_credits = 1;
      pt_credit_wait = 0;
      pt_requests = 0;
      sweep_done_count <= 0;
      results <= 0;
    end else begin
      spine_step();
    end
  end

  task automatic spine_step();
    ptw_rsp_valid <= 1'b0;
    res_credit <= 1'b0;
    ptw_req_credit <= 1'b0;
    miss_credit <= 1'b0;
    lk_credits <= lk_credits + int'(lk_credit);
    sweep_done_count <= sweep_done_count + int'(evt_sweep_done);

    // page-table credit with the reply, or pt_credit_delay cycles after it
    if (pt_credit_wait == 1) begin
      ptw_req_credit <= 1'b1;
      pt_credits++;
    end
    if (pt_credit_wait != 0) begin
      pt_credit_wait--;
    end
    if (ptw_req_valid) begin
      check(pt_credits != 0, $sformatf("page-table request %05h without a credit", ptw_req_vpn));
      pt_credits--;
      pt_requests++;
      ptw_rsp_valid <= 1'b1;
      ptw_rsp_data <= {1'b1, 18'(ptw_req_vpn) ^ 18'h2a5a5};
      if (pt_credit_delay == 0) begin
        ptw_req_credit <= 1'b1;
        pt_credits++;
      end else begin
        pt_credit_wait = pt_credit_delay;
      end
    end
    if (res_valid) begin
      res_credit <= 1'b1;
      results <= results + 1;
      last_result <= res_data;
      last_result_cycle <= cycle;
    end
  endtask

  // line fills: four beats of texel value 1.0 a few cycles after each miss
  logic [1:0] miss_queue [$];

  always @(posedge clk) begin
    if (armed && miss_valid) begin
      miss_queue.push_back(miss_data[28:27]);
    end
  end

  // the beats change 1 ns after the edge, as the lookups do: set from this process right at the
  // edge, Verilator let the fill register's gated clock take the next beat
  initial begin
    forever begin
      tick();
      if (miss_queue.size() != 0) begin
        logic [1:0] register;
        register = miss_queue.pop_front();
        repeat (6) tick();
        miss_credit <= 1'b1;
        for (int beat = 0; beat < 4; beat++) begin
          fill_valid <= 1'b1;
          fill_id <= register;
          fill_beat <= 2'(beat);
          fill_data <= {8{32'h3f80_0000}};
          tick();
          miss_credit <= 1'b0;
        end
        fill_valid <= 1'b0;
      end
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input lookup_t item);
    while (lk_credits == 0) begin
      tick();
    end
    lk_data = item;
    lk_valid = 1'b1;
    lk_credits--;
    tick();
    lk_valid = 1'b0;
  endtask

  initial begin
    lookup_t item;
    int start;
    int wait_cycles;
    int requests_before;
    repeat (3) tick();
    armed = 1'b1;
    tick();
    rst_n = 1'b1;
    check(!lk_credit && !res_valid && !ptw_req_valid && !miss_valid, "quiet in reset");
    wait_cycles = 0;
    while (lk_credits < LK_DEPTH && wait_cycles < 400) begin
      tick();
      wait_cycles++;
    end
    check(sweep_done_count == 1, "one sweep after reset");
    check(lk_credits == LK_DEPTH, $sformatf("%0d lookup credits after the sweep", lk_credits));
    check(wait_cycles > 256, $sformatf("credits after %0d cycles", wait_cycles));

    // first lookup misses in both caches: u = v = 0.5 at level 3 of 15, reference 2.0, LESS
    item = '0;
    item.pixel_tag = 16'h1234;
    item.level = 4'd3;
    item.compare = CMP_LESS;
    item.u = 32'h3f00_0100;
    item.v = 32'h3f00_0100;
    item.depth = 32'h3f00_0000;
    send(item);
    wait_cycles = 0;
    while (results < 1 && wait_cycles < 300) begin
      tick();
      wait_cycles++;
    end
    check(results == 1, "first result");
    check(last_result == {16'h1234, 16'hffff}, $sformatf("first result %h", last_result));

    // the same lookup again hits both caches
    item.pixel_tag = 16'h5678;
    while (lk_credits == 0) begin
      tick();
    end
    start = cycle;
    send(item);
    while (results < 2) begin
      tick();
    end
    $display("sampler_partition: lk_valid to res_valid %0d cycles", last_result_cycle - start);
    check(last_result_cycle - start == 17, $sformatf("hit latency %0d cycles, lk_valid to res_valid", last_result_cycle - start));
    check(last_result == {16'h5678, 16'hffff}, $sformatf("second result %h", last_result));

    // a stream of hits, one lookup every four cycles
    start = cycle;
    for (int i = 0; i < 40; i++) begin
      item.pixel_tag = 16'(i);
      send(item);
    end
    while (results < 42) begin
      tick();
    end
    $display("sampler_partition: 40 lookups in %0d cycles", cycle - start);
    check(cycle - start <= 160 + 20, $sformatf("40 lookups took %0d cycles", cycle - start));

    // flush: sweep, one done pulse, no new credits
    cfg_flush = 1'b1;
    tick();
    cfg_flush = 1'b0;
    repeat (300) tick();
    check(sweep_done_count == 2, "sweep after flush");
    check(lk_credits == LK_DEPTH, "no credits from a flush");

    // the first lookup again on empty tables, with each page-table credit held back after its
    // reply: the walks of its four pages must each wait for the credit of the one before
    pt_credit_delay = 12;
    requests_before = pt_requests;
    item.pixel_tag = 16'h9abc;
    start = cycle;
    send(item);
    wait_cycles = 0;
    while (results < 43 && wait_cycles < 400) begin
      tick();
      wait_cycles++;
    end
    check(results == 43, "result with held page-table credits");
    check(last_result == {16'h9abc, 16'hffff}, $sformatf("result with held page-table credits %h", last_result));
    check(pt_requests - requests_before == 4,
          $sformatf("%0d page-table requests, expected 4", pt_requests - requests_before));
    $display("sampler_partition: four walks with held credits in %0d cycles", last_result_cycle - start);
    pt_credit_delay = 0;

    $display("sampler_partition: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
