`timescale 1ns / 1ps

module texel_cache_tb;
  import bohorok_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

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

  texel_cache dut (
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
  assign idle = (dut.miss_busy == '0) && !dut.read_valid && !dut.compare_valid && !dut.bank_valid && !dut.select_valid
                && !dut.texel_valid && !dut.replay_valid && !dut.fill_done_valid && !dut.miss_valid
                && (dut.tag_port == dut.TAG_PORT_TAPS) && (dut.queue_head_valid == '0) && !dut.sweeping;

  // texel contents of memory
  function automatic logic [31:0] texel_value(input logic [26:0] line, input logic [2:0] x, input logic [1:0] y);
    logic [31:0] mixed;
    mixed = {5'd0, line} * 32'h9e37_79b1;
    return mixed ^ {27'd0, y, x} ^ ({27'd0, y, x} << 13);
  endfunction

  function automatic logic [255:0] beat_data(input logic [26:0] line, input logic [1:0] beat);
    logic [255:0] data;
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        logic [2:0] x;
        logic [1:0] y;
        x = {beat[0], 1'(half), 1'(k)};
        y = {beat[1], 1'(k >> 1)};
        data[64*k + 32*half +: 32] = texel_value(line, x, y);
      end
    end
    return data;
  endfunction

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endtask

  // stimulus knobs
  int issue_gap_percent = 0;
  int fill_percent = 100;
  int credit_delay = 3;
  bit fill_in_order = 1'b0;
  int fill_hold = 0;

  // beats of one line can be held back: no more than held_beats of them are sent
  logic [26:0] held_line = '1;
  int held_beats = 4;

  // eligible replays can be held back, so that a new tap is compared ahead of them
  bit hold_replays = 1'b0;

  // taps to send, and taps in flight by id {slot, tap}
  tap_physical_t new_taps[$];
  int ready_replays[$];
  tap_physical_t flight_tap [32];
  bit flight_busy [32];
  bit flight_waiting [32];
  bit flight_replayed [32];
  logic [1:0] flight_wait_reg [32];
  int flight_replays [32];
  bit flight_retry [32];

  initial begin
    for (int i = 0; i < 32; i++) begin
      flight_replays[i] = 0;
    end
  end
  longint flight_accept [32];
  int delivered = 0;

  // counted events
  int count_hit = 0;
  int count_miss = 0;
  int count_merge = 0;
  int count_replay = 0;
  int count_retry = 0;
  int count_fill_done = 0;

  // spine and fabric model
  line_miss_t spine_queue[$];
  longint spine_time[$];
  bit outstanding [4];
  logic [26:0] outstanding_line [4];
  bit [3:0] beats_sent [4];
  bit all_sent [4];
  int fill_wait [4];

  initial begin
    for (int i = 0; i < 32; i++) begin
      flight_busy[i] = 1'b0;
      flight_waiting[i] = 1'b0;
    end
    for (int m = 0; m < 4; m++) begin
      outstanding[m] = 1'b0;
      all_sent[m] = 1'b0;
      beats_sent[m] = '0;
    end
  end

  // driver in the role of the regroup buffer
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      logic load;
      load = !issue_valid || issue_ready;
      if (issue_valid && issue_ready) begin
        int id;
        id = int'({issue_tap.slot, issue_tap.tap});
        flight_accept[id] = cycle;
      end

      // fill completions release waiting taps
      if (fill_done_valid) begin
        count_fill_done++;
        if (!all_sent[fill_done_miss_reg]) begin
          fail($sformatf("fill done for miss register %0d before its four beats", fill_done_miss_reg));
        end
        all_sent[fill_done_miss_reg] = 1'b0;
      end

      if (replay_valid) begin
        int id;
        id = int'({replay_tap.slot, replay_tap.tap});
        count_replay++;
        flight_replays[id]++;
        flight_retry[id] = replay_retry;
        if (!flight_busy[id]) begin
          fail($sformatf("replay of tap %0d not in flight", id));
        end
        if (cycle != flight_accept[id] + 3) begin
          fail($sformatf("replay of tap %0d after %0d cycles", id, cycle - flight_accept[id]));
        end
        if (replay_tap != flight_tap[id]) begin
          fail($sformatf("replay of tap %0d changed the tap", id));
        end
        if (replay_retry) begin
          count_retry++;
          ready_replays.push_back(id);
        end else begin
          flight_waiting[id] = 1'b1;
          flight_wait_reg[id] = replay_miss_reg;
        end
      end

      if (fill_done_valid) begin
        for (int i = 0; i < 32; i++) begin
          if (flight_busy[i] && flight_waiting[i] && (flight_wait_reg[i] == fill_done_miss_reg)) begin
            flight_waiting[i] = 1'b0;
            ready_replays.push_back(i);
          end
        end
      end

      if (load) begin
        issue_valid <= 1'b0;
        if (($urandom % 100) >= issue_gap_percent) begin
          if ((ready_replays.size() > 0) && !hold_replays) begin
            int id;
            id = ready_replays.pop_front();
            issue_valid <= 1'b1;
            issue_tap <= flight_tap[id];
            issue_replayed <= 1'b1;
            flight_replayed[id] = 1'b1;
          end else if (new_taps.size() > 0) begin
            int id;
            id = int'({new_taps[0].slot, new_taps[0].tap});
            if (!flight_busy[id]) begin
              issue_valid <= 1'b1;
              issue_tap <= new_taps[0];
              issue_replayed <= 1'b0;
              flight_busy[id] = 1'b1;
              flight_waiting[id] = 1'b0;
              flight_replayed[id] = 1'b0;
              flight_replays[id] = 0;
              flight_tap[id] = new_taps[0];
              void'(new_taps.pop_front());
            end
          end
        end
      end
    end
  end

  // texel check
  always @(posedge clk) begin
    if (rst_n && texel_valid) begin
      int id;
      tap_physical_t sent;
      id = int'({texel.slot, texel.tap});
      sent = flight_tap[id];
      if (!flight_busy[id] || flight_waiting[id]) begin
        fail($sformatf("texel for tap %0d not expected", id));
      end else begin
        if (cycle != flight_accept[id] + 5) begin
          fail($sformatf("texel of tap %0d after %0d cycles", id, cycle - flight_accept[id]));
        end
        if (texel.border != sent.border) begin
          fail($sformatf("tap %0d border %0d", id, texel.border));
        end
        if (!sent.border && (texel.texel != texel_value(sent.line, sent.line_x, sent.line_y))) begin
          fail($sformatf("tap %0d line %h (%0d,%0d) read %h, expected %h", id, sent.line, sent.line_x,
                         sent.line_y, texel.texel, texel_value(sent.line, sent.line_x, sent.line_y)));
        end
        flight_busy[id] = 1'b0;
        delivered++;
      end
    end
  end

  // events
  always @(posedge clk) begin
    if (rst_n) begin
      count_hit += int'(evt_texel_hit);
      count_miss += int'(evt_line_miss);
      count_merge += int'(evt_miss_merge);
    end
  end

  // spine miss buffer with credits, and the fabric's beats
  always @(posedge clk) begin
    miss_credit <= 1'b0;
    fill_valid <= 1'b0;
    if (!rst_n) begin
      spine_queue.delete();
      spine_time.delete();
    end else begin
      if (miss_valid) begin
        if (spine_queue.size() >= MISS_DEPTH) begin
          fail("line miss sent without a credit");
        end
        if (outstanding[miss_data.miss_reg] || all_sent[miss_data.miss_reg]) begin
          fail($sformatf("miss register %0d sent again while outstanding", miss_data.miss_reg));
        end
        for (int m = 0; m < 4; m++) begin
          if ((outstanding[m] || all_sent[m]) && (outstanding_line[m] == miss_data.line)) begin
            fail($sformatf("line %h missed twice", miss_data.line));
          end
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
            if (outstanding[m] && (fill_wait[m] == 0) && !beats_sent[m][b]
                && ((outstanding_line[m] != held_line) || ($countones(beats_sent[m]) < held_beats))) begin
              choices.push_back(4 * m + b);
            end
          end
        end
        if (choices.size() > 0) begin
          int pick;
          int m;
          int b;
          pick = fill_in_order ? choices[0] : choices[$urandom % choices.size()];
          m = pick / 4;
          b = pick % 4;
          fill_valid <= 1'b1;
          fill_id <= 2'(m);
          fill_beat <= 2'(b);
          fill_data <= beat_data(outstanding_line[m], 2'(b));
          beats_sent[m][b] = 1'b1;
          if (beats_sent[m] == 4'hf) begin
            outstanding[m] = 1'b0;
            all_sent[m] = 1'b1;
          end
        end
      end
    end
  end

  // a line's tag is written only once all sixteen of its words are in the banks
  logic [3:0] bank_write;
  logic [7:0] bank_row [4];
  bit [15:0] words_in [4];

  for (genvar k = 0; k < 4; k++) begin : g_bank_watch
    assign bank_write[k] = dut.g_bank[k].ce && dut.g_bank[k].we;
    assign bank_row[k] = dut.g_bank[k].addr;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k < 4; k++) begin
          if (bank_write[k] && dut.miss_busy[m] && ({dut.miss_line[m][4:0], dut.miss_way[m]} == bank_row[k][7:2])) begin
            words_in[m][4 * int'(bank_row[k][1:0]) + k] = 1'b1;
          end
        end
      end
      if (dut.tag_we && !dut.sweeping) begin
        if (words_in[dut.fill_reg] != 16'hffff) begin
          fail($sformatf("tag of line %h written with words %h in the banks", dut.miss_line[dut.fill_reg],
                         words_in[dut.fill_reg]));
        end
      end
      if (dut.do_allocate) begin
        words_in[dut.free_reg] = '0;
      end
    end
  end

  // tag model in the timeline of the compare stage, to check victims and retries. a tap is compared two
  // cycles after it is taken, comes back one cycle after its compare and is delivered three cycles after
  // it, so every event is applied three cycles late, checks of a compare before the hits and fill writes
  // of that same cycle
  typedef enum int {EVENT_ALLOCATE, EVENT_RETRY, EVENT_HIT, EVENT_FILL} event_kind_t;

  typedef struct {
    longint time_of;
    event_kind_t kind;
    int set;
    int way;
    logic [26:0] line;
  } tag_event_t;

  tag_event_t tag_events[$];
  bit busy_now [4];
  bit model_valid [32][2];
  bit model_fresh [32][2];
  bit model_owned [32][2];
  logic [26:0] model_line [32][2];
  int line_fetches [logic [26:0]];

  function automatic void clear_model();
    for (int s = 0; s < 32; s++) begin
      for (int w = 0; w < 2; w++) begin
        model_valid[s][w] = 1'b0;
        model_fresh[s][w] = 1'b0;
        model_owned[s][w] = 1'b0;
      end
    end
    for (int m = 0; m < 4; m++) begin
      busy_now[m] = 1'b0;
    end
    tag_events.delete();
  endfunction

  function automatic bit any_owned();
    for (int s = 0; s < 32; s++) begin
      if (model_owned[s][0] || model_owned[s][1]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic apply_event(tag_event_t e);
    case (e.kind)
      EVENT_ALLOCATE: begin
        if (model_owned[e.set][e.way]) begin
          fail($sformatf("line %h took way %0d of set %0d, owned by another miss", e.line, e.way, e.set));
        end
        if (model_fresh[e.set][e.way]) begin
          fail($sformatf("line %h took fresh way %0d of set %0d (line %h) before a tap hit it", e.line, e.way, e.set,
                         model_line[e.set][e.way]));
        end
        model_owned[e.set][e.way] = 1'b1;
      end
      EVENT_RETRY: begin
        if (any_owned()) begin
          fail($sformatf("retry of a tap on line %h while a miss register is busy", e.line));
        end
        for (int w = 0; w < 2; w++) begin
          if (!(model_valid[e.set][w] && model_fresh[e.set][w])) begin
            fail($sformatf("retry of a tap on line %h while way %0d of set %0d could be taken", e.line, w, e.set));
          end
        end
      end
      EVENT_HIT: begin
        bit found;
        found = 1'b0;
        for (int w = 0; w < 2; w++) begin
          if (!found && model_valid[e.set][w] && !model_owned[e.set][w] && (model_line[e.set][w] == e.line)) begin
            model_fresh[e.set][w] = 1'b0;
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("tap on line %h hit with no way of set %0d holding it", e.line, e.set));
        end
      end
      default: begin
        model_valid[e.set][e.way] = 1'b1;
        model_fresh[e.set][e.way] = 1'b1;
        model_owned[e.set][e.way] = 1'b0;
        model_line[e.set][e.way] = e.line;
      end
    endcase
  endtask

  initial clear_model();

  always @(posedge clk) begin
    if (!rst_n || dut.sweeping) begin
      clear_model();
    end else begin
      tag_event_t e;
      bit allocate;

      // replays: an allocation takes a free register, a retry is given only with every register free
      allocate = 1'b0;
      if (replay_valid) begin
        int m;
        m = int'(replay_miss_reg);
        e.time_of = cycle - 1;
        e.set = int'(replay_tap.line[4:0]);
        e.line = replay_tap.line;
        if (replay_retry) begin
          e.kind = EVENT_RETRY;
          e.way = 0;
          tag_events.push_back(e);
        end else if (!busy_now[m]) begin
          allocate = 1'b1;
          e.kind = EVENT_ALLOCATE;
          e.way = int'(dut.miss_way[m]);
          tag_events.push_back(e);
        end
      end
      if (fill_done_valid) begin
        busy_now[fill_done_miss_reg] = 1'b0;
      end
      if (allocate) begin
        busy_now[replay_miss_reg] = 1'b1;
      end

      if (texel_valid && !texel.border) begin
        tap_physical_t sent;
        sent = flight_tap[int'({texel.slot, texel.tap})];
        e.kind = EVENT_HIT;
        e.time_of = cycle - 3;
        e.set = int'(sent.line[4:0]);
        e.way = 0;
        e.line = sent.line;
        tag_events.push_back(e);
      end
      if (dut.tag_we) begin
        e.kind = EVENT_FILL;
        e.time_of = cycle;
        e.line = dut.miss_line[dut.fill_reg];
        e.set = int'(e.line[4:0]);
        e.way = int'(dut.miss_way[dut.fill_reg]);
        tag_events.push_back(e);
      end
      if (miss_valid) begin
        line_fetches[miss_data.line] = line_fetches.exists(miss_data.line) ? line_fetches[miss_data.line] + 1 : 1;
      end

      // checks of one compare cycle, then its hits, then its fill writes
      foreach (tag_events[i]) begin
        if ((tag_events[i].time_of == cycle - 3) && (tag_events[i].kind inside {EVENT_ALLOCATE, EVENT_RETRY})) begin
          apply_event(tag_events[i]);
        end
      end
      foreach (tag_events[i]) begin
        if ((tag_events[i].time_of == cycle - 3) && (tag_events[i].kind == EVENT_HIT)) begin
          apply_event(tag_events[i]);
        end
      end
      foreach (tag_events[i]) begin
        if ((tag_events[i].time_of == cycle - 3) && (tag_events[i].kind == EVENT_FILL)) begin
          apply_event(tag_events[i]);
        end
      end
      for (int i = tag_events.size() - 1; i >= 0; i--) begin
        if (tag_events[i].time_of <= cycle - 3) begin
          tag_events.delete(i);
        end
      end
    end
  end

  // helpers for the scenarios
  function automatic tap_physical_t make_tap(input int id, input logic [26:0] line, input logic [2:0] x,
                                             input logic [1:0] y);
    tap_physical_t t;
    t.slot = 3'(id >> 2);
    t.tap = 2'(id);
    t.border = 1'b0;
    t.line = line;
    t.line_x = x;
    t.line_y = y;
    return t;
  endfunction

  function automatic tap_physical_t make_border(input int id);
    tap_physical_t t;
    t = make_tap(id, 27'($urandom), 3'($urandom), 2'($urandom));
    t.border = 1'b1;
    return t;
  endfunction

  function automatic logic [26:0] line_at(input int tag, input int set);
    return 27'((tag << 5) | set);
  endfunction

  int next_id = 0;

  function automatic int take_id();
    int id;
    id = next_id;
    next_id = (next_id + 1) % 32;
    return id;
  endfunction

  task automatic send(input logic [26:0] line, input logic [2:0] x, input logic [1:0] y);
    flight_replays[next_id] = 0;
    new_taps.push_back(make_tap(take_id(), line, x, y));
  endtask

  task automatic drain(input string phase);
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < 8) begin
      @(posedge clk);
      limit++;
      if (limit > 20000) begin
        fail($sformatf("%s: no progress, %0d taps to send, idle %0d", phase, new_taps.size(), idle));
        return;
      end
      if (idle && (new_taps.size() == 0) && (ready_replays.size() == 0) && !issue_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (flight_busy[i]) begin
        fail($sformatf("%s: tap %0d never delivered", phase, i));
        flight_busy[i] = 1'b0;
      end
    end
  endtask

  task automatic wait_replays(input int id, input int count, input string phase);
    int limit;
    limit = 0;
    while (flight_replays[id] < count) begin
      @(posedge clk);
      limit++;
      if (limit > 2000) begin
        fail($sformatf("%s: tap %0d came back %0d times, expected %0d", phase, id, flight_replays[id], count));
        return;
      end
    end
  endtask

  task automatic wait_fills(input int count, input string phase);
    int limit;
    limit = 0;
    while (count_fill_done < count) begin
      @(posedge clk);
      limit++;
      if (limit > 2000) begin
        fail($sformatf("%s: %0d fills done, expected %0d", phase, count_fill_done, count));
        return;
      end
    end
  endtask

  task automatic expect_counts(input string phase, input int hits, input int misses, input int merges);
    if ((count_hit != hits) || (count_miss != misses) || (count_merge != merges)) begin
      fail($sformatf("%s: hits %0d misses %0d merges %0d, expected %0d %0d %0d", phase, count_hit, count_miss,
                     count_merge, hits, misses, merges));
    end
    count_hit = 0;
    count_miss = 0;
    count_merge = 0;
  endtask

  int busy_cycles = 0;

  always @(posedge clk) begin
    if (sweep_busy) begin
      busy_cycles++;
      if (issue_ready) begin
        fail("tap accepted during the sweep");
      end
    end
  end

  task automatic sweep();
    while (sweep_busy) begin
      @(posedge clk);
    end
    @(posedge clk);
    sweep_start <= 1'b1;
    @(posedge clk);
    sweep_start <= 1'b0;
    busy_cycles = 0;
    repeat (3) @(posedge clk);
    while (sweep_busy) begin
      @(posedge clk);
    end
    if (busy_cycles != 32) begin
      fail($sformatf("sweep took %0d cycles", busy_cycles));
    end
  endtask

  // random traffic over a few lines, so that hits, merges, evictions and full sets mix
  task automatic random_traffic(input int taps, input int lines, input int sets);
    logic [26:0] pool [16];
    for (int i = 0; i < lines; i++) begin
      pool[i] = line_at(1 + ($urandom % 40), $urandom % sets);
    end
    for (int i = 0; i < taps; i++) begin
      if (($urandom % 16) == 0) begin
        new_taps.push_back(make_border(take_id()));
      end else begin
        send(pool[$urandom % lines], 3'($urandom), 2'($urandom));
      end
      while (new_taps.size() > 24) begin
        @(posedge clk);
      end
    end
  endtask

  int seed = 1;
  string scenario = "all";

  initial begin
    issue_valid = 1'b0;
    miss_credit = 1'b0;
    fill_valid = 1'b0;
    sweep_start = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("scenario=%s", scenario)) begin
    end
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    if (issue_ready) begin
      fail("tap accepted before the first sweep");
    end
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (issue_ready) begin
      fail("tap accepted after reset without a sweep");
    end

    // a reset starts a sweep of its own
    if (!sweep_busy) begin
      fail("no sweep after reset");
    end
    sweep();

    if (scenario == "all") begin
      // miss, then a hit on first access
      send(line_at(5, 3), 3'd0, 2'd0);
      drain("first miss");
      expect_counts("first miss", 0, 1, 0);
      send(line_at(5, 3), 3'd7, 2'd3);
      send(line_at(5, 3), 3'd2, 2'd1);
      drain("hit");
      expect_counts("hit", 2, 0, 0);

      // border taps pass in their turn
      new_taps.push_back(make_border(take_id()));
      send(line_at(5, 3), 3'd1, 2'd1);
      new_taps.push_back(make_border(take_id()));
      drain("border");
      expect_counts("border", 1, 0, 0);

      // merge into a pending miss
      send(line_at(6, 4), 3'd0, 2'd0);
      send(line_at(6, 4), 3'd1, 2'd0);
      send(line_at(6, 4), 3'd0, 2'd1);
      drain("merge");
      expect_counts("merge", 0, 1, 2);

      // two misses to one set in flight, beats out of order and interleaved
      fill_in_order = 1'b0;
      fill_hold = 6;
      send(line_at(7, 9), 3'd0, 2'd0);
      send(line_at(8, 9), 3'd5, 2'd2);
      drain("two misses to one set");
      expect_counts("two misses to one set", 0, 2, 0);
      send(line_at(7, 9), 3'd3, 2'd3);
      send(line_at(8, 9), 3'd6, 2'd1);
      send(line_at(7, 9), 3'd4, 2'd0);
      drain("both ways kept");
      expect_counts("both ways kept", 3, 0, 0);

      // a third line to the set while both ways are owned waits, then replaces the older way
      send(line_at(10, 11), 3'd0, 2'd0);
      send(line_at(11, 11), 3'd0, 2'd0);
      send(line_at(12, 11), 3'd0, 2'd0);
      drain("full set");

      // the order of the two replays decides whether the first line is evicted before it is read again
      if ((count_miss < 3) || (count_miss > 5) || (count_hit != 0)) begin
        fail($sformatf("full set: %0d misses and %0d hits", count_miss, count_hit));
      end
      expect_counts("full set", count_hit, count_miss, count_merge);
      send(line_at(12, 11), 3'd1, 2'd1);
      drain("full set hit");
      expect_counts("full set hit", 1, 0, 0);

      // every miss register busy
      fill_hold = 40;
      for (int s = 0; s < 6; s++) begin
        send(line_at(20, 16 + s), 3'(s), 2'(s));
      end
      drain("miss registers full");
      expect_counts("miss registers full", 0, 6, 0);
      fill_hold = 0;

      // sweep empties the tags
      sweep();
      send(line_at(5, 3), 3'd0, 2'd0);
      drain("after sweep");
      expect_counts("after sweep", 0, 1, 0);

      // hits on one bank while beats stream in, which fills the beat queues
      fill_in_order = 1'b1;
      for (int s = 0; s < 4; s++) begin
        send(line_at(30, 24 + s), 3'd4, 2'd2);
      end
      for (int i = 0; i < 60; i++) begin
        send(line_at(5, 3), 3'(2 * ($urandom % 4)), 2'(2 * ($urandom % 2)));
      end
      drain("bank queue");
      count_hit = 0;
      count_miss = 0;
      count_merge = 0;
    end

    if (scenario inside {"all", "reuse"}) begin
      // compare reuse against a fill: taps reuse the held row of their set while the fill of that set
      // reads and writes its tag row, in every cycle around it. a tap that still sees the victim line
      // after the tag write would read the filled line's words
      fill_in_order = 1'b0;
      credit_delay = 1;
      for (int offset = 0; offset < 8; offset++) begin
        logic [26:0] victim_line;
        logic [26:0] filled_line;
        logic [26:0] kept_line;
        victim_line = line_at(60 + 3 * offset, 20);
        kept_line = line_at(61 + 3 * offset, 20);
        filled_line = line_at(62 + 3 * offset, 20);
        sweep();
        send(victim_line, 3'd0, 2'd0);
        drain("reuse: first way");
        send(kept_line, 3'd0, 2'd0);
        drain("reuse: second way");
        send(victim_line, 3'd1, 2'd0);
        send(kept_line, 3'd1, 2'd0);
        drain("reuse: both ways hit");
        expect_counts("reuse setup", 2, 2, 0);
        held_line = filled_line;
        held_beats = 3;
        send(filled_line, 3'd2, 2'd1);
        repeat (30) @(posedge clk);
        held_beats = 4;
        repeat (offset) @(posedge clk);
        for (int i = 0; i < 4; i++) begin
          send(filled_line, 3'(i + 4), 2'(i));
          send(victim_line, 3'(i), 2'(i));
        end
        drain($sformatf("reuse at offset %0d", offset));
        held_line = '1;
        count_hit = 0;
        count_miss = 0;
        count_merge = 0;
      end
    end

    if (scenario inside {"all", "victim"}) begin
      // victim under a hit: X hits way 0 while way 1 is owned by the pending fill of Y, Z misses in the set
      // next and takes way 0, and Z's beats arrive back to back while taps to X keep coming. the taps
      // to X must not hit way 0 once Z owns it
      sweep();
      send(line_at(70, 25), 3'd0, 2'd0);
      drain("victim: way 0");
      send(line_at(70, 25), 3'd1, 2'd1);
      drain("victim: way 0 hit");
      held_line = line_at(71, 25);
      held_beats = 0;
      send(line_at(71, 25), 3'd0, 2'd0);
      repeat (12) @(posedge clk);
      send(line_at(70, 25), 3'd3, 2'd2);
      send(line_at(72, 25), 3'd0, 2'd0);
      for (int i = 0; i < 24; i++) begin
        send(line_at(70, 25), 3'(i), 2'(i >> 3));
      end
      repeat (60) @(posedge clk);
      held_beats = 4;
      drain("victim under a hit");
      held_line = '1;
      count_hit = 0;
      count_miss = 0;
      count_merge = 0;
    end

    if (scenario inside {"all", "queued"}) begin
      // line complete only with its words in the banks: hits on bank 0 every cycle while the beats of
      // another line arrive, so that its bank 0 words wait in the queue
      send(line_at(80, 26), 3'd0, 2'd0);
      drain("queued words: line in");
      for (int offset = 0; offset < 6; offset++) begin
        held_line = line_at(81 + offset, 27);
        held_beats = 2;
        send(line_at(81 + offset, 27), 3'd1, 2'd1);
        repeat (20) @(posedge clk);
        for (int i = 0; i < 40; i++) begin
          send(line_at(80, 26), 3'(2 * (i % 4)), 2'(2 * ((i >> 2) % 2)));
          if (i == 8 + offset) begin
            held_beats = 4;
          end
          @(posedge clk);
        end
        drain($sformatf("queued words at offset %0d", offset));
        held_line = '1;
      end
      count_hit = 0;
      count_miss = 0;
      count_merge = 0;
    end

    if (scenario inside {"all", "fresh"}) begin
      // fresh ways: tap A waits for line A while tap D misses line D of the same set into the other way. both
      // fills complete, and A and D are held back while tap E of a third line is compared. both ways are fresh
      // and no miss register is busy, so E must come back as a retry and not take A's way. in odd rounds a
      // miss on another set is pending, and E waits on its register instead
      int refetches;
      refetches = 0;
      fill_in_order = 1'b1;
      fill_hold = 0;
      credit_delay = 2;
      for (int round = 0; round < 8; round++) begin
        int set;
        int id_a;
        int id_d;
        int id_e;
        int id_b;
        int fills;
        logic [26:0] line_a;
        logic [26:0] line_d;
        logic [26:0] line_e;
        logic [26:0] line_b;
        set = 4 * round + 1;
        line_a = line_at(90 + 4 * round, set);
        line_d = line_at(91 + 4 * round, set);
        line_e = line_at(92 + 4 * round, set);
        line_b = line_at(93 + 4 * round, (set + 2) % 32);
        sweep();
        line_fetches.delete();

        fills = count_fill_done;
        held_line = line_a;
        held_beats = 0;
        id_a = next_id;
        send(line_a, 3'd1, 2'd2);
        wait_replays(id_a, 1, "fresh: tap on line A");
        hold_replays = 1'b1;
        id_d = next_id;
        send(line_d, 3'd2, 2'd1);
        wait_replays(id_d, 1, "fresh: tap on line D");

        if (round % 2 == 1) begin
          held_line = line_b;
          id_b = next_id;
          send(line_b, 3'd0, 2'd0);
          wait_replays(id_b, 1, "fresh: tap on line B");
        end else begin
          held_line = '1;
          held_beats = 4;
        end
        wait_fills(fills + 2, "fresh: fills of lines A and D");

        id_e = next_id;
        send(line_e, 3'd3, 2'd3);
        wait_replays(id_e, 1, "fresh: tap on line E");
        if ((round % 2 == 0) && !flight_retry[id_e]) begin
          fail($sformatf("fresh round %0d: tap on line E not retried with both ways of set %0d fresh and no miss register busy",
                         round, set));
        end
        if ((round % 2 == 1) && (flight_retry[id_e] || (flight_wait_reg[id_e] != flight_wait_reg[id_b]))) begin
          fail($sformatf("fresh round %0d: tap on line E retried %0d or waited on register %0d, not on line B's %0d", round,
                         flight_retry[id_e], flight_wait_reg[id_e], flight_wait_reg[id_b]));
        end

        hold_replays = 1'b0;
        held_line = '1;
        held_beats = 4;
        drain($sformatf("fresh round %0d", round));
        foreach (line_fetches[line]) begin
          if (line_fetches[line] > 1) begin
            fail($sformatf("fresh round %0d: line %h fetched %0d times", round, line, line_fetches[line]));
            refetches += line_fetches[line] - 1;
          end
        end
        if ((flight_replays[id_a] > 1) || (flight_replays[id_d] > 1)) begin
          fail($sformatf("fresh round %0d: taps on lines A and D came back %0d and %0d times", round, flight_replays[id_a],
                         flight_replays[id_d]));
        end
      end
      $display("fresh ways: %0d refetches", refetches);
      count_hit = 0;
      count_miss = 0;
      count_merge = 0;
    end

    if (scenario == "all") begin
      // random traffic
      fill_in_order = 1'b0;
      for (int round = 0; round < 6; round++) begin
        issue_gap_percent = (round % 3) * 20;
        fill_percent = 30 + 20 * (round % 4);
        credit_delay = 1 + (round % 5);
        fill_hold = (round % 2) * 10;
        random_traffic(600, 4 + 2 * round, 1 + round);
        drain($sformatf("random round %0d", round));
      end
    end

    $display("delivered %0d taps, %0d replays, %0d fills", delivered, count_replay, count_fill_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
