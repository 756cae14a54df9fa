module page_translator_tb;
  import bohorok_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] map_log2 = 4'd15;
  logic sweep_start = 1'b0;
  logic sweep_busy;
  logic in_valid = 1'b0;
  logic in_ready;
  tap_virtual_t in_tap;
  logic out_valid;
  logic out_ready;
  tap_physical_t out_tap;
  logic ptw_req_valid;
  logic ptw_req_ready;
  logic [19:0] ptw_req_vpn;
  logic ptw_rsp_valid = 1'b0;
  pt_reply_t ptw_rsp;
  logic evt_pt_miss;
  logic evt_fallback;
  logic evt_border_tap;

  page_translator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .map_log2(map_log2),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_tap(in_tap),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_tap(out_tap),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_rsp_valid(ptw_rsp_valid),
    .ptw_rsp(ptw_rsp),
    .evt_pt_miss(evt_pt_miss),
    .evt_fallback(evt_fallback),
    .evt_border_tap(evt_border_tap)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // page table in memory
  int epoch = 0;
  int resident_percent = 70;
  bit [19:0] forced_absent [$];
  bit [19:0] forced_present [$];

  function automatic int unsigned mix(input int unsigned value);
    int unsigned h;
    h = value * 32'h9e37_79b1;
    h = h ^ (h >> 15);
    h = h * 32'h85eb_ca6b;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic bit page_resident(input bit [19:0] vpn);
    foreach (forced_absent[i]) begin
      if (forced_absent[i] == vpn) begin
        return 1'b0;
      end
    end
    foreach (forced_present[i]) begin
      if (forced_present[i] == vpn) begin
        return 1'b1;
      end
    end
    return (mix({12'(epoch), vpn}) % 100) < resident_percent;
  endfunction

  function automatic bit [17:0] page_ppn(input bit [19:0] vpn);
    return 18'(mix({vpn, 12'(epoch)} ^ 32'h5a5a_1234));
  endfunction

  // reference walk
  typedef struct {
    bit valid;
    bit border;
    bit [26:0] line;
    bit [2:0] line_x;
    bit [1:0] line_y;
    bit fell;
  } outcome_t;

  function automatic outcome_t model_walk(input tap_virtual_t item);
    outcome_t result;
    result.valid = 1'b1;
    result.border = 1'b1;
    result.line = '0;
    result.line_x = '0;
    result.line_y = '0;
    result.fell = 1'b0;
    if (item.border) begin
      return result;
    end
    for (int k = 0; k < 4; k++) begin
      int level;
      bit [14:0] x;
      bit [14:0] y;
      bit [19:0] vpn;
      level = int'(item.level) + k;
      if (k > 0 && (level > int'(map_log2) || level > 15)) begin
        return result;
      end
      x = item.x >> k;
      y = item.y >> k;
      vpn = {4'(level), y[14:7], x[14:7]};
      result.fell = k > 0;
      if (page_resident(vpn)) begin
        result.border = 1'b0;
        result.line = {page_ppn(vpn), y[6:2], x[6:3]};
        result.line_x = x[2:0];
        result.line_y = y[1:0];
        return result;
      end
    end
    return result;
  endfunction

  outcome_t expected [32];
  tap_virtual_t sent_tap [32];
  logic [3:0] sent_map [32];
  int sent = 0;
  int received = 0;
  int fallbacks_expected = 0;
  int fallbacks_seen = 0;
  int borders_expected = 0;
  int borders_seen = 0;
  int misses_seen = 0;
  int requests = 0;
  int ready_percent = 100;
  bit muted = 1'b0;
  int request_ready_percent = 100;
  int reply_min = 3;
  int reply_max = 12;

  // page-table walker: one request in flight, replies after a random delay
  bit walk_busy = 1'b0;
  bit [19:0] walk_vpn;
  int walk_delay;

  always @(negedge clk) begin
    out_ready <= ($urandom_range(0, 99) < ready_percent);
    ptw_req_ready <= ($urandom_range(0, 99) < request_ready_percent);
  end

  always @(posedge clk) begin
    ptw_rsp_valid <= 1'b0;
    if (rst_n) begin
      if (ptw_req_valid && ptw_req_ready) begin
        check(!walk_busy, "second page-table request in flight");
        check(int'(ptw_req_vpn[19:16]) <= int'(map_log2), $sformatf("request above S: %h", ptw_req_vpn));
        walk_busy <= 1'b1;
        walk_vpn <= ptw_req_vpn;
        walk_delay <= $urandom_range(reply_min, reply_max);
        requests++;
      end else if (walk_busy) begin
        if (walk_delay == 0) begin
          ptw_rsp_valid <= 1'b1;
          ptw_rsp.resident <= page_resident(walk_vpn);
          ptw_rsp.ppn <= page_ppn(walk_vpn);
          walk_busy <= 1'b0;
        end else begin
          walk_delay <= walk_delay - 1;
        end
      end
      if (out_valid && out_ready && !muted) begin
        outcome_t e;
        int id;
        id = {out_tap.slot, out_tap.tap};
        e = expected[id];
        check(e.valid, $sformatf("unexpected tap %0d", id));
        check(out_tap.border == e.border, $sformatf("tap %0d border got %0d want %0d: level %0d x %0d y %0d S %0d now %0d, cycle %0d", id, out_tap.border, e.border,
                                                    sent_tap[id].level, sent_tap[id].x, sent_tap[id].y, sent_map[id], map_log2, cycle));
        if (!e.border) begin
          check(out_tap.line == e.line && out_tap.line_x == e.line_x && out_tap.line_y == e.line_y,
                $sformatf("tap %0d line got %h want %h", id, out_tap.line, e.line));
        end
        expected[id].valid = 1'b0;
        received++;
      end
      fallbacks_seen += int'(evt_fallback);
      borders_seen += int'(evt_border_tap);
      misses_seen += int'(evt_pt_miss);
      if (in_valid && in_ready) begin
        sent++;
      end
    end
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input tap_virtual_t item);
    int id;
    int previous;
    id = sent % 32;
    item.slot = 3'(id >> 2);
    item.tap = 2'(id);
    while (expected[id].valid) begin
      tick();
    end
    expected[id] = model_walk(item);
    sent_tap[id] = item;
    sent_map[id] = map_log2;
    fallbacks_expected += int'(expected[id].fell);
    borders_expected += int'(expected[id].border);
    in_tap = item;
    in_valid = 1'b1;
    previous = sent;
    do begin
      tick();
    end while (sent == previous);
    in_valid = 1'b0;
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while (received < sent && limit < 2000) begin
      tick();
      limit++;
    end
    check(received == sent, $sformatf("drain: %0d sent, %0d received", sent, received));
  endtask

  function automatic tap_virtual_t random_tap(input int coordinate_bits);
    tap_virtual_t item;
    int level;
    int scale;
    level = $urandom_range(0, int'(map_log2));
    scale = int'(map_log2) - level;
    item.slot = 3'd0;
    item.tap = 2'd0;
    item.border = ($urandom_range(0, 15) == 0);
    item.level = 4'(level);
    item.x = 15'($urandom_range(0, (1 << scale) - 1) & ((1 << coordinate_bits) - 1));
    item.y = 15'($urandom_range(0, (1 << scale) - 1) & ((1 << coordinate_bits) - 1));
    return item;
  endfunction

  task automatic do_sweep();
    sweep_start = 1'b1;
    tick();
    sweep_start = 1'b0;
    check(sweep_busy, "sweep busy");
    check(!in_ready, "ready during sweep");
    while (sweep_busy) begin
      check(!in_ready, "ready during sweep");
      tick();
    end
  endtask

  initial begin
    int start;
    tap_virtual_t item;
    in_tap = '0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();

    // sweep over unknown rows, then every first look-up must miss
    start = cycle;
    do_sweep();
    check(cycle - start == 257, $sformatf("sweep took %0d cycles", cycle - start));
    map_log2 = 4'd15;
    resident_percent = 100;
    item = '0;
    item.level = 4'd15;
    misses_seen = 0;
    send(item);
    drain();
    check(misses_seen == 1, "miss after sweep");

    // latency of a recent hit: two cycles from input to output
    item.x = 15'd5;
    start = cycle;
    in_tap = item;
    in_tap.slot = 3'd7;
    in_tap.tap = 2'd3;
    expected[31] = model_walk(in_tap);
    in_valid = 1'b1;
    tick();
    in_valid = 1'b0;
    while (!out_valid) begin
      tick();
    end
    check(cycle - start == 2, $sformatf("hit latency %0d", cycle - start));
    drain();

    // random taps over all levels and sizes
    resident_percent = 60;
    for (int map = 0; map < 16; map++) begin
      drain();
      map_log2 = 4'(map);
      for (int i = 0; i < 300; i++) begin
        send(random_tap($urandom_range(0, 1) ? 15 : 9));
      end
    end
    drain();

    ready_percent = 50;
    request_ready_percent = 40;
    reply_max = 30;
    map_log2 = 4'd12;
    for (int i = 0; i < 3000; i++) begin
      send(random_tap(9));
    end
    drain();
    ready_percent = 100;
    request_ready_percent = 100;
    reply_max = 12;

    // level 15 at S = 15 with its page absent takes the border value without a walk
    map_log2 = 4'd15;
    item = '0;
    item.level = 4'd15;
    item.x = 15'd0;
    forced_absent.push_back({4'd15, 16'd0});
    do_sweep();
    send(item);
    drain();
    check(requests > 0, "requests seen");

    // a level at S with its page absent: no fallback past S
    map_log2 = 4'd9;
    item.level = 4'd9;
    forced_absent.push_back({4'd9, 16'd0});
    forced_present.push_back({4'd0, 8'd0, 8'd1});
    forced_present.push_back({4'd0, 8'd0, 8'd2});
    do_sweep();
    send(item);
    drain();
    begin
      tap_virtual_t other;
      other = '0;
      for (int i = 1; i <= 2; i++) begin
        other.x = 15'(i * 128);
        send(other);
      end
      drain();
      send(item);
      drain();
    end

    // page-coherent fallback stream: level 2 absent, level 3 resident, one tap a cycle
    map_log2 = 4'd15;
    forced_absent.push_back({4'd2, 8'd1, 8'd2});
    forced_present.push_back({4'd3, 8'd0, 8'd1});
    do_sweep();
    item = '0;
    item.level = 4'd2;
    item.x = 15'(2 * 128 + 5);
    item.y = 15'(1 * 128 + 9);
    for (int i = 0; i < 6; i++) begin
      send(item);
    end
    drain();
    start = cycle;
    for (int i = 0; i < 400; i++) begin
      item.x = 15'(2 * 128 + (i % 128));
      send(item);
    end
    check(cycle - start <= 402, $sformatf("fallback stream: 400 taps in %0d cycles", cycle - start));
    $display("page_translator: fallback stream 400 taps in %0d cycles", cycle - start);
    drain();

    // a stream crossing two resident pages alternately
    forced_present.push_back({4'd5, 8'd3, 8'd3});
    forced_present.push_back({4'd5, 8'd3, 8'd4});
    do_sweep();
    item = '0;
    item.level = 4'd5;
    item.y = 15'(3 * 128);
    for (int i = 0; i < 4; i++) begin
      item.x = 15'(3 * 128 + 127 + (i & 1));
      send(item);
    end
    drain();
    start = cycle;
    for (int i = 0; i < 200; i++) begin
      item.x = 15'(3 * 128 + 127 + (i & 1));
      send(item);
    end
    check(cycle - start <= 202, $sformatf("two-page stream: 200 taps in %0d cycles", cycle - start));
    drain();

    // a table hit and a recent hit make no walk, and a sweep forgets both
    map_log2 = 4'd15;
    resident_percent = 100;
    do_sweep();
    begin
      int misses_before;
      tap_virtual_t other;
      item = '0;
      item.level = 4'd4;
      item.x = 15'(5 * 128);
      item.y = 15'(6 * 128);
      misses_before = misses_seen;
      send(item);
      send(item);
      drain();
      check(misses_seen == misses_before + 1, "first use misses once");
      other = item;
      for (int i = 1; i <= 2; i++) begin
        other.x = 15'((5 + i) * 128);
        send(other);
      end
      drain();
      misses_before = misses_seen;
      send(item);
      drain();
      check(misses_seen == misses_before, "table hit after the recent registers moved on");
      do_sweep();
      send(item);
      drain();
      check(misses_seen == misses_before + 1, "miss after a sweep");
    end

    // a flush after the table changes leaves no stale translation
    epoch = 1;
    resident_percent = 80;
    do_sweep();
    map_log2 = 4'd10;
    for (int i = 0; i < 2000; i++) begin
      send(random_tap(11));
    end
    drain();

    check(fallbacks_seen == fallbacks_expected, $sformatf("fallback events %0d want %0d", fallbacks_seen, fallbacks_expected));
    check(misses_seen == requests, $sformatf("miss events %0d requests %0d", misses_seen, requests));
    check(borders_seen == borders_expected, $sformatf("border events %0d want %0d", borders_seen, borders_expected));

    // reset in mid-traffic, then a sweep
    muted = 1'b1;
    in_tap = random_tap(8);
    in_valid = 1'b1;
    repeat (3) tick();
    rst_n = 1'b0;
    in_valid = 1'b0;
    tick();
    tick();
    check(!out_valid && !ptw_req_valid, "outputs quiet in reset");
    rst_n = 1'b1;
    foreach (expected[i]) begin
      expected[i].valid = 1'b0;
    end
    walk_busy = 1'b0;
    sent = 0;
    received = 0;
    muted = 1'b0;
    tick();
    check(!out_valid && !ptw_req_valid, "outputs quiet after reset");
    do_sweep();
    for (int i = 0; i < 500; i++) begin
      send(random_tap(8));
    end
    drain();

    $display("page_translator: %0d requests, %0d fallback taps, %0d border events", requests, fallbacks_seen, borders_seen);
    $display("page_translator: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("TEST FAIL");
    end else begin
      $display("TEST PASS");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
