`timescale 1ns / 1ps

module regroup_harness #(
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

  regroup_buffer #(
    .REGROUP_DEPTH(DEPTH)
  ) dut (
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
  assign empty = (dut.entry_count == '0) && !dut.issue_valid && !dut.skid_valid && (dut.in_flight == '0) && !dut.returned_valid;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR depth %0d cycle %0d: %s", DEPTH, cycle, message);
  endtask

  // taps carry a serial number in the low line bits and their page above
  function automatic tap_physical_t make_tap(input int serial, input int page, input bit border);
    tap_physical_t t;
    t = '0;
    t.slot = 3'(serial);
    t.tap = 2'(serial >> 3);
    t.border = border;
    t.line = {18'(page), 9'(serial)};
    return t;
  endfunction

  function automatic int serial_of(input tap_physical_t t);
    return int'(t.line[8:0]);
  endfunction

  // source
  tap_physical_t source[$];
  int source_gap_percent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        void'(source.pop_front());
      end
      if ((in_valid && !in_ready) || ((source.size() > 0) && (($urandom % 100) >= source_gap_percent))) begin
        in_valid <= 1'b1;
        in_tap <= source[0];
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // texel cache in its simplest form: replay three cycles after acceptance, fills after a random time. a
  // retry comes back eligible at once, on a register number that means nothing
  int ready_percent = 100;
  int replay_percent = 0;
  int retry_percent = 0;
  int fill_delay_max = 0;
  tap_physical_t accepted [2];
  bit accepted_valid [2];
  bit fill_pending [4];
  longint fill_time [4];
  bit waiting [512];
  bit complete [512];
  bit replayed_once [512];
  logic [1:0] wait_reg [512];
  int completed = 0;
  int issue_order[$];
  int retry_serial[$];
  longint retry_check[$];

  initial begin
    for (int i = 0; i < 512; i++) begin
      waiting[i] = 1'b0;
      complete[i] = 1'b0;
      replayed_once[i] = 1'b0;
    end
    for (int m = 0; m < 4; m++) begin
      fill_pending[m] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      accepted_valid[s] = 1'b0;
    end
  end

  always @(posedge clk) begin
    replay_valid <= 1'b0;
    fill_done_valid <= 1'b0;
    if (!rst_n) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= (($urandom % 100) < ready_percent);

      // stage 1 holds the tap accepted two cycles ago, so its replay shows three cycles after acceptance
      if (accepted_valid[1]) begin
        int serial;
        serial = serial_of(accepted[1]);
        if (!accepted[1].border && (($urandom % 100) < replay_percent)) begin
          int m;
          m = $urandom % 4;
          replay_valid <= 1'b1;
          replay_tap <= accepted[1];
          replay_miss_reg <= 2'(m);
          replayed_once[serial] = 1'b1;
          if (($urandom % 100) < retry_percent) begin
            replay_retry <= 1'b1;
            retry_serial.push_back(serial);
            retry_check.push_back(cycle + 3);
          end else begin
            replay_retry <= 1'b0;
            if (!fill_pending[m]) begin
              fill_pending[m] = 1'b1;
              fill_time[m] = cycle + 1 + longint'($urandom % (fill_delay_max + 1));
            end
            waiting[serial] = 1'b1;
            wait_reg[serial] = 2'(m);
          end
        end else begin
          if (complete[serial]) begin
            fail($sformatf("tap %0d completed twice", serial));
          end
          complete[serial] = 1'b1;
          completed++;
        end
      end
      accepted[1] = accepted[0];
      accepted_valid[1] = accepted_valid[0];
      accepted_valid[0] = issue_valid && issue_ready;
      accepted[0] = issue_tap;

      if (issue_valid && issue_ready) begin
        int serial;
        serial = serial_of(issue_tap);
        issue_order.push_back(serial);
        if (waiting[serial]) begin
          fail($sformatf("tap %0d issued before its fill", serial));
        end
        if (issue_replayed != replayed_once[serial]) begin
          fail($sformatf("tap %0d replayed flag %0d", serial, issue_replayed));
        end
      end

      // a fill may complete in the very cycle of a replay on its register
      for (int m = 0; m < 4; m++) begin
        if (fill_pending[m] && (cycle + 1 >= fill_time[m])) begin
          fill_done_valid <= 1'b1;
          fill_done_miss_reg <= 2'(m);
          fill_pending[m] = 1'b0;
          break;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (fill_done_valid) begin
      for (int i = 0; i < 512; i++) begin
        if (waiting[i] && (wait_reg[i] == fill_done_miss_reg)) begin
          waiting[i] = 1'b0;
        end
      end
    end
  end

  // issues chosen by page past an eligible entry on another page before that entry's oldest is forced
  localparam int PASS_LIMIT = 16;

  // order the policy gives for taps that are all present and eligible
  function automatic void expected_order(input int pages[$], input int first_page, output int order[$]);
    int last;
    int passes;
    bit forced;
    bit used[$];
    last = first_page;
    passes = 0;
    forced = 1'b0;
    order.delete();
    for (int i = 0; i < pages.size(); i++) begin
      used.push_back(1'b0);
    end
    for (int n = 0; n < pages.size(); n++) begin
      int match;
      int other;
      int pick;
      match = -1;
      other = -1;
      for (int i = 0; i < pages.size(); i++) begin
        if (!used[i] && (pages[i] == last) && (match < 0)) begin
          match = i;
        end
        if (!used[i] && (pages[i] != last) && (other < 0)) begin
          other = i;
        end
      end
      if ((match >= 0) && !forced) begin
        pick = match;
        if (other >= 0) begin
          passes++;
          forced = (passes == PASS_LIMIT);
        end
      end else begin
        pick = other;
        passes = 0;
        forced = 1'b0;
      end
      used[pick] = 1'b1;
      last = pages[pick];
      order.push_back(pick);
    end
  endfunction

  // a retried tap is stored eligible in the second cycle after it comes back
  always @(posedge clk) begin
    while ((retry_check.size() > 0) && (retry_check[0] <= cycle)) begin
      bit found;
      found = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (dut.entry_valid[i] && (serial_of(dut.entry_tap[i]) == retry_serial[0])) begin
          found = 1'b1;
          if (dut.entry_waiting[i]) begin
            fail($sformatf("retried tap %0d stored waiting for a fill", retry_serial[0]));
          end
        end
      end
      if (!found) begin
        fail($sformatf("retried tap %0d not stored", retry_serial[0]));
      end
      void'(retry_serial.pop_front());
      void'(retry_check.pop_front());
    end
  end

  // wait of every stored tap while it is eligible, in issue cycles (the skid register empty). a tap that comes
  // back is stored as the youngest entry, so no more than DEPTH - 1 entries are older than a stored tap, and
  // one of them or the tap itself issues in every 18 issue cycles
  localparam int ELIGIBLE_BOUND = 18 * DEPTH;
  int eligible_age [DEPTH];
  int longest_eligible = 0;

  always @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n || dut.write_enable[i] || !dut.entry_valid[i] || dut.entry_waiting[i]) begin
        eligible_age[i] = 0;
      end else if (!dut.skid_valid) begin
        eligible_age[i]++;
        if (eligible_age[i] > longest_eligible) begin
          longest_eligible = eligible_age[i];
        end
        if (eligible_age[i] == ELIGIBLE_BOUND + 1) begin
          fail($sformatf("tap %0d eligible in entry %0d for %0d issue cycles without issue", serial_of(dut.entry_tap[i]), i,
                         ELIGIBLE_BOUND + 1));
        end
      end
    end
  end

  // a count of passes stands only while an eligible entry off the last page is there to be served
  always @(posedge clk) begin
    if (rst_n && ((dut.pass_count != '0) || dut.age_limit) && !dut.any_other) begin
      fail($sformatf("pass count %0d and age limit %0d with no eligible entry off the last page", dut.pass_count,
                     dut.age_limit));
    end
  end

  task automatic wait_empty(input string phase);
    int limit;
    limit = 0;
    while (!(empty && (source.size() == 0) && !in_valid)) begin
      @(posedge clk);
      limit++;
      if (limit > 50000) begin
        fail($sformatf("%s: buffer never emptied", phase));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  int serial = 0;

  initial begin
    done = 1'b0;
    issue_ready = 1'b0;
    in_valid = 1'b0;
    replay_valid = 1'b0;
    replay_retry = 1'b0;
    fill_done_valid = 1'b0;
    repeat (2) @(posedge clk);
    void'($urandom(seed + DEPTH));
    repeat (3) @(posedge clk);
    if (in_ready) begin
      fail("input accepted in reset");
    end
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // bypass: a tap into an empty buffer is in the issue register the next cycle
    begin
      longint sent_cycle;
      ready_percent = 100;
      source.push_back(make_tap(serial, 1, 1'b0));
      serial++;
      while (!(in_valid && in_ready)) @(posedge clk);
      sent_cycle = cycle;
      @(posedge clk);
      if (!(issue_valid && (serial_of(issue_tap) == serial - 1) && (cycle == sent_cycle + 1))) begin
        fail("no bypass into the issue register");
      end
    end
    wait_empty("bypass");

    // capacity: the entries and the issue register, less what may still come back
    begin
      int accepted_count;
      int pages[$];
      int order[$];
      int base;
      ready_percent = 0;
      repeat (4) @(posedge clk);
      base = serial;
      for (int i = 0; i < DEPTH + 4; i++) begin
        int page;
        page = (i >= DEPTH) ? 99 : ((i == 0) ? 7 : ((i % 3 == 1) ? 8 : ((i % 3 == 2) ? 7 : 9)));
        source.push_back(make_tap(serial, page, 1'b0));
        serial++;
      end
      repeat (DEPTH + 12) @(posedge clk);
      accepted_count = DEPTH + 4 - source.size();
      if (accepted_count != DEPTH) begin
        fail($sformatf("took %0d taps with issue held, expected %0d", accepted_count, DEPTH));
      end

      // page match: the oldest tap on the last page, else the oldest. the issue and skid registers
      // took the first two taps in their order of arrival, before the others came
      for (int i = 2; i < DEPTH + 4; i++) begin
        int page;
        page = (i >= DEPTH) ? 99 : ((i % 3 == 1) ? 8 : ((i % 3 == 2) ? 7 : 9));
        pages.push_back(page);
      end
      expected_order(pages, 8, order);
      foreach (order[i]) begin
        order[i] += 2;
      end
      order.push_front(1);
      order.push_front(0);
      issue_order.delete();
      ready_percent = 100;
      repeat (DEPTH + 12) @(posedge clk);
      for (int i = 0; i < DEPTH + 4; i++) begin
        if ((i >= issue_order.size()) || (issue_order[i] != base + order[i])) begin
          fail($sformatf("issue %0d was tap %0d, expected %0d", i, (i < issue_order.size()) ? issue_order[i] - base : -1,
                         order[i]));
          break;
        end
      end
      wait_empty("page order");
    end

    // back to back on one page: one tap a cycle
    begin
      longint start;
      int count;
      issue_order.delete();
      for (int i = 0; i < 64; i++) begin
        source.push_back(make_tap(serial, 12, 1'b0));
        serial++;
      end
      while (!in_valid) @(posedge clk);
      start = cycle;
      wait_empty("stream");
      count = issue_order.size();
      if (count != 64) begin
        fail($sformatf("stream issued %0d taps", count));
      end
      if (cycle - start > 64 + 12) begin
        fail($sformatf("stream of 64 taps took %0d cycles", cycle - start));
      end
    end

    // age limit: a tap on another page, stored behind the issue and skid registers, goes after exactly
    // PASS_LIMIT issues from a same-page stream that arrives at one tap a cycle
    begin
      int stream;
      int position;
      int other;
      longint start;
      ready_percent = 0;
      stream = 4 * DEPTH + 2 * PASS_LIMIT;
      repeat (4) @(posedge clk);
      issue_order.delete();
      for (int i = 0; i < stream + 3; i++) begin
        source.push_back(make_tap(serial, (i == 2) ? 5 : 12, 1'b0));
        serial++;
      end
      other = serial - stream - 1;
      repeat (DEPTH + 8) @(posedge clk);
      start = cycle;
      ready_percent = 100;
      wait_empty("age limit");
      position = -1;
      foreach (issue_order[i]) begin
        if (issue_order[i] == other) begin
          position = i;
        end
      end
      $display("depth %0d: tap on another page issued at position %0d", DEPTH, position);
      if (position != 2 + PASS_LIMIT) begin
        fail($sformatf("tap on another page issued at position %0d of %0d, expected %0d", position,
                       issue_order.size(), 2 + PASS_LIMIT));
      end
      if (cycle - start > stream + 3 + 12) begin
        fail($sformatf("stream of %0d taps around the age limit took %0d cycles", stream + 3, cycle - start));
      end
    end

    // random traffic with replays, including a buffer full of taps waiting for fills
    for (int round = 0; round < 6; round++) begin
      ready_percent = 40 + 12 * round;
      replay_percent = (round < 3) ? 30 : 90;
      retry_percent = 25 * (round % 3);
      fill_delay_max = (round % 3) * 40;
      source_gap_percent = (round % 2) * 30;
      for (int i = 0; i < 300; i++) begin
        source.push_back(make_tap(serial % 512, $urandom % 4, ($urandom % 10) == 0));
        serial++;
        if ((serial % 512) == 0) begin
          wait_empty("serial wrap");
          for (int k = 0; k < 512; k++) begin
            complete[k] = 1'b0;
            replayed_once[k] = 1'b0;
          end
        end
      end
      wait_empty($sformatf("random round %0d", round));
    end

    for (int i = 0; i < 512; i++) begin
      if (waiting[i]) begin
        fail($sformatf("tap %0d still waiting", i));
      end
    end
    if (completed != serial) begin
      fail($sformatf("%0d taps sent, %0d completed", serial, completed));
    end
    $display("depth %0d: %0d taps completed, longest eligible wait %0d issue cycles", DEPTH, completed, longest_eligible);
    done = 1'b1;
  end

endmodule
