--- a/rtl/bohorok_pkg.sv
+++ b/rtl/bohorok_pkg.sv
@@ -153,7 +153,7 @@
   localparam logic [11:0] REG_EVT_FALLBACKS = 12'h017;
   localparam logic [11:0] REG_EVT_BORDER_TAPS = 12'h018;
 
-  localparam logic [31:0] ID_VALUE = 32'h4254_5801;
+  localparam logic [31:0] ID_VALUE = 32'h4254_5802;
   localparam logic [3:0] CONTROL_RESET_MAP_LOG2 = 4'd15;
 
 endpackage
--- a/rtl/fp32_compare.sv
+++ b/rtl/fp32_compare.sv
@@ -20,7 +20,9 @@
   assign reference_nan = (reference[30:23] == 8'hff) && (reference[22:0] != 23'd0);
   assign texel_nan = (texel[30:23] == 8'hff) && (texel[22:0] != 23'd0);
   assign unordered = reference_nan || texel_nan;
-  assign both_zero = (reference[30:0] == 31'd0) && (texel[30:0] == 31'd0);
+  // denormals are taken as zero: two zero exponents compare equal, and a denormal against a
+  // normal already orders by sign and magnitude
+  assign both_zero = (reference[30:23] == 8'd0) && (texel[30:23] == 8'd0);
 
   // sign-magnitude to an unsigned order: negatives inverted, positives offset by the sign bit
   assign reference_key = reference[31] ? ~reference : {1'b1, reference[30:0]};
--- a/tb/bohorok_ref_pkg.sv
+++ b/tb/bohorok_ref_pkg.sv
@@ -102,10 +102,19 @@
     return {1'b0, 8'd127 + 8'(h[33:32]), h[22:0]};
   endfunction
 
+  // texels that a directed run sets, by byte address
+  bit [31:0] texel_forced[bit [63:0]];
+
+  function automatic void force_texel(bit [63:0] address, bit [31:0] value);
+    texel_forced[address] = value;
+  endfunction
+
   // one 32-bit word of physical memory; the page table lives where PT_BASE puts it
   function automatic bit [31:0] memory_word(bit [63:0] address, bit [41:0] pt_base);
     if (address[63:22] == pt_base)
       return pt_word(pt_base, address[21:2]);
+    if (texel_forced.exists(address))
+      return texel_forced[address];
     return depth_value({address[63:2], 2'b10});
   endfunction
 
@@ -182,14 +191,20 @@
     return value[30:23] == 8'hff && value[22:0] != 0;
   endfunction
 
+  // magnitude of a depth for the compare, a denormal taken as zero
+  function automatic bit [30:0] compare_magnitude(bit [31:0] value);
+    /* verilator no_inline_task */
+    return value[30:23] == 8'd0 ? 31'd0 : value[30:0];
+  endfunction
+
   function automatic bit compare_pass(bit [2:0] function_code, bit [31:0] reference, bit [31:0] texel);
     /* verilator no_inline_task */
     longint a;
     longint b;
     bit unordered;
     unordered = is_nan(reference) || is_nan(texel);
-    a = reference[31] ? -longint'(reference[30:0]) : longint'(reference[30:0]);
-    b = texel[31] ? -longint'(texel[30:0]) : longint'(texel[30:0]);
+    a = reference[31] ? -longint'(compare_magnitude(reference)) : longint'(compare_magnitude(reference));
+    b = texel[31] ? -longint'(compare_magnitude(texel)) : longint'(compare_magnitude(texel));
     case (function_code)
       3'd0: return 1'b0;
       3'd1: return !unordered && a < b;
--- a/tb/bohorok_tex_tb.sv
+++ b/tb/bohorok_tex_tb.sv
@@ -2347,7 +2347,7 @@
   int linger_cycles[4] = '{1, 2, 5, 9};
   bit [11:0] reset_address[16] = '{12'h000, 12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h010, 12'h011,
                                     12'h012, 12'h013, 12'h014, 12'h015, 12'h016, 12'h017, 12'h018};
-  bit [31:0] reset_value[16] = '{32'h4254_5801, 32'd15, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
+  bit [31:0] reset_value[16] = '{32'h4254_5802, 32'd15, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                  32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
   bit [11:0] write_address[22] = '{12'h000, 12'h006, 12'h007, 12'h00f, 12'h019, 12'h01f, 12'h020, 12'h401, 12'h801,
                                    12'h811, 12'hfff, 12'h405, 12'h001, 12'h002, 12'h002, 12'h003, 12'h003, 12'h004,
@@ -2360,7 +2360,7 @@
   bit [11:0] read_address[22] = '{12'h000, 12'h006, 12'h007, 12'h00f, 12'h019, 12'h01f, 12'h020, 12'h401, 12'h801,
                                   12'h811, 12'hfff, 12'h001, 12'h001, 12'h002, 12'h002, 12'h003, 12'h003, 12'h004,
                                   12'h004, 12'h005, 12'h001, 12'h011};
-  bit [31:0] read_value[22] = '{32'h4254_5801, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
+  bit [31:0] read_value[22] = '{32'h4254_5802, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                 32'd15, 32'h3, 32'h3fff_ffff, 32'h1555_5555, 32'hffff_ffff, 32'h5a5a_a5a5, 32'h3ff,
                                 32'h155, 32'h0, 32'h7, 32'h0};
 
@@ -2380,7 +2380,7 @@
       data = 32'hc3a5_96e1 ^ (32'(linger_cycles[i]) * 32'h0101_0101);
       reg_write(12'h003, data);
       reg_expect(12'h003, data, "PT_BASE_LO with reg_req held after reg_ack");
-      reg_expect(12'h000, 32'h4254_5801, "ID with reg_req held after reg_ack");
+      reg_expect(12'h000, 32'h4254_5802, "ID with reg_req held after reg_ack");
     end
     reg_linger = 0;
 
@@ -2538,7 +2538,7 @@
     longint lookups_before;
 
     // both resets together at their minimum length from the power-up state
-    reg_expect(12'h000, 32'h4254_5801, "ID after minimum resets");
+    reg_expect(12'h000, 32'h4254_5802, "ID after minimum resets");
     configure(4'd15, 30'h1_1111, 42'h011_0000_0000);
     resident_percent = 90;
     l2_latency_min = 20;
@@ -2645,7 +2645,7 @@
           fail($sformatf("TEX_BASE %08h after both resets in an abandoned write, expected 0", data));
         if (kind != 1 && !abort && !acked && data != new_value)
           fail($sformatf("TEX_BASE %08h after a core reset in a held write, expected %08h", data, new_value));
-        reg_expect(12'h000, 32'h4254_5801, "ID after a reset in a write");
+        reg_expect(12'h000, 32'h4254_5802, "ID after a reset in a write");
         if (kind != 1) begin
           configure(4'd15, 30'h1_1111, 42'h011_0000_0000);
           random_area(20, 0, 44, 40, 1, 1, 0, 50);
@@ -2658,6 +2658,84 @@
     check_counters("resets end");
   endtask
 
+  // denormal depths
+  // every pair of these values with a denormal on one side or both, under each compare function
+  bit [31:0] denormal_values[12] = '{32'h0000_0001, 32'h8000_0001, 32'h007f_ffff, 32'h807f_ffff, 32'h0000_0000,
+                                     32'h8000_0000, 32'h0080_0000, 32'h8080_0000, 32'h7f80_0000, 32'hff80_0000,
+                                     32'h7fc0_0000, 32'hffc0_0001};
+
+  function automatic bit is_denormal(bit [31:0] value);
+    return value[30:23] == 8'd0 && value[22:0] != 23'd0;
+  endfunction
+
+  // outcome written out by order class, which holds for these values alone: a denormal or zero is 0,
+  // the smallest normals and the infinities are -1 or 1 by sign
+  function automatic bit denormal_pass(bit [2:0] function_code, bit [31:0] reference, bit [31:0] texel);
+    int a;
+    int b;
+    bit unordered;
+    unordered = is_nan(reference) || is_nan(texel);
+    a = reference[30:23] == 8'd0 ? 0 : reference[31] ? -1 : 1;
+    b = texel[30:23] == 8'd0 ? 0 : texel[31] ? -1 : 1;
+    case (function_code)
+      3'd0: return 1'b0;
+      3'd1: return !unordered && a < b;
+      3'd2: return !unordered && a == b;
+      3'd3: return !unordered && a <= b;
+      3'd4: return !unordered && a > b;
+      3'd5: return unordered || a != b;
+      3'd6: return !unordered && a >= b;
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  // single-tap lookups (fx = fy = 0), so the visibility is ffff when the tap passes and 0 when it fails
+  task automatic run_denormals();
+    bit [31:0] u[12];
+    bit [31:0] v[12];
+    bit [127:0] lookup;
+    bit [15:0] expected;
+    outcome_t o;
+    int cases;
+    configure(4'd15, 30'h0_5d5d, 42'h0a0_0000_0100);
+    resident_percent = 100;
+    l2_latency_min = 20;
+    l2_latency_jitter = 10;
+    reg_expect(12'h000, 32'h4254_5802, "ID");
+
+    // one texel a value, on one resident page
+    foreach (denormal_values[t]) begin
+      u[t] = coordinate(9 * 128 + 4 * t, 0, 15);
+      v[t] = coordinate(7 * 128 + 2, 0, 15);
+      o = evaluate(make_lookup(16'h0, 4'd0, 3'd7, 1'b0, 4'h0, 4'h0, u[t], v[t], 32'h0), cfg_cur);
+      force_texel(o.tap[0].texel_address, denormal_values[t]);
+    end
+
+    cases = 0;
+    foreach (denormal_values[r]) begin
+      foreach (denormal_values[t]) begin
+        if (!is_denormal(denormal_values[r]) && !is_denormal(denormal_values[t]))
+          continue;
+        for (int f = 0; f < 8; f++) begin
+          lookup = make_lookup(16'h0, 4'd0, 3'(f), 1'b0, 4'h0, 4'h0, u[t], v[t], denormal_values[r]);
+          o = evaluate(lookup, cfg_cur);
+          if (o.tap[0].border || o.tap[0].texel != denormal_values[t])
+            fail($sformatf("bench error: tap 0 of texel %08h reads %08h, border %0d", denormal_values[t],
+                           o.tap[0].texel, o.tap[0].border));
+          expected = denormal_pass(3'(f), denormal_values[r], denormal_values[t]) ? 16'hffff : 16'h0;
+          if (o.visibility != expected)
+            fail($sformatf("model: function %0d, reference %08h, texel %08h gives %04h, expected %04h", f,
+                           denormal_values[r], denormal_values[t], o.visibility, expected));
+          offer_four(lookup);
+          cases++;
+        end
+      end
+      wait_idle(100000);
+    end
+    $display("denormals: %0d cases, each in every partition", cases);
+    check_counters("denormals");
+  endtask
+
   // end of run
   task automatic finish_run();
     if (armed && rst_n && fabric_rst_n) begin
@@ -2728,6 +2806,7 @@
       "credits": run_credits();
       "slots": run_slots();
       "caches": run_caches();
+      "denormals": run_denormals();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(200000);
--- a/tests/units/depth_filter_tb.sv
+++ b/tests/units/depth_filter_tb.sv
@@ -59,7 +59,7 @@
     end
   endtask
 
-  // reference compare in double precision, denormals included
+  // reference compare in double precision, denormals taken as zero of their sign
   function automatic bit is_nan(input logic [31:0] value);
     return value[30:23] == 8'hff && value[22:0] != 23'd0;
   endfunction
@@ -71,7 +71,7 @@
     if (value[30:23] == 8'hff) begin
       magnitude = 1.0e300 * 1.0e300;
     end else if (value[30:23] == 8'd0) begin
-      magnitude = real'(value[22:0]) * (2.0 ** -149);
+      magnitude = 0.0;
     end else begin
       magnitude = (1.0 + real'(value[22:0]) / 8388608.0) * (2.0 ** exponent);
     end
@@ -117,6 +117,9 @@
 
   // lookups in flight, by pixel tag
   int expected_visibility [int];
+  string denormal_case [int];
+  int denormal_cases = 0;
+  int denormal_failed = 0;
   int results = 0;
   int saturated = 0;
   int ready_percent = 100;
@@ -134,6 +137,13 @@
         check(int'(res.visibility) == expected_visibility[int'(res.pixel_tag)],
               $sformatf("tag %h visibility %h want %h", res.pixel_tag, res.visibility, expected_visibility[int'(res.pixel_tag)]));
         saturated += int'(res.visibility == 16'hffff);
+        if (denormal_case.exists(int'(res.pixel_tag))) begin
+          if (int'(res.visibility) != expected_visibility[int'(res.pixel_tag)]) begin
+            denormal_failed++;
+            $display("denormal case %s: visibility %h", denormal_case[int'(res.pixel_tag)], res.visibility);
+          end
+          denormal_case.delete(int'(res.pixel_tag));
+        end
         expected_visibility.delete(int'(res.pixel_tag));
       end
       results++;
@@ -145,6 +155,81 @@
     #1;
   endtask
 
+  // denormal depths: every pair of these values with a denormal on one side or both
+  logic [31:0] denormal_values [12] = '{32'h0000_0001, 32'h8000_0001, 32'h007f_ffff, 32'h807f_ffff, 32'h0000_0000,
+                                        32'h8000_0000, 32'h0080_0000, 32'h8080_0000, 32'h7f80_0000, 32'hff80_0000,
+                                        32'h7fc0_0000, 32'hffc0_0001};
+
+  function automatic bit is_denormal(input logic [31:0] value);
+    return value[30:23] == 8'd0 && value[22:0] != 23'd0;
+  endfunction
+
+  // outcome written out by order class, which holds for these values alone: a denormal or zero is 0,
+  // the smallest normals and the infinities are -1 or 1 by sign
+  function automatic bit denormal_pass(input logic [2:0] compare, input logic [31:0] reference,
+                                       input logic [31:0] sample);
+    int a;
+    int b;
+    bit unordered;
+    unordered = is_nan(reference) || is_nan(sample);
+    a = reference[30:23] == 8'd0 ? 0 : reference[31] ? -1 : 1;
+    b = sample[30:23] == 8'd0 ? 0 : sample[31] ? -1 : 1;
+    case (compare)
+      CMP_NEVER: return 1'b0;
+      CMP_LESS: return !unordered && a < b;
+      CMP_EQUAL: return !unordered && a == b;
+      CMP_LEQUAL: return !unordered && a <= b;
+      CMP_GREATER: return !unordered && a > b;
+      CMP_NOTEQUAL: return unordered || a != b;
+      CMP_GEQUAL: return !unordered && a >= b;
+      default: return 1'b1;
+    endcase
+  endfunction
+
+  // one lookup with its whole weight on tap 0 and the same texel on every tap. The border value is
+  // the opposite outcome, so a tap taken as border shows too
+  task automatic denormal_lookup(input logic [2:0] compare, input logic [31:0] reference, input logic [31:0] sample);
+    logic [2:0] slot;
+    bit pass;
+    string name;
+    int waited;
+    pass = denormal_pass(compare, reference, sample);
+    name = $sformatf("function %0d, reference %h, texel %h", compare, reference, sample);
+    slot = slot_next;
+    alloc_valid = 1'b1;
+    alloc_slot = slot;
+    alloc_pixel_tag = next_tag;
+    alloc_compare = compare;
+    alloc_border = !pass;
+    alloc_depth = reference;
+    expected_visibility[int'(next_tag)] = pass ? 65535 : 0;
+    denormal_case[int'(next_tag)] = name;
+    next_tag = next_tag + 16'd1;
+    denormal_cases++;
+    tick();
+    alloc_valid = 1'b0;
+    weight_valid = 1'b1;
+    weight_slot = slot;
+    weight = {17'd0, 17'd0, 17'd0, 17'h10000};
+    tick();
+    weight_valid = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      texel_valid = 1'b1;
+      texel.slot = slot;
+      texel.tap = 2'(k);
+      texel.border = 1'b0;
+      texel.texel = sample;
+      tick();
+    end
+    texel_valid = 1'b0;
+    waited = 0;
+    while (expected_visibility.size() != 0 && waited < 20) begin
+      tick();
+      waited++;
+    end
+    check(expected_visibility.size() == 0, {"no result for ", name});
+  endtask
+
   // a lookup as the tap expander and texel cache would present it
   typedef struct {
     logic [2:0] slot;
@@ -297,6 +382,18 @@
     check(res.visibility == 16'hffff, "saturation at 65536");
     tick();
 
+    // denormals against zeros, other denormals, the smallest normals, infinities and NaN
+    foreach (denormal_values[r]) begin
+      foreach (denormal_values[t]) begin
+        if (is_denormal(denormal_values[r]) || is_denormal(denormal_values[t])) begin
+          for (int f = 0; f < 8; f++) begin
+            denormal_lookup(3'(f), denormal_values[r], denormal_values[t]);
+          end
+        end
+      end
+    end
+    $display("depth_filter: denormal cases %0d, %0d failed", denormal_cases, denormal_failed);
+
     run(3000, 0);
     ready_percent = 30;
     texel_percent = 70;
--- a/tests/units/spine_tb.sv
+++ b/tests/units/spine_tb.sv
@@ -708,8 +708,8 @@
     release_time = $time;
     register_access(1'b0, REG_ID, 32'd0, read_data);
     ack_time = $time;
-    if (read_data != ID_VALUE) begin
-      fail($sformatf("ID reads %h", read_data));
+    if (read_data != 32'h4254_5802) begin
+      fail($sformatf("ID reads %h, expected 4254_5802", read_data));
     end
     if (ack_time - release_time < 256 * 889) begin
       fail("register request answered during the post-reset sweep");
