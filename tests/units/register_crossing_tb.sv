`timescale 1ps / 1ps

module register_crossing_tb
  import bohorok_pkg::*;
;

  localparam real CLK_PERIOD = 10000.0 / 11.25;
  localparam int REG_HALF = 5000;
  localparam int REG_PERIOD = 10000;
  localparam int PHASES = 18;
  localparam int SKEWS = 5;
  localparam int KINDS = 3;
  localparam int GAP_PERIODS = 30;
  localparam int RESET_PERIODS = 7;
  localparam int READ_PERIODS = 10;
  localparam int SWEEP_CYCLES = 16;
  localparam int ACK_LIMIT = 5;
  localparam int FIRST_ACK_LIMIT = 9;

  // the register port clears its crossing bits at the fourth reg_clk edge after the pin falls,
  // half a period after the bench drives the pin at a falling edge
  localparam int CLEAR_EDGE = 3 * REG_PERIOD + REG_HALF;

  localparam int KIND_COUNTER = 0;
  localparam int KIND_FLUSH = 1;
  localparam int KIND_IN_FLIGHT = 2;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // clk runs on a grid from clk_base. The bench moves the grid to set the phase of a coming reg_clk
  // edge, which makes one low phase of clk between 400 and 1290 ps long.
  real clk_base = 0.0;

  initial begin
    forever begin
      real now;
      real rise;
      now = $realtime;
      rise = clk_base + $ceil((now + 400.0 - clk_base) / CLK_PERIOD) * CLK_PERIOD;
      #(rise - now) clk = 1'b1;
      #444 clk = 1'b0;
    end
  end

  always #REG_HALF reg_clk = !reg_clk;

  // register port and register file, wired as at the top
  logic core_rst_n;
  logic port_rst_n;
  logic req_toggle;
  logic req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic port_running;
  logic req_toggle_late = 1'b0;
  logic port_running_late = 1'b0;
  logic ack_toggle;
  logic [31:0] ack_rdata;
  logic core_ready;
  logic [3:0] cfg_map_log2;
  logic cfg_flush;
  logic [29:0] tex_base;
  logic [41:0] pt_base;
  logic intake_open;
  logic flush_start;
  logic l2pt_sweep_done = 1'b0;
  logic [3:0] evt_sweep_done = '0;
  logic lookup_accepted = 1'b0;
  logic result_delivered = 1'b0;

  reset_sync u_core_reset (.clk(clk), .raw_rst_n(rst_n), .rst_n(core_rst_n));
  reset_sync u_port_reset (.clk(reg_clk), .raw_rst_n(reg_rst_n), .rst_n(port_rst_n));

  register_port u_register_port (
    .reg_clk(reg_clk), .rst_n(port_rst_n), .scan_en(scan_en),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .req_toggle(req_toggle), .req_we(req_we), .req_addr(req_addr), .req_wdata(req_wdata),
    .running(port_running), .ack_toggle(ack_toggle), .ack_rdata(ack_rdata), .core_ready(core_ready)
  );

  register_file u_register_file (
    .clk(clk), .rst_n(core_rst_n), .scan_en(scan_en),
    .req_toggle(req_toggle_late), .req_we(req_we), .req_addr(req_addr), .req_wdata(req_wdata),
    .port_running(port_running_late), .ack_toggle(ack_toggle), .ack_rdata(ack_rdata), .core_ready(core_ready),
    .cfg_map_log2(cfg_map_log2), .cfg_flush(cfg_flush), .tex_base(tex_base), .pt_base(pt_base),
    .intake_open(intake_open), .flush_start(flush_start),
    .l2pt_sweep_done(l2pt_sweep_done), .evt_sweep_done(evt_sweep_done),
    .lookup_accepted(lookup_accepted), .result_delivered(result_delivered),
    .l2_busy(1'b0), .fill_busy(1'b0), .l2pt_busy(1'b0),
    .evt_texel_hit(4'd0), .evt_line_miss(4'd0), .evt_miss_merge(4'd0),
    .evt_pt_miss(4'd0), .evt_fallback(4'd0), .evt_border_tap(4'd0),
    .sector_fetched(1'b0)
  );

  int errors = 0;
  int kind;
  int skew;
  int phase;
  string kind_names[KINDS] = '{"counter_clear", "flush_held", "write_in_flight"};
  string skew_names[SKEWS] = '{"no_skew", "toggle_early_300ps", "toggle_early_888ps",
                               "running_early_300ps", "running_early_888ps"};
  int running_delays[SKEWS] = '{0, 300, 888, 0, 0};
  int toggle_delays[SKEWS] = '{0, 0, 0, 300, 888};

  task automatic fail(input string message);
    $display("BENCH FAIL %s %s phase %0d/%0d: %s at %0t", kind_names[kind], skew_names[skew], phase, PHASES,
             message, $time);
    errors++;
  endtask

  // crossing paths: each bit reaches the clk side after its own delay
  int toggle_delay = 0;
  int running_delay = 0;

  always begin
    logic launched;
    @(req_toggle);
    launched = req_toggle;
    #(toggle_delay);
    if (req_toggle !== launched) begin
      fail("request toggle changed again within its path delay");
    end
    req_toggle_late = launched;
  end

  always begin
    logic launched;
    @(port_running);
    launched = port_running;
    #(running_delay);
    if (port_running !== launched) begin
      fail("running flag changed again within its path delay");
    end
    port_running_late = launched;
  end

  // lookup events, with results three cycles behind. They are driven at the falling edge of clk, because
  // the counters sit behind a clock gate and would race a change made at the rising edge.
  logic streaming = 1'b0;
  logic [2:0] delivery = '0;
  int lookups_since_clear = 0;
  int results_total = 0;

  always @(posedge clk) begin
    if (lookup_accepted) begin
      lookups_since_clear++;
    end
    if (result_delivered) begin
      results_total++;
    end
  end

  always @(negedge clk) begin
    lookup_accepted <= streaming && intake_open && $urandom_range(99) < 90;
    delivery <= {delivery[1:0], lookup_accepted};
    result_delivered <= delivery[2];
  end

  // sweeps after the core reset and on cfg_flush
  logic core_rst_n_q = 1'b0;
  logic sweep_end = 1'b0;
  int sweep_left = 0;
  int flush_writes = 0;
  int flush_sweeps = 0;

  always @(posedge clk) begin
    core_rst_n_q <= core_rst_n;
    sweep_end <= 1'b0;
    if (flush_start) begin
      flush_writes++;
    end
    if (cfg_flush) begin
      flush_sweeps++;
    end
    if (!core_rst_n) begin
      sweep_left = 0;
    end else if (!core_rst_n_q || cfg_flush) begin
      sweep_left = SWEEP_CYCLES;
    end else if (sweep_left > 0) begin
      sweep_left--;
      sweep_end <= sweep_left == 0;
    end
  end

  always @(negedge clk) begin
    evt_sweep_done <= {4{sweep_end}};
    l2pt_sweep_done <= sweep_end;
  end

  // configuration seen by the core
  logic [3:0] map_expected;
  logic [29:0] tex_expected;
  logic [41:0] pt_expected;
  logic reset_window = 1'b0;
  logic config_changed = 1'b0;

  always @(posedge clk) begin
    if (reset_window && (cfg_map_log2 != map_expected || tex_base != tex_expected || pt_base != pt_expected)) begin
      config_changed = 1'b1;
    end
  end

  // register accesses, driven at falling edges of reg_clk
  int requests_since_reset = 0;

  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    requests_since_reset++;
  endtask

  task automatic await_ack(input int limit, output logic acked);
    int waited;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < limit);
    acked = reg_ack;
    if (!acked) begin
      fail($sformatf("no acknowledge within %0d reg_clk periods for address %h", limit, reg_addr));
    end
  endtask

  task automatic drop_request();
    int waited;
    waited = 0;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < ACK_LIMIT);
    if (reg_ack) begin
      fail("reg_ack still high five reg_clk periods after reg_req fell");
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    logic acked;
    @(negedge reg_clk);
    raise(write, address, data);
    await_ack(ACK_LIMIT, acked);
    read_data = reg_rdata;
    drop_request();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    access(1'b0, address, 32'd0, read_data);
    if (read_data !== value) begin
      fail($sformatf("register %h reads %0d (%h), expected %0d (%h)", address, read_data, read_data, value, value));
    end
  endtask

  function automatic logic [31:0] config_value(input logic [11:0] address);
    case (address)
      REG_CONTROL: config_value = {28'd0, map_expected};
      REG_TEX_BASE: config_value = {2'd0, tex_expected};
      REG_PT_BASE_LO: config_value = pt_expected[31:0];
      default: config_value = {22'd0, pt_expected[41:32]};
    endcase
  endfunction

  task automatic wait_flush_idle();
    int waited;
    waited = 0;
    while (!intake_open && waited < 50) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!intake_open) begin
      fail("flush still pending 50 reg_clk periods on");
    end
  endtask

  // an odd request leaves the toggle high, so the reset moves both crossing bits
  task automatic make_next_request_odd();
    if (requests_since_reset % 2 == 1) begin
      check_register(REG_ID, ID_VALUE);
    end
  endtask

  // places a clk edge at the chosen phase after the edge at which the port clears its crossing bits
  real offset;

  task automatic set_phase(input longint reset_fall);
    offset = (real'(phase) + 0.5 + real'($urandom_range(100)) / 200.0 - 0.25) * CLK_PERIOD / real'(PHASES);
    clk_base = real'(reset_fall + CLEAR_EDGE) + offset;
  endtask

  task automatic wait_until(input longint when);
    while ($time < when) begin
      @(negedge reg_clk);
    end
  endtask

  // called at a falling edge of reg_clk, returns at the falling edge that releases the reset
  task automatic hold_reset(output int writes_in_reset);
    int writes_before;
    writes_before = flush_writes;
    config_changed = 1'b0;
    reset_window = 1'b1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    for (int period = 1; period <= RESET_PERIODS; period++) begin
      @(negedge reg_clk);
      if (period >= 4 && (reg_ack || reg_rdata != 32'd0)) begin
        fail($sformatf("reg_ack %b, reg_rdata %h, %0d reg_clk periods into the reset", reg_ack, reg_rdata, period));
      end
    end
    reg_rst_n = 1'b1;
    reset_window = 1'b0;
    requests_since_reset = 0;
    writes_in_reset = flush_writes - writes_before;
    if (config_changed) begin
      fail("configuration changed during the register-port reset");
    end
  endtask

  // write EVT_LOOKUPS, reset 30 periods after the handshake, read the counter after the reset
  task automatic counter_trial();
    logic acked;
    logic [11:0] address;
    logic [31:0] read_data;
    longint reset_fall;
    longint release_time;
    int writes_in_reset;

    make_next_request_odd();
    @(negedge reg_clk);
    streaming = 1'b0;
    raise(1'b1, REG_EVT_LOOKUPS, $urandom);
    await_ack(ACK_LIMIT, acked);
    lookups_since_clear = 0;
    streaming = 1'b1;
    reset_fall = $time + GAP_PERIODS * REG_PERIOD;
    set_phase(reset_fall);
    drop_request();

    wait_until(reset_fall);
    hold_reset(writes_in_reset);
    release_time = $time;
    if (writes_in_reset != 0) begin
      fail($sformatf("%0d FLUSH writes performed during the reset", writes_in_reset));
    end

    address = 12'(REG_CONTROL + $urandom_range(3));
    raise(1'b0, address, 32'd0);
    await_ack(FIRST_ACK_LIMIT, acked);
    if (acked && reg_rdata !== config_value(address)) begin
      fail($sformatf("read of %h in the first cycle after the reset gives %h", address, reg_rdata));
    end
    drop_request();

    wait_until(release_time + READ_PERIODS * REG_PERIOD);
    streaming = 1'b0;
    repeat (8) @(posedge clk);
    check_register(REG_EVT_LOOKUPS, 32'(lookups_since_clear));
    check_register(REG_EVT_RESULTS, 32'(results_total));
    streaming = 1'b1;
  endtask

  // write FLUSH, let the flush end, reset 30 periods later, write FLUSH in the first cycle after it
  task automatic flush_trial();
    logic acked;
    longint reset_fall;
    int writes_before;
    int sweeps_before;
    int writes_in_reset;

    wait_flush_idle();
    make_next_request_odd();
    @(negedge reg_clk);
    writes_before = flush_writes;
    sweeps_before = flush_sweeps;
    raise(1'b1, REG_FLUSH, $urandom | 32'd1);
    await_ack(ACK_LIMIT, acked);
    reset_fall = $time + GAP_PERIODS * REG_PERIOD;
    set_phase(reset_fall);
    drop_request();
    if (flush_writes != writes_before + 1) begin
      fail($sformatf("acknowledged FLUSH write performed %0d times", flush_writes - writes_before));
    end

    wait_until(reset_fall);
    if (!intake_open || flush_sweeps != sweeps_before + 1) begin
      fail("first flush not complete before the reset");
    end
    hold_reset(writes_in_reset);
    if (writes_in_reset != 0) begin
      fail($sformatf("held FLUSH write performed %0d more times during the reset", writes_in_reset));
    end

    raise(1'b1, REG_FLUSH, 32'd1);
    await_ack(FIRST_ACK_LIMIT, acked);
    drop_request();
    wait_flush_idle();
    if (flush_writes != writes_before + 2) begin
      fail($sformatf("%0d FLUSH writes performed, expected 2", flush_writes - writes_before));
    end
    if (flush_sweeps != sweeps_before + 2) begin
      fail($sformatf("%0d flush sweeps, expected 2", flush_sweeps - sweeps_before));
    end
    check_register(REG_FLUSH, 32'd0);
  endtask

  // FLUSH write whose acknowledge may not have crossed back when the reset comes
  int lead_periods;

  task automatic in_flight_trial();
    logic acked;
    logic seen;
    logic [31:0] control;
    longint reset_fall;
    int writes_before;
    int sweeps_before;
    int writes_in_reset;
    int performed;

    wait_flush_idle();
    make_next_request_odd();
    lead_periods = $urandom_range(4, 1);
    @(negedge reg_clk);
    writes_before = flush_writes;
    sweeps_before = flush_sweeps;
    reset_fall = $time + lead_periods * REG_PERIOD;
    set_phase(reset_fall);
    raise(1'b1, REG_FLUSH, $urandom | 32'd1);
    seen = 1'b0;
    repeat (lead_periods) begin
      @(negedge reg_clk);
      seen = seen | reg_ack;
    end
    hold_reset(writes_in_reset);

    control = $urandom;
    raise(1'b1, REG_CONTROL, control);
    await_ack(FIRST_ACK_LIMIT, acked);
    drop_request();
    map_expected = control[3:0];
    wait_flush_idle();
    performed = flush_writes - writes_before;
    if (performed > 1) begin
      fail($sformatf("FLUSH write in flight over the reset (%0d periods before it) performed %0d times",
                     lead_periods, performed));
    end
    if (seen && performed != 1) begin
      fail($sformatf("acknowledged FLUSH write performed %0d times", performed));
    end
    if (flush_sweeps - sweeps_before > 1) begin
      fail($sformatf("%0d flush sweeps from one FLUSH write", flush_sweeps - sweeps_before));
    end
    check_register(REG_CONTROL, {28'd0, map_expected});
    if (cfg_map_log2 != map_expected) begin
      fail("CONTROL written in the first cycle after the reset not seen by the core");
    end
  endtask

  logic [PHASES-1:0] failing[KINDS][SKEWS];
  int trials_passed = 0;
  int trials_failed = 0;

  initial begin
    logic [31:0] value;
    logic [31:0] unused;

    kind = 0;
    skew = 0;
    phase = 0;

    // both resets at power-up
    #(100 * 1000);
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_flush_idle();
    check_register(REG_ID, ID_VALUE);

    value = $urandom;
    map_expected = value[3:0];
    tex_expected = 30'($urandom);
    pt_expected = {10'($urandom), 32'($urandom)};
    access(1'b1, REG_CONTROL, value, unused);
    access(1'b1, REG_TEX_BASE, {2'b11, tex_expected}, unused);
    access(1'b1, REG_PT_BASE_LO, pt_expected[31:0], unused);
    access(1'b1, REG_PT_BASE_HI, {22'h3fffff, pt_expected[41:32]}, unused);
    streaming = 1'b1;

    for (skew = 0; skew < SKEWS; skew++) begin
      toggle_delay = toggle_delays[skew];
      running_delay = running_delays[skew];
      for (kind = 0; kind < KINDS; kind++) begin
        failing[kind][skew] = '0;
        for (phase = 0; phase < PHASES; phase++) begin
          int errors_before;
          errors_before = errors;
          case (kind)
            KIND_COUNTER: counter_trial();
            KIND_FLUSH: flush_trial();
            default: in_flight_trial();
          endcase
          if (errors == errors_before) begin
            trials_passed++;
          end else begin
            trials_failed++;
            failing[kind][skew][phase] = 1'b1;
          end
        end
      end
    end

    for (int k = 0; k < KINDS; k++) begin
      for (int s = 0; s < SKEWS; s++) begin
        string list;
        list = "";
        for (int p = 0; p < PHASES; p++) begin
          if (failing[k][s][p]) begin
            list = $sformatf("%s %0d", list, p);
          end
        end
        $display("SWEEP %s %s: %0d of %0d phases miss%s", kind_names[k], skew_names[s], $countones(failing[k][s]),
                 PHASES, list);
      end
    end
    $display("register_crossing: %0d passed, %0d failed", trials_passed, trials_failed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400 * 1000 * 1000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
