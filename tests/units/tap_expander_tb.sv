module tap_expander_tb;
  import bohorok_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] map_log2;
  logic lookup_valid;
  logic lookup_ready;
  lookup_t lookup;
  logic slot_available;
  logic [2:0] slot_next;
  logic alloc_offer;
  logic alloc_valid;
  logic [2:0] alloc_slot;
  logic [15:0] alloc_pixel_tag;
  logic [2:0] alloc_compare;
  logic alloc_border;
  logic [31:0] alloc_depth;
  logic weight_valid;
  logic [2:0] weight_slot;
  logic [3:0][16:0] weight;
  logic tap_valid;
  logic tap_ready;
  tap_virtual_t tap;

  tap_expander dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .map_log2(map_log2),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup(lookup),
    .slot_available(slot_available),
    .slot_next(slot_next),
    .alloc_offer(alloc_offer),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_pixel_tag(alloc_pixel_tag),
    .alloc_compare(alloc_compare),
    .alloc_border(alloc_border),
    .alloc_depth(alloc_depth),
    .weight_valid(weight_valid),
    .weight_slot(weight_slot),
    .weight(weight),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap(tap)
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

  // shortreal is simulated as real, so FP32 is widened and narrowed by hand
  function automatic real fp32_to_real(input logic [31:0] value);
    logic [63:0] wide;
    wide = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0};
    return $bitstoreal(wide);
  endfunction

  function automatic logic [31:0] real_to_fp32(input real value);
    logic [63:0] wide;
    int exponent;
    wide = $realtobits(value);
    exponent = int'(wide[62:52]) - 1023 + 127;
    if (wide[62:0] == 63'd0 || exponent <= 0) begin
      return {wide[63], 31'd0};
    end
    return {wide[63], 8'(exponent), wide[51:29]};
  endfunction

  // reference arithmetic in double precision, which holds every product exactly
  function automatic void model_axis(input logic [31:0] value, input int scale, input logic signed [3:0] offset,
                                     output bit bad, output longint position);
    real scaled;
    longint floor_value;
    bad = 1'b0;
    floor_value = 0;
    if (value[30:23] == 8'hff) begin
      bad = 1'b1;
    end else if (value[30:23] != 8'd0) begin
      scaled = fp32_to_real(value) * (2.0 ** (scale + 8));
      if (scaled >= 16777216.0 || scaled <= -16777216.0) begin
        bad = 1'b1;
      end else begin
        floor_value = longint'($floor(scaled));
      end
    end
    position = floor_value - 128 + 256 * longint'(offset);
  endfunction

  typedef struct {
    lookup_t lookup;
    int scale;
    bit all_border;
    longint x0;
    longint y0;
    int fx;
    int fy;
    bit [3:0] seen;
    bit weighted;
  } expect_t;

  expect_t expected [8];
  int taps_seen = 0;
  int lookups_sent = 0;
  int lookups_done = 0;
  int border_taps = 0;
  logic [2:0] slot_counter = 3'd0;

  assign slot_available = 1'b1;
  assign slot_next = slot_counter;

  function automatic void expect_lookup(input lookup_t item, input logic [2:0] slot);
    bit bad_u;
    bit bad_v;
    longint position_u;
    longint position_v;
    int scale;
    scale = int'(map_log2) - int'(item.level);
    model_axis(item.u, scale < 0 ? 0 : scale, item.offset_u, bad_u, position_u);
    model_axis(item.v, scale < 0 ? 0 : scale, item.offset_v, bad_v, position_v);
    expected[slot].lookup = item;
    expected[slot].scale = scale;
    expected[slot].all_border = (scale < 0) || bad_u || bad_v;
    expected[slot].x0 = position_u >>> 8;
    expected[slot].y0 = position_v >>> 8;
    expected[slot].fx = int'(position_u & 255);
    expected[slot].fy = int'(position_v & 255);
    expected[slot].seen = 4'b0000;
    expected[slot].weighted = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (alloc_valid) begin
        check(alloc_slot == slot_counter, "alloc slot");
        check(lookup_valid && lookup_ready, "alloc without take");
        check(alloc_pixel_tag == lookup.pixel_tag && alloc_compare == lookup.compare
              && alloc_border == lookup.border && alloc_depth == lookup.depth, "alloc fields");
        expect_lookup(lookup, alloc_slot);
        slot_counter <= slot_counter + 3'd1;
        lookups_sent++;
      end
      if (weight_valid) begin
        expect_t e;
        int wx [2];
        int wy [2];
        e = expected[weight_slot];
        check(!e.weighted, "weights written twice");
        expected[weight_slot].weighted = 1'b1;
        if (!e.all_border) begin
          wx[0] = 256 - e.fx;
          wx[1] = e.fx;
          wy[0] = 256 - e.fy;
          wy[1] = e.fy;
          for (int k = 0; k < 4; k++) begin
            check(int'(weight[k]) == wx[k & 1] * wy[k >> 1],
                  $sformatf("weight slot %0d tap %0d got %0d want %0d", weight_slot, k, weight[k], wx[k & 1] * wy[k >> 1]));
          end
        end
        check(int'(weight[0]) + int'(weight[1]) + int'(weight[2]) + int'(weight[3]) == 65536, "weights sum");
      end
      if (tap_valid && tap_ready) begin
        expect_t e;
        longint x;
        longint y;
        bit border;
        e = expected[tap.slot];
        x = e.x0 + longint'(tap.tap[0]);
        y = e.y0 + longint'(tap.tap[1]);
        border = e.all_border || x < 0 || y < 0 || x >= (64'sd1 << e.scale) || y >= (64'sd1 << e.scale);
        check(!e.seen[tap.tap], "tap repeated");
        check(tap.tap == 2'(taps_seen & 3), "tap order");
        check(tap.border == border, $sformatf("border slot %0d tap %0d u %h v %h level %0d S %0d x %0d y %0d got %0d",
                                              tap.slot, tap.tap, e.lookup.u, e.lookup.v, e.lookup.level, map_log2, x, y, tap.border));
        if (!border) begin
          check(longint'(tap.x) == x && longint'(tap.y) == y,
                $sformatf("position u %h v %h S %0d L %0d got %0d,%0d want %0d,%0d", e.lookup.u, e.lookup.v, map_log2, e.lookup.level, tap.x, tap.y, x, y));
          check(tap.level == e.lookup.level, "level");
        end
        border_taps += int'(border);
        expected[tap.slot].seen[tap.tap] = 1'b1;
        taps_seen++;
        if (tap.tap == 2'd3) begin
          lookups_done++;
        end
      end
    end
  end

  // coordinate sources: edges, specials and random values
  function automatic logic [31:0] pick_coordinate(input int scale);
    int choice;
    real r;
    choice = $urandom_range(0, 19);
    case (choice)
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h3f80_0000;
      3: return 32'hbf80_0000;
      4: return 32'h0000_0001 + $urandom_range(0, 32'h7f_fffe);
      5: return 32'h8000_0001 + $urandom_range(0, 32'h7f_fffe);
      6: return 32'h7fc0_0000 | $urandom_range(0, 32'h3f_ffff);
      7: return 32'h7f80_0000;
      8: return 32'hff80_0000;
      9: return 32'h7149_f2ca;
      10: return 32'h3f7f_ffff;
      11: return 32'h3f80_0001;
      12: return 32'h0d24_1c5f;
      13: return 32'h4000_0000;
      14: begin
        // texel centres and edges at this scale
        r = (real'($urandom_range(0, 1 << scale)) + 0.5 * real'($urandom_range(0, 2))) / (2.0 ** scale);
        return real_to_fp32(r);
      end
      default: begin
        r = (real'($urandom) / 4294967296.0) * 1.2 - 0.1;
        return real_to_fp32(r);
      end
    endcase
  endfunction

  task automatic run_phase(input int count, input logic [3:0] map);
    int base;
    base = lookups_sent;
    map_log2 = map;
    for (int i = 0; i < count; i++) begin
      lookup_t item;
      int level_max;
      item.pixel_tag = 16'($urandom);
      item.compare = 3'($urandom);
      item.border = 1'($urandom);
      level_max = ($urandom_range(0, 9) == 0) ? 15 : int'(map);
      item.level = 4'($urandom_range(0, level_max));
      item.offset_u = 4'($urandom);
      item.offset_v = 4'($urandom);
      item.u = pick_coordinate(int'(map) - int'(item.level) < 0 ? 0 : int'(map) - int'(item.level));
      item.v = pick_coordinate(int'(map) - int'(item.level) < 0 ? 0 : int'(map) - int'(item.level));
      item.depth = $urandom;
      lookup = item;
      lookup_valid = 1'b1;
      do begin
        @(posedge clk);
        #1;
      end while (lookups_sent <= base + i);
      lookup_valid = 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
        #1;
      end
    end
    while (lookups_done < lookups_sent) begin
      @(posedge clk);
      #1;
    end
  endtask

  int ready_level = 100;
  int first_tap_cycle;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    tap_ready <= ($urandom_range(0, 99) < ready_level);
  end

  initial begin
    int start;
    lookup_valid = 1'b0;
    lookup = '0;
    map_log2 = 4'd15;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // latency and throughput: taps leave one a cycle, the first two cycles after the take
    lookup.u = 32'h3f00_0000;
    lookup.v = 32'h3f00_0000;
    lookup.level = 4'd3;
    lookup.offset_u = 4'd0;
    lookup.offset_v = 4'd0;
    lookup_valid = 1'b1;
    start = cycle;
    @(posedge clk);
    #1;
    lookup_valid = 1'b0;
    while (!tap_valid) begin
      @(posedge clk);
      #1;
    end
    first_tap_cycle = cycle - start;
    check(first_tap_cycle == 2, $sformatf("first tap after %0d cycles", first_tap_cycle));
    while (lookups_done < 1) begin
      @(posedge clk);
      #1;
    end

    begin
      int done_before;
      int cycles;
      done_before = taps_seen;
      start = cycle;
      lookup_valid = 1'b1;
      while (lookups_sent < 41) begin
        @(posedge clk);
        #1;
      end
      lookup_valid = 1'b0;
      while (lookups_done < 41) begin
        @(posedge clk);
        #1;
      end
      cycles = cycle - start;
      check(cycles <= 160 + 4, $sformatf("160 taps took %0d cycles", cycles));
      $display("tap_expander: 160 taps in %0d cycles", cycles);
    end

    for (int map = 0; map < 16; map++) begin
      run_phase(150, 4'(map));
    end
    ready_level = 60;
    for (int map = 0; map < 16; map++) begin
      run_phase(150, 4'(map));
    end
    run_phase(1000, 4'd15);

    check(border_taps > 0 && border_taps < taps_seen, "border mix");
    $display("tap_expander: %0d lookups, %0d taps, %0d border", lookups_done, taps_seen, border_taps);
    $display("tap_expander: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("TEST FAIL");
    end else begin
      $display("TEST PASS");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
