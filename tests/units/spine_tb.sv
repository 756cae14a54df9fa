`timescale 1ps / 1ps

// partition model: one lookup at a time, with a page-table miss, a line miss, both or neither,
// chosen by the low two bits of the reference depth; visibility is the depth's high half
module partition_stub
  import bohorok_pkg::*;
#(
  parameter int SWEEP_CYCLES = 40
) (
  input  logic clk,
  input  logic rst_n,
  input  logic lk_valid,
  input  logic [127:0] lk_data,
  output logic lk_credit,
  output logic res_valid,
  output logic [31:0] res_data,
  input  logic res_credit,
  output logic ptw_req_valid,
  output logic [19:0] ptw_req_vpn,
  input  logic ptw_req_credit,
  input  logic ptw_rsp_valid,
  input  logic [18:0] ptw_rsp_data,
  output logic miss_valid,
  output logic [28:0] miss_data,
  input  logic miss_credit,
  input  logic fill_valid,
  input  logic [1:0] fill_id,
  input  logic [1:0] fill_beat,
  input  logic [255:0] fill_data,
  input  logic [3:0] cfg_map_log2,
  input  logic cfg_flush,
  output logic evt_sweep_done,
  output logic evt_texel_hit,
  output logic evt_line_miss,
  output logic evt_miss_merge,
  output logic evt_pt_miss,
  output logic evt_fallback,
  output logic evt_border_tap,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  int errors = 0;
  int sweeps = 0;
  logic reset_sweep;
  logic reset_n;
  logic lk_valid_q;
  logic [127:0] lk_data_q;
  logic res_credit_q;
  logic ptw_req_credit_q;
  logic ptw_rsp_valid_q;
  logic [18:0] ptw_rsp_data_q;
  logic miss_credit_q;
  logic fill_valid_q;
  logic [1:0] fill_id_q;
  logic [1:0] fill_beat_q;
  logic [255:0] fill_data_q;
  logic cfg_flush_q;

  logic [127:0] lookups[$];
  logic [31:0] results[$];
  int sweep_left;
  int lk_owed;
  int res_credits;
  int miss_credits;
  int ptw_credits;
  logic busy;
  logic [127:0] current;
  logic need_ptw;
  logic wait_ptw;
  logic need_line;
  logic wait_line;
  logic [3:0] beats_seen;
  logic [1:0] miss_reg;

  assign scan_out = scan_in ^ {4{scan_en}} ^ {cfg_map_log2[0], 3'd0};

  function automatic logic [18:0] pt_entry(input logic [19:0] vpn);
    pt_entry = {vpn[0] ^ vpn[5], 18'(vpn * 7 + 3)};
  endfunction

  function automatic logic [255:0] line_beat(input logic [26:0] line, input logic [1:0] beat);
    line_beat = {8{3'd0, beat, line}};
  endfunction

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    lk_valid_q <= lk_valid;
    lk_data_q <= lk_data;
    res_credit_q <= res_credit;
    ptw_req_credit_q <= ptw_req_credit;
    ptw_rsp_valid_q <= ptw_rsp_valid;
    ptw_rsp_data_q <= ptw_rsp_data;
    miss_credit_q <= miss_credit;
    fill_valid_q <= fill_valid;
    fill_id_q <= fill_id;
    fill_beat_q <= fill_beat;
    fill_data_q <= fill_data;
    cfg_flush_q <= cfg_flush;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      lookups.delete();
      results.delete();
      sweep_left <= SWEEP_CYCLES;
      reset_sweep <= 1'b1;
      lk_owed <= 0;
      res_credits = RES_DEPTH;
      miss_credits = MISS_DEPTH;
      ptw_credits = 1;
      busy <= 1'b0;
      need_ptw <= 1'b0;
      wait_ptw <= 1'b0;
      need_line <= 1'b0;
      wait_line <= 1'b0;
      miss_reg <= 2'd0;
      lk_credit <= 1'b0;
      res_valid <= 1'b0;
      ptw_req_valid <= 1'b0;
      miss_valid <= 1'b0;
      evt_sweep_done <= 1'b0;
      {evt_texel_hit, evt_line_miss, evt_miss_merge, evt_pt_miss, evt_fallback, evt_border_tap} <= '0;
    end else begin
      int lk_owed_next;
      lk_owed_next = lk_owed;
      lk_credit <= 1'b0;
      res_valid <= 1'b0;
      ptw_req_valid <= 1'b0;
      miss_valid <= 1'b0;
      evt_sweep_done <= 1'b0;
      {evt_texel_hit, evt_line_miss, evt_miss_merge, evt_pt_miss, evt_fallback, evt_border_tap} <= '0;

      // sweep
      if (sweep_left > 0) begin
        if (lk_valid_q) begin
          $display("BENCH FAIL %m: lookup during the sweep");
          errors++;
        end
        sweep_left <= sweep_left - 1;
        if (sweep_left == 1) begin
          evt_sweep_done <= 1'b1;
          if (reset_sweep) begin
            lk_owed_next = lk_owed_next + LK_DEPTH;
          end
          reset_sweep <= 1'b0;
          sweeps++;
        end
      end
      if (cfg_flush_q) begin
        if (busy || lookups.size() != 0 || results.size() != 0 || res_credits != RES_DEPTH) begin
          $display("BENCH FAIL %m: flush before the partition drained");
          errors++;
        end
        sweep_left <= SWEEP_CYCLES;
      end

      // credits
      if (res_credit_q) begin
        res_credits = res_credits + 1;
      end
      if (miss_credit_q) begin
        miss_credits = miss_credits + 1;
      end
      if (ptw_req_credit_q) begin
        ptw_credits = ptw_credits + 1;
      end
      if (res_credits > RES_DEPTH || miss_credits > MISS_DEPTH || ptw_credits > 1) begin
        $display("BENCH FAIL %m: credit counter past its depth at %0t (%0d %0d %0d)", $time, res_credits, miss_credits, ptw_credits);
        errors++;
      end

      // lookup buffer
      if (lk_valid_q) begin
        lookups.push_back(lk_data_q);
        if (lookups.size() > LK_DEPTH) begin
          $display("BENCH FAIL %m: lookup buffer overflow");
          errors++;
        end
      end

      // replies and fills
      if (ptw_rsp_valid_q) begin
        if (!wait_ptw) begin
          $display("BENCH FAIL %m: page-table reply with no miss");
          errors++;
        end else if (ptw_rsp_data_q != pt_entry(current[51:32])) begin
          $display("BENCH FAIL %m: page-table reply %h for vpn %h", ptw_rsp_data_q, current[51:32]);
          errors++;
        end
        wait_ptw <= 1'b0;
      end
      if (fill_valid_q) begin
        if (!wait_line || fill_id_q != miss_reg || beats_seen[fill_beat_q]) begin
          $display("BENCH FAIL %m: unexpected fill beat %0d for miss register %0d", fill_beat_q, fill_id_q);
          errors++;
        end else if (fill_data_q != line_beat(current[90:64], fill_beat_q)) begin
          $display("BENCH FAIL %m: fill data for line %h beat %0d", current[90:64], fill_beat_q);
          errors++;
        end
        beats_seen[fill_beat_q] <= 1'b1;
        if ((beats_seen | (4'd1 << fill_beat_q)) == 4'hf) begin
          wait_line <= 1'b0;
        end
      end

      // one lookup at a time
      if (!busy && lookups.size() != 0) begin
        current <= lookups[0];
        need_ptw <= lookups[0][0];
        need_line <= lookups[0][1];
        void'(lookups.pop_front());
        lk_owed_next = lk_owed_next + 1;
        busy <= 1'b1;
      end else if (busy) begin
        if (need_ptw && ptw_credits > 0) begin
          ptw_req_valid <= 1'b1;
          ptw_req_vpn <= current[51:32];
          ptw_credits = ptw_credits - 1;
          need_ptw <= 1'b0;
          wait_ptw <= 1'b1;
          evt_pt_miss <= 1'b1;
        end else if (!need_ptw && !wait_ptw && need_line && miss_credits > 0) begin
          miss_valid <= 1'b1;
          miss_data <= {miss_reg + 2'd1, current[90:64]};
          miss_reg <= miss_reg + 2'd1;
          miss_credits = miss_credits - 1;
          need_line <= 1'b0;
          wait_line <= 1'b1;
          beats_seen <= 4'd0;
          evt_line_miss <= 1'b1;
          evt_miss_merge <= !current[0];
        end else if (!need_ptw && !wait_ptw && !need_line && !wait_line) begin
          results.push_back({current[127:112], current[31:16]});
          evt_border_tap <= current[1:0] == 2'd0;
          evt_fallback <= current[1:0] == 2'd3;
          busy <= 1'b0;
        end
      end

      // results
      if (results.size() != 0 && res_credits > 0) begin
        res_valid <= 1'b1;
        res_data <= results[0];
        void'(results.pop_front());
        res_credits = res_credits - 1;
        evt_texel_hit <= 1'b1;
      end

      // lookup credits, one a cycle
      if (lk_owed_next > 0) begin
        lk_credit <= 1'b1;
        lk_owed_next = lk_owed_next - 1;
      end
      lk_owed <= lk_owed_next;
    end
  end

endmodule

module spine_tb
  import bohorok_pkg::*;
;

  localparam int CLK_HALF_LOW = 444;
  localparam int CLK_HALF_HIGH = 445;
  localparam int REG_HALF = 5000;
  localparam logic [29:0] TEX_BASE_VALUE = 30'h2aaa_5555;
  localparam logic [31:0] PT_BASE_LOW_VALUE = 32'h1234_5678;
  localparam logic [9:0] PT_BASE_HIGH_VALUE = 10'h2a5;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic shd_req_valid = 1'b0;
  logic shd_req_ready;
  logic [127:0] shd_req_data = '0;
  logic shd_res_valid;
  logic shd_res_ready = 1'b1;
  logic [31:0] shd_res_data;
  logic l2_req_valid;
  logic l2_req_ready = 1'b1;
  logic [63:0] l2_req_data;
  logic l2_fill_valid = 1'b0;
  logic [4:0] l2_fill_id = '0;
  logic [1:0] l2_fill_beat = '0;
  logic [255:0] l2_fill_data = '0;
  logic l2_fill_credit;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  always begin
    #CLK_HALF_LOW clk = 1'b1;
    #CLK_HALF_HIGH clk = 1'b0;
  end

  always #REG_HALF reg_clk = !reg_clk;

  // spine, wired as at the top
  logic core_rst_n;
  logic port_rst_n;
  logic [3:0] partition_rst_n;
  logic [3:0] lk_valid;
  logic [127:0] lk_data;
  logic [3:0] lk_credit;
  logic [3:0] res_valid;
  logic [3:0][31:0] res_data;
  logic [3:0] res_credit;
  logic [3:0] ptw_req_valid;
  logic [3:0][19:0] ptw_req_vpn;
  logic [3:0] ptw_req_credit;
  logic [3:0] ptw_rsp_valid;
  logic [18:0] ptw_rsp_data;
  logic [3:0] miss_valid;
  logic [3:0][28:0] miss_data;
  logic [3:0] miss_credit;
  logic [3:0] fill_valid;
  logic [1:0] fill_id;
  logic [1:0] fill_beat;
  logic [255:0] fill_data;
  logic [3:0] cfg_map_log2;
  logic cfg_flush;
  logic [3:0] evt_sweep_done;
  logic [3:0] evt_texel_hit;
  logic [3:0] evt_line_miss;
  logic [3:0] evt_miss_merge;
  logic [3:0] evt_pt_miss;
  logic [3:0] evt_fallback;
  logic [3:0] evt_border_tap;
  logic [3:0][3:0] partition_scan_out;
  logic intake_open;
  logic flush_start;
  logic core_ready;
  logic lookup_accepted;
  logic result_delivered;
  logic [29:0] tex_base;
  logic [41:0] pt_base;
  logic pt_req_valid;
  logic [1:0] pt_req_partition;
  logic [16:0] pt_req_sector;
  logic pt_req_ready;
  logic pt_fill_valid;
  logic [1:0] pt_fill_partition;
  logic [255:0] pt_fill_data;
  logic pt_fill_ready;
  logic beat_done;
  logic l2_busy;
  logic fill_busy;
  logic l2pt_busy;
  logic l2pt_sweep_done;
  logic sector_fetched;
  logic req_toggle;
  logic req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic port_running;
  logic ack_toggle;
  logic [31:0] ack_rdata;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .rst_n(core_rst_n));
  reset_sync u_port_reset (.clk(reg_clk), .raw_rst_n(reg_rst_n), .rst_n(port_rst_n));

  always_ff @(posedge clk) begin
    partition_rst_n <= {4{core_rst_n}};
  end

  request_input u_request_input (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .shd_req_valid(shd_req_valid), .shd_req_ready(shd_req_ready), .shd_req_data(shd_req_data),
    .lk_valid(lk_valid), .lk_data(lk_data), .lk_credit(lk_credit),
    .intake_open(intake_open), .flush_start(flush_start), .accepted(lookup_accepted)
  );

  result_collector u_result_collector (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .res_valid(res_valid), .res_data(res_data), .res_credit(res_credit),
    .shd_res_valid(shd_res_valid), .shd_res_ready(shd_res_ready), .shd_res_data(shd_res_data),
    .delivered(result_delivered)
  );

  l2_pagetable_cache u_l2_pagetable_cache (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .ptw_req_valid(ptw_req_valid), .ptw_req_vpn(ptw_req_vpn), .ptw_req_credit(ptw_req_credit),
    .ptw_rsp_valid(ptw_rsp_valid), .ptw_rsp_data(ptw_rsp_data),
    .pt_req_valid(pt_req_valid), .pt_req_partition(pt_req_partition), .pt_req_sector(pt_req_sector),
    .pt_req_ready(pt_req_ready),
    .pt_fill_valid(pt_fill_valid), .pt_fill_partition(pt_fill_partition), .pt_fill_data(pt_fill_data),
    .pt_fill_ready(pt_fill_ready),
    .sweep_start(cfg_flush), .sweep_done(l2pt_sweep_done), .busy(l2pt_busy), .sector_fetched(sector_fetched)
  );

  l2_miss_arbiter u_l2_miss_arbiter (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .miss_valid(miss_valid), .miss_data(miss_data), .miss_credit(miss_credit),
    .pt_req_valid(pt_req_valid), .pt_req_partition(pt_req_partition), .pt_req_sector(pt_req_sector),
    .pt_req_ready(pt_req_ready), .tex_base(tex_base), .pt_base(pt_base),
    .l2_req_valid(l2_req_valid), .l2_req_ready(l2_req_ready), .l2_req_data(l2_req_data),
    .beat_done(beat_done), .busy(l2_busy)
  );

  fill_return u_fill_return (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .l2_fill_valid(l2_fill_valid), .l2_fill_id(l2_fill_id), .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data), .l2_fill_credit(l2_fill_credit), .credit_enable(core_ready),
    .fill_valid(fill_valid), .fill_id(fill_id), .fill_beat(fill_beat), .fill_data(fill_data),
    .pt_fill_valid(pt_fill_valid), .pt_fill_partition(pt_fill_partition), .pt_fill_data(pt_fill_data),
    .pt_fill_ready(pt_fill_ready), .beat_done(beat_done), .busy(fill_busy)
  );

  register_port u_register_port (
    .reg_clk(reg_clk), .rst_n(port_rst_n), .scan_en(scan_en),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .req_toggle(req_toggle), .req_we(req_we), .req_addr(req_addr), .req_wdata(req_wdata),
    .running(port_running), .ack_toggle(ack_toggle), .ack_rdata(ack_rdata), .core_ready(core_ready)
  );

  register_file u_register_file (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .req_toggle(req_toggle), .req_we(req_we), .req_addr(req_addr), .req_wdata(req_wdata),
    .port_running(port_running), .ack_toggle(ack_toggle), .ack_rdata(ack_rdata), .core_ready(core_ready),
    .cfg_map_log2(cfg_map_log2), .cfg_flush(cfg_flush), .tex_base(tex_base), .pt_base(pt_base),
    .intake_open(intake_open), .flush_start(flush_start),
    .l2pt_sweep_done(l2pt_sweep_done), .evt_sweep_done(evt_sweep_done),
    .lookup_accepted(lookup_accepted), .result_delivered(result_delivered),
    .l2_busy(l2_busy), .fill_busy(fill_busy), .l2pt_busy(l2pt_busy),
    .evt_texel_hit(evt_texel_hit), .evt_line_miss(evt_line_miss), .evt_miss_merge(evt_miss_merge),
    .evt_pt_miss(evt_pt_miss), .evt_fallback(evt_fallback), .evt_border_tap(evt_border_tap),
    .sector_fetched(sector_fetched)
  );

  for (genvar p = 0; p < 4; p++) begin : g_part
    partition_stub u_part (
      .clk(clk), .rst_n(partition_rst_n[p]),
      .lk_valid(lk_valid[p]), .lk_data(lk_data), .lk_credit(lk_credit[p]),
      .res_valid(res_valid[p]), .res_data(res_data[p]), .res_credit(res_credit[p]),
      .ptw_req_valid(ptw_req_valid[p]), .ptw_req_vpn(ptw_req_vpn[p]), .ptw_req_credit(ptw_req_credit[p]),
      .ptw_rsp_valid(ptw_rsp_valid[p]), .ptw_rsp_data(ptw_rsp_data),
      .miss_valid(miss_valid[p]), .miss_data(miss_data[p]), .miss_credit(miss_credit[p]),
      .fill_valid(fill_valid[p]), .fill_id(fill_id), .fill_beat(fill_beat), .fill_data(fill_data),
      .cfg_map_log2(cfg_map_log2), .cfg_flush(cfg_flush),
      .evt_sweep_done(evt_sweep_done[p]), .evt_texel_hit(evt_texel_hit[p]), .evt_line_miss(evt_line_miss[p]),
      .evt_miss_merge(evt_miss_merge[p]), .evt_pt_miss(evt_pt_miss[p]), .evt_fallback(evt_fallback[p]),
      .evt_border_tap(evt_border_tap[p]),
      .scan_en(scan_en), .scan_in(4'd0), .scan_out(partition_scan_out[p])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0t", message, $time);
    errors++;
  endtask

  // fabric model
  typedef struct {
    logic [4:0] id;
    logic [1:0] beat;
    logic [255:0] data;
  } beat_t;

  beat_t pending[$];
  int fill_credits = 0;
  int pt_requests = 0;
  int line_requests = 0;
  int req_ready_percent = 100;
  logic [63:0] held_request;
  logic [29:0] tex_expected;
  logic [41:0] pt_expected;
  logic held = 1'b0;
  longint core_release_cycle = 0;
  longint cycle = 0;
  logic first_credit_seen = 1'b0;

  function automatic logic [18:0] pt_entry(input logic [19:0] vpn);
    pt_entry = {vpn[0] ^ vpn[5], 18'(vpn * 7 + 3)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      pending.delete();
      tex_expected = '0;
      pt_expected = '0;
      fill_credits = 0;
      held <= 1'b0;
      l2_fill_valid <= 1'b0;
      core_release_cycle <= cycle + 4;
      first_credit_seen <= 1'b0;
    end else begin
      // credits: none before the sweep, never more than four
      if (l2_fill_credit) begin
        fill_credits = fill_credits + 1;
        if (!first_credit_seen && cycle - core_release_cycle < 256) begin
          fail($sformatf("fill credit %0d cycles after reset", cycle - core_release_cycle));
        end
        first_credit_seen <= 1'b1;
        if (fill_credits > FILL_CREDITS) begin
          fail("more than four fill credits");
        end
      end

      // requests: valid holds with stable data until ready
      if (held && (!l2_req_valid || l2_req_data != held_request)) begin
        fail("l2 request changed before it was taken");
      end
      held <= l2_req_valid && !l2_req_ready;
      held_request <= l2_req_data;
      if (l2_req_valid && l2_req_ready) begin
        request_id_t id;
        id = l2_req_data[63:59];
        if (id.kind == KIND_LINE) begin
          line_requests++;
          if (l2_req_data[58:29] != tex_expected || l2_req_data[1:0] != 2'b00) begin
            fail($sformatf("line request format %h", l2_req_data));
          end
          for (int b = 0; b < 4; b++) begin
            beat_t entry;
            entry.id = id;
            entry.beat = 2'(b);
            entry.data = {8{3'd0, 2'(b), l2_req_data[28:2]}};
            pending.insert($urandom_range(pending.size()), entry);
          end
        end else begin
          beat_t entry;
          pt_requests++;
          if (l2_req_data[58:17] != pt_expected || id.miss_reg != 2'd0) begin
            fail($sformatf("page-table request format %h", l2_req_data));
          end
          entry.id = id;
          entry.beat = 2'd0;
          for (int e = 0; e < 8; e++) begin
            logic [18:0] word;
            word = pt_entry({l2_req_data[16:0], 3'(e)});
            entry.data[32 * e +: 32] = {word[18], 13'($urandom), word[17:0]};
          end
          pending.insert($urandom_range(pending.size()), entry);
        end
      end
      l2_req_ready <= $urandom_range(99) < req_ready_percent;

      // fills, one beat a cycle while a credit is held
      l2_fill_valid <= 1'b0;
      if (fill_credits > 0 && pending.size() != 0 && $urandom_range(3) != 0) begin
        l2_fill_valid <= 1'b1;
        l2_fill_id <= pending[0].id;
        l2_fill_beat <= pending[0].beat;
        l2_fill_data <= pending[0].data;
        void'(pending.pop_front());
        fill_credits = fill_credits - 1;
      end
    end
  end

  // lookup source and result scoreboard
  logic [127:0] to_send[$];
  logic [15:0] expected[logic [15:0]];
  logic [15:0] next_tag = 16'd1;
  int res_ready_percent = 100;
  int accepted_count = 0;
  int delivered_count = 0;
  longint first_accept = 0;
  longint last_accept = 0;
  logic closed_watch = 1'b0;
  logic res_held = 1'b0;
  logic [31:0] res_held_data;

  task automatic queue_lookup(input logic [1:0] action, input logic [19:0] vpn);
    logic [127:0] lookup;
    lookup = {$urandom, $urandom, $urandom, $urandom};
    lookup[127:112] = next_tag;
    lookup[51:32] = vpn;
    lookup[1:0] = action;
    next_tag = next_tag + 16'd1;
    to_send.push_back(lookup);
  endtask

  always @(posedge clk) begin
    if (closed_watch && shd_req_ready) begin
      if (u_l2_pagetable_cache.sweeping || g_part[0].u_part.sweep_left != 0 || g_part[1].u_part.sweep_left != 0
          || g_part[2].u_part.sweep_left != 0 || g_part[3].u_part.sweep_left != 0 || g_part[0].u_part.sweeps != 2) begin
        fail("intake reopened before the flush sweep ended");
      end
      closed_watch = 1'b0;
    end
    if (shd_req_valid && shd_req_ready) begin
      if (accepted_count == 0) begin
        first_accept = cycle;
      end
      last_accept = cycle;
      accepted_count++;
      expected[shd_req_data[127:112]] = shd_req_data[31:16];
      void'(to_send.pop_front());
    end
    if (!rst_n) begin
      accepted_count = 0;
    end
    if (!rst_n || to_send.size() == 0) begin
      shd_req_valid <= 1'b0;
    end else begin
      shd_req_valid <= 1'b1;
      shd_req_data <= to_send[0];
    end
  end

  always @(posedge clk) begin
    if (res_held && core_rst_n && (!shd_res_valid || shd_res_data != res_held_data)) begin
      fail("result changed before it was taken");
    end
    res_held <= shd_res_valid && !shd_res_ready;
    res_held_data <= shd_res_data;
    if (shd_res_valid && shd_res_ready) begin
      delivered_count++;
      if (!expected.exists(shd_res_data[31:16])) begin
        fail($sformatf("unexpected result tag %h", shd_res_data[31:16]));
      end else begin
        if (expected[shd_res_data[31:16]] != shd_res_data[15:0]) begin
          fail($sformatf("result %h for tag %h", shd_res_data[15:0], shd_res_data[31:16]));
        end
        expected.delete(shd_res_data[31:16]);
      end
    end
    // the core sees the reset only after its synchronizer, so results delivered before then are still expected
    if (!core_rst_n) begin
      expected.delete();
      shd_res_ready <= 1'b1;
    end else begin
      shd_res_ready <= $urandom_range(99) < res_ready_percent;
    end
  end

  // reset state at the ports
  logic core_rst_n_q;

  always @(posedge clk) begin
    core_rst_n_q <= core_rst_n;
    if (!core_rst_n && !core_rst_n_q && (shd_req_ready || shd_res_valid || l2_req_valid || l2_fill_credit)) begin
      fail("port active during core reset");
    end
  end

  // register port, four-phase on reg_clk, driven at the falling edge
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge reg_clk); while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    register_access(1'b0, address, 32'd0, read_data);
    if (read_data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, read_data, value));
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((to_send.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("lookups still outstanding: %0d to send, %0d results", to_send.size(), expected.size()));
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  longint release_time;
  longint ack_time;
  int pt_before;
  int lookups_before;
  logic [31:0] read_data;
  int core_ready_cycle;

  initial begin
    // both resets, then a register read that has to wait for the sweep
    #(30 * 1000);
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_time = $time;
    register_access(1'b0, REG_ID, 32'd0, read_data);
    ack_time = $time;
    if (read_data != ID_VALUE) begin
      fail($sformatf("ID reads %h", read_data));
    end
    if (ack_time - release_time < 256 * 889) begin
      fail("register request answered during the post-reset sweep");
    end
    wait_clk(20);
    if (fill_credits != FILL_CREDITS) begin
      fail($sformatf("%0d fill credits after the sweep", fill_credits));
    end

    // configuration
    write_register(REG_TEX_BASE, {2'b11, TEX_BASE_VALUE});
    write_register(REG_PT_BASE_LO, PT_BASE_LOW_VALUE);
    write_register(REG_PT_BASE_HI, {22'h3fffff, PT_BASE_HIGH_VALUE});
    write_register(REG_CONTROL, 32'hffff_fff7);
    write_register(REG_ID, 32'd0);
    write_register(12'h7ff, 32'hffff_ffff);
    tex_expected = TEX_BASE_VALUE;
    pt_expected = {PT_BASE_HIGH_VALUE, PT_BASE_LOW_VALUE};
    check_register(REG_ID, ID_VALUE);
    check_register(REG_TEX_BASE, {2'b00, TEX_BASE_VALUE});
    check_register(REG_PT_BASE_LO, PT_BASE_LOW_VALUE);
    check_register(REG_PT_BASE_HI, {22'd0, PT_BASE_HIGH_VALUE});
    check_register(REG_CONTROL, 32'd7);
    check_register(12'h7ff, 32'd0);
    check_register(REG_STATUS, 32'd0);
    if (cfg_map_log2 != 4'd7) begin
      fail("map size not passed to the partitions");
    end

    // page-table cache: miss, hit in the other row of the sector, miss in the next sector
    queue_lookup(2'd1, 20'h12345);
    wait_idle(5000);
    queue_lookup(2'd1, 20'h12341);
    wait_idle(5000);
    queue_lookup(2'd1, 20'h12347);
    wait_idle(5000);
    queue_lookup(2'd1, 20'h12349);
    wait_idle(5000);
    if (pt_requests != 2) begin
      fail($sformatf("%0d page-table requests, expected 2", pt_requests));
    end
    check_register(REG_EVT_L2PT_MISSES, 32'd2);
    check_register(REG_EVT_PT_MISSES, 32'd4);

    // mixed traffic with both ready signals toggling
    res_ready_percent = 50;
    req_ready_percent = 50;
    for (int i = 0; i < 300; i++) begin
      queue_lookup(2'($urandom), 20'($urandom));
    end
    wait_idle(40000);
    check_register(REG_EVT_LOOKUPS, 32'(accepted_count));
    check_register(REG_EVT_RESULTS, 32'(delivered_count));
    check_register(REG_EVT_TEXEL_HITS, 32'(delivered_count));
    check_register(REG_EVT_LINE_MISSES, 32'(line_requests));
    write_register(REG_EVT_LOOKUPS, 32'd0);
    check_register(REG_EVT_LOOKUPS, 32'd0);

    // sustained rate
    res_ready_percent = 100;
    req_ready_percent = 100;
    accepted_count = 0;
    for (int i = 0; i < 400; i++) begin
      queue_lookup(2'd0, 20'd0);
    end
    wait_idle(5000);
    $display("FIGURE spine_lookups_per_cycle %0.3f", 400.0 / real'(last_accept - first_accept + 1));
    if (last_accept - first_accept + 1 > 404) begin
      fail("lookup intake below one a cycle");
    end

    // flush during traffic
    res_ready_percent = 70;
    req_ready_percent = 70;
    for (int i = 0; i < 200; i++) begin
      queue_lookup(2'($urandom), 20'h12345 + 20'(i));
    end
    wait_clk(100);
    write_register(REG_FLUSH, 32'd1);
    closed_watch = 1'b1;
    if (shd_req_ready) begin
      fail("shd_req_ready still high after the flush write");
    end
    register_access(1'b0, REG_FLUSH, 32'd0, read_data);
    if (read_data != 32'd1) begin
      fail("flush not pending after its write");
    end
    do begin
      register_access(1'b0, REG_FLUSH, 32'd0, read_data);
    end while (read_data != 32'd0);
    if (closed_watch) begin
      fail("flush ended with the intake still closed");
    end
    if (g_part[0].u_part.sweeps != 2 || g_part[3].u_part.sweeps != 2) begin
      fail("partitions did not sweep on the flush");
    end
    wait_idle(40000);
    pt_before = pt_requests;
    queue_lookup(2'd1, 20'h12345);
    wait_idle(5000);
    if (pt_requests != pt_before + 1) begin
      fail("page-table cache kept an entry across the flush");
    end

    // core reset alone, in traffic, with a register request held across it
    for (int i = 0; i < 100; i++) begin
      queue_lookup(2'($urandom), 20'($urandom));
    end
    wait_clk(150);
    rst_n = 1'b0;
    wait_clk(8);
    fork
      begin
        wait_clk(2);
        rst_n = 1'b1;
        release_time = $time;
      end
      begin
        register_access(1'b0, REG_CONTROL, 32'd0, read_data);
        ack_time = $time;
      end
    join
    if (read_data != 32'd15) begin
      fail($sformatf("held CONTROL read gives %h", read_data));
    end
    if (ack_time - release_time < 256 * 889) begin
      fail("register request answered before the sweep ended");
    end
    check_register(REG_TEX_BASE, 32'd0);
    wait_idle(40000);

    // a lookup in the first cycle the intake opens
    wait (shd_req_ready);
    queue_lookup(2'd3, 20'h0abcd);
    wait_idle(5000);

    // register reset alone: the core keeps running and keeps its counters
    for (int i = 0; i < 100; i++) begin
      queue_lookup(2'($urandom), 20'($urandom));
    end
    wait_clk(50);
    lookups_before = accepted_count;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_ID;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    check_register(REG_ID, ID_VALUE);
    if (accepted_count <= lookups_before) begin
      fail("core stopped during the register reset");
    end
    wait_idle(40000);
    check_register(REG_EVT_LOOKUPS, 32'(accepted_count));

    for (int p = 0; p < 4; p++) begin
      errors += p == 0 ? g_part[0].u_part.errors : p == 1 ? g_part[1].u_part.errors
              : p == 2 ? g_part[2].u_part.errors : g_part[3].u_part.errors;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200 * 1000 * 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
