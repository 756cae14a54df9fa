`timescale 1ps / 100fs

module fourstate_tb;

  localparam real CLK_HIGH = 444.4;
  localparam real CLK_LOW = 444.5;
  localparam real REG_CLK_HALF = 5000.0;
  localparam int CORE_RESET_CYCLES = 34;
  localparam int REGISTER_RESET_CYCLES = 7;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always begin
    #REG_CLK_HALF reg_clk = 1'b1;
    #REG_CLK_HALF reg_clk = 1'b0;
  end

  // idle inputs, every one driven
`ifdef FOURSTATE_TOP
  wire shd_req_ready;
  wire shd_res_valid;
  wire [31:0] shd_res_data;
  wire l2_req_valid;
  wire [63:0] l2_req_data;
  wire l2_fill_credit;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0] scan_out;

  bohorok_tex u_dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .shd_req_valid(1'b0),
    .shd_req_ready(shd_req_ready),
    .shd_req_data(128'd0),
    .shd_res_valid(shd_res_valid),
    .shd_res_ready(1'b1),
    .shd_res_data(shd_res_data),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(1'b1),
    .l2_req_data(l2_req_data),
    .l2_fill_valid(1'b0),
    .l2_fill_id(5'd0),
    .l2_fill_beat(2'd0),
    .l2_fill_data(256'd0),
    .l2_fill_credit(l2_fill_credit),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

`else
  wire lk_credit;
  wire res_valid;
  wire [31:0] res_data;
  wire ptw_req_valid;
  wire [19:0] ptw_req_vpn;
  wire miss_valid;
  wire [28:0] miss_data;
  wire evt_sweep_done;
  wire evt_texel_hit;
  wire evt_line_miss;
  wire evt_miss_merge;
  wire evt_pt_miss;
  wire evt_fallback;
  wire evt_border_tap;
  wire [3:0] scan_out;

  // the map size is the register file's reset value
  sampler_partition u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_valid(1'b0),
    .lk_data(128'd0),
    .lk_credit(lk_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(1'b0),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_vpn(ptw_req_vpn),
    .ptw_req_credit(1'b0),
    .ptw_rsp_valid(1'b0),
    .ptw_rsp_data(19'd0),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .miss_credit(1'b0),
    .fill_valid(1'b0),
    .fill_id(2'd0),
    .fill_beat(2'd0),
    .fill_data(256'd0),
    .cfg_map_log2(4'd15),
    .cfg_flush(1'b0),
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

`endif

  // resets at their specified minimum, from power-up
  // both pins fall at time 0 with the clocks running, and each rises just after the last
  // rising edge that must see it low
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  initial begin
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
  end

  // outputs sampled at each falling edge of their clock, counting cycles from the last rising
  // edge in reset
  integer start;
  integer cycles;
  integer limit;
  integer failures = 0;
  integer core_cycle = -1;
  integer register_cycle = -1;
  integer shown[0:15];
  integer high[0:15];
  integer first[0:15];
  integer last[0:15];
  string names[0:15];

  initial begin
    for (int i = 0; i < 16; i++) begin
      shown[i] = 0;
      high[i] = 0;
      first[i] = -1;
      last[i] = -1;
      names[i] = "";
    end
  end

  task automatic check(int index, string name, logic value, integer cycle);
    names[index] = name;
    if (value === 1'b1) begin
      high[index] = high[index] + 1;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      if (shown[index] < limit) begin
        $display("fourstate: %s is %b in cycle %0d after reset", name, value, cycle);
      end else if (shown[index] == limit) begin
        $display("fourstate: %s, later cycles not shown", name);
      end
      if (shown[index] == 0) begin
        first[index] = cycle;
      end
      last[index] = cycle;
      shown[index] = shown[index] + 1;
      failures = failures + 1;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      core_cycle = core_cycle + 1;
    end
    if (core_cycle >= start) begin
`ifdef FOURSTATE_TOP
      check(0, "shd_req_ready", shd_req_ready, core_cycle);
      check(1, "shd_res_valid", shd_res_valid, core_cycle);
      check(2, "l2_req_valid", l2_req_valid, core_cycle);
      check(3, "l2_fill_credit", l2_fill_credit, core_cycle);
`else
      check(0, "lk_credit", lk_credit, core_cycle);
      check(1, "res_valid", res_valid, core_cycle);
      check(2, "ptw_req_valid", ptw_req_valid, core_cycle);
      check(3, "miss_valid", miss_valid, core_cycle);
      check(4, "evt_sweep_done", evt_sweep_done, core_cycle);
      check(5, "evt_texel_hit", evt_texel_hit, core_cycle);
      check(6, "evt_line_miss", evt_line_miss, core_cycle);
      check(7, "evt_miss_merge", evt_miss_merge, core_cycle);
      check(8, "evt_pt_miss", evt_pt_miss, core_cycle);
      check(9, "evt_fallback", evt_fallback, core_cycle);
      check(10, "evt_border_tap", evt_border_tap, core_cycle);
`endif
    end
  end

`ifdef FOURSTATE_TOP
  always @(negedge reg_clk) begin
    if (reg_rst_n) begin
      register_cycle = register_cycle + 1;
    end
    if (register_cycle >= start) begin
      check(11, "reg_ack", reg_ack, register_cycle);
    end
  end
`endif

  initial begin
    if (!$value$plusargs("start=%d", start)) begin
      start = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 600;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 5;
    end
    wait (core_cycle == start + cycles);
    #1;
`ifdef FOURSTATE_TOP
    $display("fourstate: clk cycles %0d to %0d and reg_clk cycles %0d to %0d after reset checked, %0d unknown samples",
             start, core_cycle, start, register_cycle, failures);
`else
    $display("fourstate: clk cycles %0d to %0d after reset checked, %0d unknown samples", start, core_cycle, failures);
`endif
    for (int i = 0; i < 16; i++) begin
      if (names[i] != "") begin
        if (shown[i] == 0) begin
          $display("fourstate: %-15s high in %0d cycles, never unknown", names[i], high[i]);
        end else begin
          $display("fourstate: %-15s high in %0d cycles, unknown in %0d (cycles %0d to %0d)", names[i], high[i],
                   shown[i], first[i], last[i]);
        end
      end
    end
    $display("fourstate: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
