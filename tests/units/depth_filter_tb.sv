module depth_filter_tb;
  import bohorok_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_available;
  logic [2:0] slot_next;
  logic alloc_valid = 1'b0;
  logic [2:0] alloc_slot;
  logic [15:0] alloc_pixel_tag;
  logic [2:0] alloc_compare;
  logic alloc_border;
  logic [31:0] alloc_depth;
  logic weight_valid = 1'b0;
  logic [2:0] weight_slot;
  logic [3:0][16:0] weight;
  logic texel_valid = 1'b0;
  tap_texel_t texel;
  logic res_valid;
  logic res_ready;
  result_t res;

  depth_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .slot_available(slot_available),
    .slot_next(slot_next),
    .alloc_offer(alloc_valid),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_pixel_tag(alloc_pixel_tag),
    .alloc_compare(alloc_compare),
    .alloc_border(alloc_border),
    .alloc_depth(alloc_depth),
    .weight_valid(weight_valid),
    .weight_slot(weight_slot),
    .weight(weight),
    .texel_valid(texel_valid),
    .texel(texel),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res(res)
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

  // reference compare in double precision, denormals included
  function automatic bit is_nan(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 23'd0;
  endfunction

  function automatic real fp32_value(input logic [31:0] value);
    real magnitude;
    int exponent;
    exponent = int'(value[30:23]) - 127;
    if (value[30:23] == 8'hff) begin
      magnitude = 1.0e300 * 1.0e300;
    end else if (value[30:23] == 8'd0) begin
      magnitude = real'(value[22:0]) * (2.0 ** -149);
    end else begin
      magnitude = (1.0 + real'(value[22:0]) / 8388608.0) * (2.0 ** exponent);
    end
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic bit model_compare(input logic [2:0] compare, input logic [31:0] reference, input logic [31:0] sample);
    real a;
    real b;
    bit unordered;
    unordered = is_nan(reference) || is_nan(sample);
    a = fp32_value(reference);
    b = fp32_value(sample);
    case (compare)
      CMP_NEVER: return 1'b0;
      CMP_LESS: return !unordered && a < b;
      CMP_EQUAL: return !unordered && a == b;
      CMP_LEQUAL: return !unordered && a <= b;
      CMP_GREATER: return !unordered && a > b;
      CMP_NOTEQUAL: return unordered || a != b;
      CMP_GEQUAL: return !unordered && a >= b;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [31:0] pick_depth();
    case ($urandom_range(0, 15))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h3f80_0000;
      3: return 32'hbf80_0000;
      4: return 32'h7fc0_0000;
      5: return 32'hffc0_0001;
      6: return 32'h7f80_0000;
      7: return 32'hff80_0000;
      8: return 32'h0000_0001;
      9: return 32'h8000_0001;
      10: return 32'h7f7f_ffff;
      11: return 32'h3f00_0000 + $urandom_range(0, 3);
      default: return {1'($urandom_range(0, 1)), 8'($urandom_range(100, 140)), 23'($urandom)};
    endcase
  endfunction

  // lookups in flight, by pixel tag
  int expected_visibility [int];
  int results = 0;
  int saturated = 0;
  int ready_percent = 100;
  int texel_percent = 100;
  logic [15:0] next_tag = 16'd0;

  always @(negedge clk) begin
    res_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      check(expected_visibility.exists(int'(res.pixel_tag)), $sformatf("unexpected result %h", res.pixel_tag));
      if (expected_visibility.exists(int'(res.pixel_tag))) begin
        check(int'(res.visibility) == expected_visibility[int'(res.pixel_tag)],
              $sformatf("tag %h visibility %h want %h", res.pixel_tag, res.visibility, expected_visibility[int'(res.pixel_tag)]));
        saturated += int'(res.visibility == 16'hffff);
        expected_visibility.delete(int'(res.pixel_tag));
      end
      results++;
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // a lookup as the tap expander and texel cache would present it
  typedef struct {
    logic [2:0] slot;
    logic [3:0][16:0] weights;
    logic [3:0] border;
    logic [3:0][31:0] texels;
    logic [1:0] order [4];
    int next;
    int weight_due;
  } pending_t;

  pending_t active [$];

  task automatic run(input int lookups, input int mode, input bit wait_results = 1'b1);
    int started;
    started = 0;
    while (started < lookups || active.size() != 0) begin
      alloc_valid = 1'b0;
      weight_valid = 1'b0;
      texel_valid = 1'b0;

      // allocation
      if (started < lookups && slot_available && active.size() < 3 && $urandom_range(0, 3) != 0) begin
        pending_t p;
        int fx;
        int fy;
        int sum;
        logic [2:0] compare;
        logic [31:0] depth;
        logic border_value;
        compare = 3'($urandom);
        depth = pick_depth();
        border_value = 1'($urandom);
        fx = (mode == 1) ? 0 : $urandom_range(0, 255);
        fy = (mode == 1) ? 0 : $urandom_range(0, 255);
        p.slot = slot_next;
        p.weights[0] = 17'((256 - fx) * (256 - fy));
        p.weights[1] = 17'(fx * (256 - fy));
        p.weights[2] = 17'((256 - fx) * fy);
        p.weights[3] = 17'(fx * fy);
        sum = 0;
        for (int k = 0; k < 4; k++) begin
          bit pass;
          p.border[k] = ($urandom_range(0, 4) == 0);
          p.texels[k] = (mode == 1) ? depth : pick_depth();
          if (mode == 1) begin
            compare = CMP_EQUAL;
            p.border[k] = 1'b0;
          end
          pass = p.border[k] ? border_value : model_compare(compare, depth, p.texels[k]);
          sum += pass ? int'(p.weights[k]) : 0;
        end
        p.order[0] = 2'd0;
        p.order[1] = 2'd1;
        p.order[2] = 2'd2;
        p.order[3] = 2'd3;
        p.order.shuffle();
        p.next = 0;
        p.weight_due = 3;
        alloc_valid = 1'b1;
        alloc_slot = slot_next;
        alloc_pixel_tag = next_tag;
        alloc_compare = compare;
        alloc_border = border_value;
        alloc_depth = depth;
        expected_visibility[int'(next_tag)] = sum > 65535 ? 65535 : sum;
        next_tag = next_tag + 16'd1;
        active.push_back(p);
        started++;
      end

      // weights three cycles after allocation, texels after that
      foreach (active[i]) begin
        if (active[i].weight_due > 0) begin
          active[i].weight_due--;
          if (active[i].weight_due == 1) begin
            weight_valid = 1'b1;
            weight_slot = active[i].slot;
            weight = active[i].weights;
          end
        end
      end
      if ($urandom_range(0, 99) < texel_percent) begin
        for (int i = 0; i < active.size(); i++) begin
          if (active[i].weight_due == 0 && active[i].next < 4 && !texel_valid) begin
            int k;
            k = int'(active[i].order[active[i].next]);
            texel_valid = 1'b1;
            texel.slot = active[i].slot;
            texel.tap = 2'(k);
            texel.border = active[i].border[k];
            texel.texel = active[i].border[k] ? $urandom : active[i].texels[k];
            active[i].next++;
            if (active[i].next == 4) begin
              active.delete(i);
            end
          end
        end
      end
      tick();
    end
    alloc_valid = 1'b0;
    weight_valid = 1'b0;
    texel_valid = 1'b0;
    if (wait_results) begin
      for (int i = 0; i < 200 && expected_visibility.size() != 0; i++) begin
        tick();
      end
      check(expected_visibility.size() == 0, $sformatf("%0d results missing", expected_visibility.size()));
    end
  endtask

  initial begin
    int start;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();
    check(slot_available && slot_next == 3'd0, "free slot after reset");

    // latency: the result follows a slot's last texel by three cycles
    alloc_valid = 1'b1;
    alloc_slot = slot_next;
    alloc_pixel_tag = 16'hbeef;
    alloc_compare = CMP_ALWAYS;
    alloc_border = 1'b0;
    alloc_depth = 32'h3f80_0000;
    expected_visibility[16'hbeef] = 65535;
    tick();
    alloc_valid = 1'b0;
    weight_valid = 1'b1;
    weight_slot = 3'd0;
    weight = {17'd0, 17'd0, 17'd0, 17'h10000};
    tick();
    weight_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      texel_valid = 1'b1;
      texel.slot = 3'd0;
      texel.tap = 2'(k);
      texel.border = 1'b0;
      texel.texel = 32'h0;
      tick();
    end
    texel_valid = 1'b0;
    start = 0;
    while (!res_valid) begin
      tick();
      start++;
    end
    check(start == 1, $sformatf("result %0d cycles after the last texel's cycle, want 1", start));
    check(res.visibility == 16'hffff, "saturation at 65536");
    tick();

    run(3000, 0);
    ready_percent = 30;
    texel_percent = 70;
    run(3000, 0);
    run(200, 1);
    ready_percent = 0;
    run(8, 0, 1'b0);
    check(!slot_available, "every slot busy while results wait");
    ready_percent = 100;
    for (int i = 0; i < 20; i++) begin
      tick();
    end
    check(expected_visibility.size() == 0, "waiting results delivered");
    check(saturated > 100, $sformatf("%0d saturated results", saturated));

    // reset with every slot busy frees them all
    ready_percent = 0;
    run(8, 0, 1'b0);
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    tick();
    check(slot_available && !res_valid, "slots free after reset");
    expected_visibility.delete();

    $display("depth_filter: %0d results, %0d saturated", results, saturated);
    $display("depth_filter: %0d passed, %0d failed", passed, failed);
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
