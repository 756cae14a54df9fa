`timescale 1ns / 1ps

module texel_path_harness #(
  parameter int DEPTH = 16
) (
  input  logic clk,
  input  int seed,
  output int errors,
  output bit done
);
  import bohorok_pkg::*;

  logic rst_n = 1'b0;
  logic in_valid;
  logic in_ready;
  tap_physical_t in_tap;
  logic issue_valid;
  logic issue_ready;
  tap_physical_t issue_tap;
  logic issue_replayed;
  logic replay_valid;
  tap_physical_t replay_tap;
  logic [1:0] replay_miss_reg;
  logic replay_retry;
  logic fill_done_valid;
  logic [1:0] fill_done_miss_reg;
  logic empty;
  logic texel_valid;
  tap_texel_t texel;
  logic miss_valid;
  line_miss_t miss_data;
  logic miss_credit;
  logic fill_valid;
  logic [1:0] fill_id;
  logic [1:0] fill_beat;
  logic [255:0] fill_data;
  logic sweep_start;
  logic sweep_busy;
  logic idle;
  logic evt_texel_hit;
  logic evt_line_miss;
  logic evt_miss_merge;

  regroup_buffer #(
    .REGROUP_DEPTH(DEPTH)
  ) u_regroup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_tap(in_tap),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_tap(issue_tap),
    .issue_replayed(issue_replayed),
    .replay_valid(replay_valid),
    .replay_tap(replay_tap),
    .replay_miss_reg(replay_miss_reg),
    .replay_retry(replay_retry),
    .fill_done_valid(fill_done_valid),
    .fill_done_miss_reg(fill_done_miss_reg)
  );

  // drain state, read from the buffer's own registers
  assign empty = (u_regroup.entry_count == '0) && !u_regroup.issue_valid && !u_regroup.skid_valid && (u_regroup.in_flight == '0) && !u_regroup.returned_valid;

  texel_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_tap(issue_tap),
    .issue_replayed(issue_replayed),
    .replay_valid(replay_valid),
    .replay_tap(replay_tap),
    .replay_miss_reg(replay_miss_reg),
    .replay_retry(replay_retry),
    .fill_done_valid(fill_done_valid),
    .fill_done_miss_reg(fill_done_miss_reg),
    .texel_valid(texel_valid),
    .texel(texel),
    .miss_valid(miss_valid),
    .miss_data(miss_data),
    .miss_credit(miss_credit),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_beat(fill_beat),
    .fill_data(fill_data),
    .sweep_start(sweep_start),
    .sweep_busy(sweep_busy),
    .evt_texel_hit(evt_texel_hit),
    .evt_line_miss(evt_line_miss),
    .evt_miss_merge(evt_miss_merge)
  );

  // drain state, read from the cache's own registers
  assign idle = (u_cache.miss_busy == '0) && !u_cache.read_valid && !u_cache.compare_valid && !u_cache.bank_valid && !u_cache.select_valid
                && !u_cache.texel_valid && !u_cache.replay_valid && !u_cache.fill_done_valid && !u_cache.miss_valid
                && (u_cache.tag_port == u_cache.TAG_PORT_TAPS) && (u_cache.queue_head_valid == '0) && !u_cache.sweeping;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR depth %0d cycle %0d: %s", DEPTH, cycle, message);
  endtask

  function automatic logic [31:0] texel_value(input logic [26:0] line, input logic [2:0] x, input logic [1:0] y);
    logic [31:0] mixed;
    mixed = {5'd0, line} * 32'h9e37_79b1;
    return mixed ^ {27'd0, y, x} ^ ({27'd0, y, x} << 13);
  endfunction

  function automatic logic [255:0] beat_data(input logic [26:0] line, input logic [1:0] beat);
    logic [255:0] data;
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        data[64*k + 32*half +: 32] = texel_value(line, {beat[0], 1'(half), 1'(k)}, {beat[1], 1'(k >> 1)});
      end
    end
    return data;
  endfunction

  // taps by id {slot, tap}; a slot is reused once its four taps are back
  tap_physical_t source[$];
  tap_physical_t flight_tap [32];
  bit flight_busy [32];
  int delivered = 0;
  int hits = 0;

  initial begin
    for (int i = 0; i < 32; i++) begin
      flight_busy[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        void'(source.pop_front());
      end
      if ((in_valid && !in_ready) || (source.size() > 0)) begin
        in_valid <= 1'b1;
        in_tap <= source[0];
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      hits += int'(evt_texel_hit);
    end
    if (rst_n && texel_valid) begin
      int id;
      tap_physical_t sent;
      id = int'({texel.slot, texel.tap});
      sent = flight_tap[id];
      if (!flight_busy[id]) begin
        fail($sformatf("texel for tap %0d not in flight", id));
      end else begin
        if (texel.border != sent.border) begin
          fail($sformatf("tap %0d border %0d", id, texel.border));
        end
        if (!sent.border && (texel.texel != texel_value(sent.line, sent.line_x, sent.line_y))) begin
          fail($sformatf("tap %0d line %h read %h", id, sent.line, texel.texel));
        end
        flight_busy[id] = 1'b0;
        delivered++;
      end
    end
  end

  // wait of every stored tap while it is eligible, in issue cycles (the skid register empty). a tap that comes
  // back is stored as the youngest entry, so no more than REGROUP_DEPTH - 1 entries are older than a stored
  // tap, and one of them or the tap itself issues in every 18 issue cycles
  localparam int ELIGIBLE_BOUND = 18 * DEPTH;
  int eligible_age [DEPTH];
  int longest_eligible = 0;
  int retries = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        eligible_age[i] = 0;
      end
    end else begin
      retries += int'(replay_valid && replay_retry);
      for (int i = 0; i < DEPTH; i++) begin
        if (u_regroup.write_enable[i] || !u_regroup.entry_valid[i] || u_regroup.entry_waiting[i]) begin
          eligible_age[i] = 0;
        end else if (!u_regroup.skid_valid) begin
          eligible_age[i]++;
          if (eligible_age[i] > longest_eligible) begin
            longest_eligible = eligible_age[i];
          end
          if (eligible_age[i] == ELIGIBLE_BOUND + 1) begin
            fail($sformatf("tap %0d on line %h eligible in entry %0d for %0d issue cycles without issue",
                           int'({u_regroup.entry_tap[i].slot, u_regroup.entry_tap[i].tap}), u_regroup.entry_tap[i].line, i,
                           ELIGIBLE_BOUND + 1));
          end
        end
      end
    end
  end

  // spine miss buffer with credits, and the fabric
  int credit_delay = 2;
  int fill_percent = 100;
  int fill_hold = 0;
  line_miss_t spine_queue[$];
  longint spine_time[$];
  bit outstanding [4];
  logic [26:0] outstanding_line [4];
  bit [3:0] beats_sent [4];
  int fill_wait [4];

  initial begin
    for (int m = 0; m < 4; m++) begin
      outstanding[m] = 1'b0;
    end
  end

  always @(posedge clk) begin
    miss_credit <= 1'b0;
    fill_valid <= 1'b0;
    if (rst_n) begin
      if (miss_valid) begin
        if (spine_queue.size() >= MISS_DEPTH) begin
          fail("line miss sent without a credit");
        end
        spine_queue.push_back(miss_data);
        spine_time.push_back(cycle);
      end
      if ((spine_queue.size() > 0) && (cycle >= spine_time[0] + longint'(credit_delay))) begin
        line_miss_t head;
        head = spine_queue.pop_front();
        void'(spine_time.pop_front());
        miss_credit <= 1'b1;
        outstanding[head.miss_reg] = 1'b1;
        outstanding_line[head.miss_reg] = head.line;
        beats_sent[head.miss_reg] = '0;
        fill_wait[head.miss_reg] = fill_hold;
      end
      for (int m = 0; m < 4; m++) begin
        if (fill_wait[m] > 0) begin
          fill_wait[m]--;
        end
      end
      if (($urandom % 100) < fill_percent) begin
        int choices[$];
        choices.delete();
        for (int m = 0; m < 4; m++) begin
          for (int b = 0; b < 4; b++) begin
            if (outstanding[m] && (fill_wait[m] == 0) && !beats_sent[m][b]) begin
              choices.push_back(4 * m + b);
            end
          end
        end
        if (choices.size() > 0) begin
          int pick;
          pick = choices[$urandom % choices.size()];
          fill_valid <= 1'b1;
          fill_id <= 2'(pick / 4);
          fill_beat <= 2'(pick % 4);
          fill_data <= beat_data(outstanding_line[pick / 4], 2'(pick % 4));
          beats_sent[pick / 4][pick % 4] = 1'b1;
          if (beats_sent[pick / 4] == 4'hf) begin
            outstanding[pick / 4] = 1'b0;
          end
        end
      end
    end
  end

  // lookups: four taps of a 2 by 2 footprint on one line or across two lines of a page
  task automatic lookup(input logic [17:0] page, input int x, input int y, input bit border);
    int slot;
    int waited;
    slot = -1;
    waited = 0;
    while (slot < 0) begin
      for (int s = 0; s < 8; s++) begin
        if ((slot < 0) && !flight_busy[4*s] && !flight_busy[4*s+1] && !flight_busy[4*s+2] && !flight_busy[4*s+3]) begin
          slot = s;
        end
      end
      if (slot < 0) begin
        @(posedge clk);
        waited++;
        if (waited == 100000) begin
          fail($sformatf("no slot free for 100000 cycles (empty %0d, idle %0d, in_ready %0d)", empty, idle, in_ready));
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      tap_physical_t tap;
      int tx;
      int ty;
      tx = (x + (t % 2)) % 128;
      ty = (y + (t / 2)) % 128;
      tap.slot = 3'(slot);
      tap.tap = 2'(t);
      tap.border = border;
      tap.line = {page, 5'(ty >> 2), 4'(tx >> 3)};
      tap.line_x = 3'(tx);
      tap.line_y = 2'(ty);
      flight_tap[4*slot+t] = tap;
      flight_busy[4*slot+t] = 1'b1;
      source.push_back(tap);
    end
    while (source.size() > 8) begin
      @(posedge clk);
    end
  endtask

  // single taps: a stream on page 0x100 that moves to a new line every four taps, every third tap on page 0x200
  // with a new line every four of them, and now and then a lone tap on page 0x300. the stream's misses keep
  // taps coming back from the texel cache while the lone tap waits eligible in the buffer
  function automatic logic [26:0] stream_line(input logic [17:0] page, input int index);
    return {page, 5'((index / 16) % 32), 4'(index % 16)};
  endfunction

  task automatic send_tap(input logic [26:0] line, output int id);
    tap_physical_t tap;
    id = -1;
    for (int i = 0; i < 32; i++) begin
      if ((id < 0) && !flight_busy[i]) begin
        id = i;
      end
    end
    if (id >= 0) begin
      tap.slot = 3'(id / 4);
      tap.tap = 2'(id % 4);
      tap.border = 1'b0;
      tap.line = line;
      tap.line_x = 3'($urandom);
      tap.line_y = 2'($urandom);
      flight_tap[id] = tap;
      flight_busy[id] = 1'b1;
      source.push_back(tap);
    end
  endtask

  task automatic returning_stream(input int cycles);
    int count;
    int stream_index;
    int other_index;
    int lone_index;
    int lone_id;
    longint lone_next;
    count = 0;
    stream_index = 0;
    other_index = 0;
    lone_index = 0;
    lone_id = -1;
    lone_next = cycle;
    repeat (cycles) begin
      @(posedge clk);
      if ((lone_id >= 0) && !flight_busy[lone_id]) begin
        lone_id = -1;
        lone_next = cycle + 20;
      end
      if (source.size() < 2) begin
        int id;
        if ((lone_id < 0) && (cycle >= lone_next)) begin
          send_tap(stream_line(18'h300, (lone_index * 5) % 512), id);
          lone_id = id;
          lone_index++;
        end else if (count % 3 == 0) begin
          send_tap(stream_line(18'h200, (other_index / 4) * 3 + 1), id);
          other_index += int'(id >= 0);
          count += int'(id >= 0);
        end else begin
          send_tap(stream_line(18'h100, (stream_index / 4) * 7 + 2), id);
          stream_index += int'(id >= 0);
          count += int'(id >= 0);
        end
      end
    end
  endtask

  task automatic settle(input string phase);
    int limit;
    int quiet;
    limit = 0;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      limit++;
      if (limit > 100000) begin
        fail($sformatf("%s: no progress (empty %0d, idle %0d)", phase, empty, idle));
        return;
      end
      quiet = (empty && idle && (source.size() == 0) && !in_valid) ? quiet + 1 : 0;
    end
    for (int i = 0; i < 32; i++) begin
      if (flight_busy[i]) begin
        fail($sformatf("%s: tap %0d never delivered", phase, i));
        flight_busy[i] = 1'b0;
      end
    end
  endtask

  initial begin
    done = 1'b0;
    sweep_start = 1'b0;
    miss_credit = 1'b0;
    fill_valid = 1'b0;
    repeat (2) @(posedge clk);
    void'($urandom(seed * 7 + DEPTH));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    sweep_start <= 1'b1;
    @(posedge clk);
    sweep_start <= 1'b0;
    repeat (40) @(posedge clk);

    // page-coherent stream: after the first misses every tap hits, one a cycle
    for (int i = 0; i < 16; i++) begin
      lookup(18'h155, 8 * (i % 4), 4 * (i / 4), 1'b0);
    end
    settle("warm up");
    begin
      longint start;
      int delivered_before;
      delivered_before = delivered;
      start = cycle;
      for (int i = 0; i < 200; i++) begin
        lookup(18'h155, 8 * ($urandom % 4) + $urandom % 7, 4 * ($urandom % 4) + $urandom % 3, 1'b0);
      end
      settle("stream");
      $display("depth %0d: stream of %0d taps in %0d cycles", DEPTH, delivered - delivered_before, cycle - start);
      if ((cycle - start) > (delivered - delivered_before) + 40) begin
        fail("stream slower than one tap a cycle");
      end
    end

    // taps that come back cannot hold an eligible tap
    fill_percent = 100;
    fill_hold = 0;
    credit_delay = 2;
    returning_stream(30000);
    settle("returning stream");
    $display("depth %0d: returning stream, longest eligible wait %0d issue cycles, %0d retries", DEPTH, longest_eligible,
             retries);

    // misses on many lines of a few pages, with slow fills, so that the buffer fills with waiting taps
    for (int round = 0; round < 6; round++) begin
      fill_hold = (round % 3) * 60;
      fill_percent = 40 + 20 * (round % 4);
      credit_delay = 1 + round;
      for (int i = 0; i < 300; i++) begin
        logic [17:0] page;
        page = 18'(($urandom % 3) + 16 * round);
        lookup(page, $urandom % (16 + 32 * (round % 3)), $urandom % (8 + 16 * (round % 2)), ($urandom % 12) == 0);
      end
      settle($sformatf("round %0d", round));
    end

    $display("depth %0d: %0d taps delivered, %0d first-access hits, %0d retries, longest eligible wait %0d issue cycles",
             DEPTH, delivered, hits, retries, longest_eligible);
    done = 1'b1;
  end

endmodule
