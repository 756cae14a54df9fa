`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs idle, since in shift every flop takes SI and every clock gate is open
`ifdef SCAN_TOP
  bohorok_tex u_dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .shd_req_valid(1'b0),
    .shd_req_ready(),
    .shd_req_data(128'd0),
    .shd_res_valid(),
    .shd_res_ready(1'b1),
    .shd_res_data(),
    .l2_req_valid(),
    .l2_req_ready(1'b1),
    .l2_req_data(),
    .l2_fill_valid(1'b0),
    .l2_fill_id(5'd0),
    .l2_fill_beat(2'd0),
    .l2_fill_data(256'd0),
    .l2_fill_credit(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  sampler_partition u_dut (
    .clk(clk),
    .rst_n(1'b1),
    .lk_valid(1'b0),
    .lk_data(128'd0),
    .lk_credit(),
    .res_valid(),
    .res_data(),
    .res_credit(1'b0),
    .ptw_req_valid(),
    .ptw_req_vpn(),
    .ptw_req_credit(1'b0),
    .ptw_rsp_valid(1'b0),
    .ptw_rsp_data(19'd0),
    .miss_valid(),
    .miss_data(),
    .miss_credit(1'b0),
    .fill_valid(1'b0),
    .fill_id(2'd0),
    .fill_beat(2'd0),
    .fill_data(256'd0),
    .cfg_map_log2(4'd0),
    .cfg_flush(1'b0),
    .evt_sweep_done(),
    .evt_texel_hit(),
    .evt_line_miss(),
    .evt_miss_merge(),
    .evt_pt_miss(),
    .evt_fallback(),
    .evt_border_tap(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // shift at 100 MHz
  // scan_in changes while both clocks are low, and scan_out is read before the rising edges that
  // would shift it on, so a chain of n flops shows at its end the bit sent n cycles earlier.
  // reg_clk rises 2 ns after clk, so a chain that passed between the domains would lose a stage.
  integer cycles;
  integer seed;
  logic [31:0] draw;
  integer trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan: no +trace");
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $fatal(1, "scan: cannot write %s", trace_name);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        draw = $random(seed);
        scan_in[k] = draw[16];
      end
      #2 reg_clk = 1'b0;
      #2 $fwrite(trace, "%b %b\n", scan_in, scan_out);
      #1 clk = 1'b1;
      #2 reg_clk = 1'b1;
      #3 clk = 1'b0;
    end

    $fclose(trace);
    $display("scan: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
