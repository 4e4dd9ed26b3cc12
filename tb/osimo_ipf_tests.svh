// Test programs of osimo_ipf_tb, one task per +test.

  // COMMON TO THE TESTS
  typedef int int_array_t[8];
  int owner[logic [39:0]];   // 16 * stream + record

  // line in a given index set
  function automatic logic [39:0] line_in_set(int region, int first_page, logic [7:0] set);
    logic [39:0] line;
    logic [7:0]  low;
    for (int page = first_page; page < first_page + 4096; page++) begin
      line = line_at(region, page, 0);
      low = set ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
      if (low[7:6] == line[7:6] && low[5:0] <= 6'd55)
        return {line[39:8], low};
    end
    fail("bench: no line found for an index set");
    return line;
  endfunction

  function automatic void queue_lines(logic [39:0] base, logic [7:0] footprint, int first, int count,
                                      ref logic [39:0] lines[$]);
    logic [39:0] all[$];
    lines_of_record(base, footprint, all);
    for (int i = first; i < first + count && i < all.size(); i++)
      lines.push_back(all[i]);
  endfunction

  function automatic void print_latency();
    $display("FIGURE first_prefetch_cycles %0d", model.max_latency);
  endfunction

  // The watched thread's counts start again with its new stream.
  function automatic void start_watch(int tid);
    watch_tid = tid;
    watch_max = 0;
    watch_from = sent_log.size();
    sends_of[tid] = 0;
    uses_of[tid] = 0;
  endfunction

  // lines sent to the watched thread and not yet used, oldest first
  function automatic void unused_sent(int tid, int count, ref logic [39:0] lines[$]);
    bit taken[logic [39:0]];
    for (int i = watch_from; i < sent_log.size(); i++)
      if (sent_log[i].tid == tid && unused_line.exists({3'(tid), sent_log[i].line}) && !taken.exists(sent_log[i].line)
          && lines.size() < count) begin
        lines.push_back(sent_log[i].line);
        taken[sent_log[i].line] = 1;
      end
    if (lines.size() < count)
      fail($sformatf("bench: thread %0d has %0d unused lines, %0d wanted", tid, lines.size(), count));
  endfunction

  function automatic void expect_ahead(int tid, int expected, string where);
    if (sends_of[tid] - uses_of[tid] != expected)
      fail($sformatf("%s: thread %0d has %0d lines sent and not used, expected %0d", where, tid,
                     sends_of[tid] - uses_of[tid], expected));
  endfunction

  // A stopped stream sends nothing for longer than the 256-cycle visit bound.
  task automatic expect_stopped(int tid, int span, string where);
    int sent_at_start;
    sent_at_start = sends_of[tid];
    cycles(span);
    if (sends_of[tid] != sent_at_start)
      fail($sformatf("%s: thread %0d sent %0d lines in %0d cycles while its stream should be stopped", where, tid,
                     sends_of[tid] - sent_at_start, span));
  endtask

  // Waits until a thread has sent a given number of lines in all, and returns the cycles waited.
  task automatic wait_sends(int tid, int total, int limit, string where, output int waited);
    waited = 0;
    while (sends_of[tid] < total && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (sends_of[tid] < total)
      fail($sformatf("%s: thread %0d sent %0d lines in all within %0d cycles, expected %0d", where, tid,
                     sends_of[tid], limit, total));
  endtask

  // Straight-line code of one leader on both lanes, two lines a cycle. Offset 63 of each page
  // is left out, so every record holds 9 lines.
  function automatic void straight_line(int tid, logic [7:0] region, int first_page, int pages,
                                        ref logic [39:0] bases[$]);
    int lane;
    lane = 0;
    for (int page = first_page; page < first_page + pages; page++)
      for (int offset = 0; offset < 63; offset++) begin
        if (offset % 9 == 0) begin
          check_set(line_at(region, page, offset));
          bases.push_back(line_at(region, page, offset));
        end
        push(lane, line_at(region, page, offset), tid);
        lane = 1 - lane;
      end
  endfunction

  // SMOKE
  task automatic test_smoke();
    logic [39:0] base[16];
    logic [7:0]  footprint[16];
    logic [7:0]  pattern[16] = '{8'hFF, 8'h0F, 8'h81, 8'h00, 8'h3C, 8'hFF, 8'h01, 8'h55,
                                 8'hAA, 8'hF0, 8'h7E, 8'h11, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    boot();
    for (int i = 0; i < 16; i++) begin
      base[i] = line_at(8'h11, 1 + i / 4, (i % 4) * 16);
      footprint[i] = pattern[i];
    end

    // leader history, one fold on both lanes
    for (int i = 0; i < 16; i++) begin
      if (i != 4) begin
        leader_record(0, base[i], footprint[i]);
        continue;
      end
      push(0, base[i], 0);
      idle(0, 1);
      wait_lanes();
      push(0, base[i] + 3, 0);
      push(1, base[i] + 3, 0);
      wait_lanes();
      for (int bit_index = 3; bit_index < 6; bit_index++) begin
        push(0, base[i] + 1 + bit_index, 0);
        idle(0, 1);
      end
    end
    flush_filter();
    wait_quiet(80);

    // thread 1 replays the log
    model.uncontended = 1;
    respond[1] = 1;
    use_delay = 4;
    trailer_miss(1, base[0]);
    wait_quiet(60);
    model.check_quiet("thread 1 replay");
    respond[1] = 0;

    // one miss on both lanes (R14)
    flush_filter();
    push(0, base[0], 2);
    push(1, base[0], 2);
    wait_lanes();
    wait_quiet(60);
    model.check_quiet("thread 2 start");

    // paired first uses, a lost use
    push(0, base[15] + 1, 1, 1);
    push(1, base[15] + 1, 1, 1);
    wait_lanes();
    push(0, line_at(8'h1F, 1, 0), 5, 1);
    wait_lanes();
    wait_quiet(40);
    check_stats("smoke", 1);

    // every slot of threads 2 and 0, thread 2 in log part 1 behind leader 5, thread 0 behind leader 1
    set_leader(1, 5, 1);
    slot_sweep(2, 8'h42, 0, 5);
    slot_sweep(0, 8'h40, 1, 1);
    check_stats("smoke, every slot", 1);

    failed_start();
    check_stats("smoke, failed start", 1);
    print_latency();
  endtask

  // FAILED START
  // An index entry outlives a log restart. After a second restart a trailer miss on its line finds
  // another record at its position, with a successor, and must send nothing and change no stream.
  // It follows a start at the newest record by one cycle, so its record p goes to lane 1 and
  // record p + 1 to lane 0.
  task automatic failed_start();
    logic [39:0] old_line[3];
    logic [39:0] new_line[5];
    longint      fails_before;
    set_leader(0, 0, 0);
    for (int r = 0; r < 3; r++) begin
      old_line[r] = line_at(8'h1A, 1 + r, 0);
      leader_record(0, old_line[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    set_leader(0, 0, 0);
    for (int r = 0; r < 5; r++) begin
      new_line[r] = line_at(8'h1B, 1 + r, 0);
      leader_record(0, new_line[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    if (model.index_pos[model.index_key(old_line[0])] != 0 || model.log_count[0] != 5)
      fail("bench: the old index entry does not point at position 0 of a log of 5 records");

    model.uncontended = 0;
    fails_before = model.st_start_fails;
    push(0, new_line[4], 3);
    push(1, old_line[0], 4);
    wait_lanes();
    wait_quiet(60);
    model.check_quiet("failed start");
    if (model.st_start_fails != fails_before + 1)
      fail($sformatf("bench: the model counts %0d failed starts, the case needs 1", model.st_start_fails - fails_before));
    if (model.current[4] != null)
      fail("bench: the failed start opened a stream in the model");
  endtask

  // LATENCY
  task automatic test_latency();
    logic [39:0] newest;
    logic [39:0] open_record;
    boot();
    insert_trials();
    set_leader(0, 0, 0);
    for (int g = 0; g < 3; g++)
      for (int r = 0; r < 3; r++)
        leader_record(0, line_at(8'h21, 1 + g, r * 16), 8'hFF);
    for (int r = 0; r < 4; r++)
      leader_record(0, line_at(8'h22, 1, r * 16), 8'hFF);
    for (int r = 0; r < 24; r++)
      leader_record(0, line_at(8'h23, 1 + r / 4, (r % 4) * 16), 8'hFF, 0);
    flush_filter();
    wait_quiet(80);

    // isolated starts
    model.uncontended = 1;
    for (int g = 0; g < 3; g++) begin
      trailer_miss(1 + g, line_at(8'h21, 1 + g, 0));
      wait_quiet(30);
    end

    // start with record p + 1 open
    newest = line_at(8'h24, 1, 0);
    open_record = line_at(8'h24, 2, 0);
    leader_record(0, newest, 8'h0F);
    push(0, open_record, 0);
    flush_filter(40);
    push(0, open_record + 1, 0);
    idle(0, 12);
    trailer_miss(4, newest);

    // A stream waiting at the newest record resumes at its next visit, which can be 256 cycles away.
    wait_quiet(300);
    model.check_quiet("isolated starts");

    // starts behind replay traffic (R4)
    model.uncontended = 0;
    respond[6] = 1;
    use_delay = 2;
    trailer_miss(6, line_at(8'h23, 1, 0));
    for (int start = 0; start < 2; start++) begin
      int busy;
      cycles(30);
      busy = 0;
      for (int i = sent_log.size() - 1; i >= 0 && sent_log[i].cycle >= cycle - 8; i--)
        busy++;
      note($sformatf("stream start behind replay traffic: %0d requests in the last 8 cycles", busy));
      trailer_miss(5 - start, line_at(8'h22, 1, start * 32));
    end
    wait_quiet(60);
    respond[6] = 0;
    model.check_quiet("starts behind replay traffic");
    check_stats("latency", 1);

    // every slot of threads 4 and 6
    set_leader(0, 0, 0);
    slot_sweep(4, 8'h44, 0);
    slot_sweep(6, 8'h46, 1);
    duplicate_releases();
    check_stats("latency, every slot", 1);

    two_leader_latency();
    // The figure covers the start-latency checks above. The burst that follows fills the open queue
    // with five starts in five cycles, so its starts are contended; the model still holds each of them
    // to the 10-cycle bound.
    print_latency();
    start_burst();
    check_stats("latency, two leaders", 1);
  endtask

  // DUPLICATE RELEASES
  // Thread 4 slot 5 and thread 6 slot 7 are left stopped at exactly 8 lines ahead. Thread 2 starts
  // at a record pair and sends its 16 lines, and thread 1 then starts at the same pair, so all 16
  // of its lines are duplicates, 8 on each channel. Each duplicate is released to thread 1's stream
  // alone: it resumes from 0 with the next record, and the two stopped streams send nothing.
  task automatic duplicate_releases();
    int          target_tid[2] = '{4, 6};
    int          target_slot[2] = '{5, 7};
    logic [39:0] pair[4];
    logic [39:0] lines[$];
    ipf_stream   stream;
    int          from;
    int          sent_dup;
    int          sent_target;
    logic [31:0] dup_before;
    longint      model_before;

    // stop the targets at exactly 8 with first uses in their pages
    foreach (target_tid[i]) begin
      stream = model.slots[8 * target_tid[i] + target_slot[i]];
      if (stream == null || !stream.valid || !stream.has_page || stream.distance < DIST_RESUME) begin
        fail($sformatf("bench: thread %0d slot %0d is not a stopped stream", target_tid[i], target_slot[i]));
        continue;
      end
      lines.delete();
      foreach (unused_line[key])
        if (key[42:40] == 3'(target_tid[i]) && page_tag(key[39:0]) == stream.page
            && lines.size() < stream.distance - DIST_RESUME)
          lines.push_back(key[39:0]);
      if (lines.size() != stream.distance - DIST_RESUME)
        fail($sformatf("bench: thread %0d slot %0d has %0d unused lines in its page, %0d wanted", target_tid[i],
                       target_slot[i], lines.size(), stream.distance - DIST_RESUME));
      use_lines(target_tid[i], lines, i);
      wait_quiet(40);
      if (stream.distance != DIST_RESUME)
        fail($sformatf("bench: thread %0d slot %0d stands at %0d lines, not %0d", target_tid[i], target_slot[i],
                       stream.distance, DIST_RESUME));
    end

    for (int r = 0; r < 4; r++) begin
      pair[r] = line_at(8'h4D, 1 + r, 0);
      leader_record(0, pair[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    model.check_quiet("targets stopped at 8");

    // 16 lines of thread 2, the last 16 sent
    trailer_miss(2, pair[0]);
    wait_quiet(40);
    model.check_quiet("first start at the pair");
    flush_filter(20);

    // thread 1 starts at the pair again
    reg_read(REG_DUPLICATES, dup_before);
    model_before = model.st_duplicates;
    from = sent_log.size();
    model.predict_duplicates = 1;
    trailer_miss(1, pair[0]);
    wait_quiet(60);
    model.predict_duplicates = 0;
    model.check_quiet("start of duplicates");
    if (model.st_duplicates - model_before != 2 * START_LINES)
      fail($sformatf("bench: the model predicts %0d duplicates, the case needs %0d", model.st_duplicates - model_before,
                     2 * START_LINES));
    expect_reg(REG_DUPLICATES, dup_before + 2 * START_LINES, "duplicates of the second start at the pair");
    sent_dup = 0;
    sent_target = 0;
    for (int i = from; i < sent_log.size(); i++)
      if (sent_log[i].tid == 1)
        sent_dup++;
      else
        sent_target++;
    if (sent_dup != RESERVE_LINES || sent_target != 0)
      fail($sformatf("after a start of duplicates thread 1 sent %0d lines and other threads %0d, expected %0d and 0",
                     sent_dup, sent_target, RESERVE_LINES));
  endtask

  // START BURST
  // Five trailer misses hit in five successive cycles: two record pairs, the newest record of each
  // log part, and a third pair. The first four starts and their opens fill the 4-entry open queue,
  // so the fifth is dropped although each lane still has a free entry.
  task automatic start_burst();
    logic [39:0] pair_line[3];
    logic [39:0] newest[2];
    logic [31:0] drops_before;
    set_leader(0, 6, 1);
    for (int k = 0; k < 3; k++) begin
      pair_line[k] = line_at(8'h2A, 1 + k, 0);
      for (int r = 0; r < 4; r++)
        leader_record(0, pair_line[k] + 9 * r, 8'hFF, 0);
    end
    newest[0] = line_at(8'h2B, 1, 0);
    newest[1] = line_at(8'h2C, 1, 0);
    leader_record(0, newest[0], 8'hFF, 0);
    leader_record(6, newest[1], 8'hFF, 0, 1);
    wait_lanes();
    flush_filter();
    wait_quiet(80);

    reg_read(REG_START_DROPS, drops_before);
    model.room_drop = '{0, 0, 0, 0, 1};
    push(0, pair_line[0], 1);
    push(1, pair_line[1], 2);
    push(0, newest[0], 3);
    push(1, newest[1], 4);
    push(0, pair_line[2], 5);
    wait_lanes();
    wait_quiet(60);
    if (model.room_drop.size() != 0)
      fail($sformatf("bench: %0d of the burst's misses did not hit", model.room_drop.size()));
    model.check_quiet("start burst");
    expect_reg(REG_START_DROPS, drops_before + 1, "start burst: the fifth start finds the open queue full");
  endtask

  // FIRST PREFETCH WITH TWO LEADERS (S5)
  // Leaders 0 and 6 log records in turn on one lane, so each record of one leader is followed
  // in time by a record of the other. A lone trailer miss hits a record with an empty footprint,
  // so its first request is the own line of the next record of the same log part.
  task automatic two_leader_latency();
    localparam int RECORDS = 6;
    logic [7:0]  footprint[2][RECORDS] = '{'{8'h00, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h3C},
                                           '{8'h00, 8'h81, 8'hFF, 8'h00, 8'h00, 8'hFF}};
    int          leader[2] = '{0, 6};
    logic [39:0] base[2][RECORDS];
    int          trial_part[4] = '{0, 0, 1, 1};
    int          trial_record[4] = '{0, 2, 0, 3};
    int          start_id;
    int          from;
    int          first;
    int          latency;
    int          tid;

    set_leader(0, 6, 1);
    for (int r = 0; r < RECORDS; r++)
      for (int part = 0; part < 2; part++) begin
        base[part][r] = line_at(8'h27 + 8'(part), 1 + r, 0);
        leader_record(leader[part], base[part][r], footprint[part][r]);
      end
    flush_filter();
    wait_quiet(80);

    model.uncontended = 1;
    for (int trial = 0; trial < 4; trial++) begin
      tid = 1 + trial;
      start_id = model.start_total;
      from = sent_log.size();
      trailer_miss(tid, base[trial_part[trial]][trial_record[trial]]);
      wait_quiet(30);
      first = -1;
      for (int i = from; i < sent_log.size() && first < 0; i++)
        if (sent_log[i].tid == tid)
          first = i;
      if (model.start_total != start_id + 1 || first < 0) begin
        fail($sformatf("two leaders: the miss of thread %0d started no stream or sent nothing", tid));
        continue;
      end
      latency = sent_log[first].cycle - model.start_cycle[start_id];
      note($sformatf("two leaders: record %0d of part %0d, first request %h after %0d cycles", trial_record[trial],
                     trial_part[trial], sent_log[first].line, latency));
      if (sent_log[first].line != base[trial_part[trial]][trial_record[trial] + 1])
        fail($sformatf("two leaders: first request of thread %0d is %h, expected %h, the own line of record p + 1 of part %0d",
                       tid, sent_log[first].line, base[trial_part[trial]][trial_record[trial] + 1], trial_part[trial]));
      if (latency > MAX_LATENCY)
        fail($sformatf("two leaders: first request of thread %0d after %0d cycles, limit %0d", tid, latency,
                       MAX_LATENCY));
    end
    model.uncontended = 0;
    model.check_quiet("two leaders");
  endtask

  // Look-ups during bursts of leader misses that close one record a cycle. The inserts wait behind
  // the look-up until more than 4 are queued, so each start still sends its first line in cycle 8.
  // The start's two banks are chosen away from the banks that the burst writes.
  task automatic insert_trials();
    localparam int TARGETS = 24;
    int          bursts[6] = '{3, 5, 6, 10, 10, 10};
    int          offsets[6] = '{1, 5, 7, 7, 9, 11};
    logic [39:0] target[TARGETS];
    bit          used[TARGETS];
    int          count;
    int          burst;
    int          offset;
    int          pick;
    int          position;
    bit          clash;
    for (int r = 0; r < TARGETS; r++) begin
      target[r] = line_at(8'h25, 1 + r, 0);
      leader_record(0, target[r], 8'hFF, 0);
      used[r] = 0;
    end
    flush_filter();
    wait_quiet(80);
    model.uncontended = 1;
    for (int trial = 0; trial < 6; trial++) begin
      burst = bursts[trial];
      offset = offsets[trial];
      count = model.log_count[0];
      pick = -1;
      for (int r = 0; r < TARGETS && pick < 0; r++) begin
        position = model.index_pos[model.index_key(target[r])];
        clash = used[r] || (r > 0 && used[r - 1]) || (r < TARGETS - 1 && used[r + 1]);
        for (int m = offset - 3; m <= offset + 1; m++)
          if (m >= 1 && m < burst && ((count + m - 1) % 8 == position % 8 || (count + m - 1) % 8 == (position + 1) % 8))
            clash = 1;
        if (!clash)
          pick = r;
      end
      if (pick < 0) begin
        fail("bench: no start record clear of the burst banks");
        continue;
      end
      used[pick] = 1;
      for (int i = 0; i < burst; i++)
        push(0, line_at(8'h26, 1 + 16 * trial + i, 0), 0);
      idle(1, offset);
      push(1, target[pick], 1 + trial);
      wait_lanes();
      wait_quiet(90);
      model.check_quiet($sformatf("start among %0d inserts", burst));
    end
    model.uncontended = 0;
    check_stats("inserts waiting", 1);
  endtask

  // DISTANCE
  task automatic test_distance();
    logic [39:0] x[7];
    logic [39:0] y[7];
    logic [39:0] lines[$];
    boot();
    for (int r = 0; r < 7; r++) begin
      y[r] = line_at(8'h41, 12'h801, r * 9);
      x[r] = line_at(8'h41, 12'h802, r * 9);
    end
    for (int r = 0; r < 7; r++)
      leader_record(0, y[r], 8'hFF);
    fillers(0, 20);
    for (int r = 0; r < 7; r++)
      leader_record(0, x[r], 8'hFF);
    flush_filter();
    wait_quiet(80);

    // stream X stops at 16
    model.uncontended = 1;
    trailer_miss(1, x[0]);
    wait_quiet(40);
    model.check_quiet("X start");
    if (model.stream_outstanding(1, x[0]) != 16)
      fail($sformatf("stream X has %0d lines ahead after its start, expected 16", model.stream_outstanding(1, x[0])));

    // eight uses, still stopped
    lines.delete();
    queue_lines(x[0], 8'hFF, 1, 8, lines);
    use_lines(1, lines);
    wait_quiet(40);
    model.check_quiet("X at 8");

    // ninth use, one fetch
    lines.delete();
    lines.push_back(x[1]);
    use_lines(1, lines);
    wait_quiet(40);
    model.check_quiet("X below 8");

    // stream Y of the same thread (R2)
    // Its miss also recovers stream X, which is stopped and current.
    model.uncontended = 0;
    trailer_miss(1, y[0]);
    wait_quiet(40);
    model.check_quiet("Y start");

    // X resumes alone
    lines.delete();
    queue_lines(x[1], 8'hFF, 1, 2, lines);
    use_lines(1, lines);
    wait_quiet(40);
    model.check_quiet("X resumes alone");

    // Y resumes alone
    lines.delete();
    queue_lines(y[0], 8'hFF, 1, 8, lines);
    lines.push_back(y[1]);
    use_lines(1, lines);
    wait_quiet(40);
    model.check_quiet("Y resumes alone");

    // interleaved uses
    lines.delete();
    for (int i = 0; i < 9; i++) begin
      logic [39:0] x_lines[$];
      queue_lines(x[1], 8'hFF, 3, 6, x_lines);
      queue_lines(x[2], 8'hFF, 0, 3, x_lines);
      lines.push_back(x_lines[i]);
      if (i % 3 == 0)
        lines.push_back(y[1] + 1 + i / 3);
    end
    use_lines(1, lines);
    wait_quiet(40);
    model.check_quiet("interleaved uses");

    // demand-miss recovery
    trailer_miss(1, line_at(8'h4F, 1, 0));
    wait_quiet(40);
    model.check_quiet("demand-miss recovery");
    check_stats("distance", 1);

    // every slot of threads 5 and 1
    // Thread 5 keeps its slot 7 current while thread 1's recoveries run, half of them from lane 1.
    set_leader(0, 0, 0);
    sweep_records.delete();
    slot_sweep(5, 8'h45, 0);
    slot_sweep(1, 8'h46, 1);

    // early records of every bank, read after the log has passed 1,024 records
    bank_starts();
    check_stats("distance, every slot", 1);

    straight_line_stream();
    check_stats("distance, straight-line stream", 1);
  endtask

  // STRAIGHT-LINE STREAM (S2)
  // One stream of records of 9 lines each. The bench counts lines sent minus first uses of its
  // thread in every cycle, which must never pass 16. Each round brings the count to a new value
  // with first uses and checks that the stream stays stopped at 8 or more and resumes below 8.
  localparam int STOP_SPAN   = 300;  // over the 256-cycle visit bound
  localparam int RESUME_SPAN = 300;

  task automatic straight_line_stream();
    localparam int TID = 2;
    int          use_count[4] = '{1, 12, 13, 2};
    logic [39:0] bases[$];
    logic [39:0] lines[$];
    int          ahead;
    int          waited;
    int          worst_resume;

    set_leader(0, 0, 0);
    straight_line(0, 8'h49, 3, 3, bases);
    wait_lanes();
    flush_filter();
    wait_quiet(80);
    start_watch(TID);
    worst_resume = 0;

    // The start reads two records and stops at 16 with no first uses.
    trailer_miss(TID, bases[0]);
    wait_quiet(40);
    expect_ahead(TID, 16, "straight line, start");
    expect_stopped(TID, STOP_SPAN, "straight line, 16 ahead");

    // eight uses leave it stopped at 8
    lines.delete();
    unused_sent(TID, 8, lines);
    use_lines(TID, lines, 1);
    expect_ahead(TID, 8, "straight line, 8 ahead");
    expect_stopped(TID, STOP_SPAN, "straight line, 8 ahead");
    ahead = 8;

    // Each round uses lines until fewer than 8 are ahead, so one record of 9 lines is fetched.
    foreach (use_count[round]) begin
      lines.delete();
      unused_sent(TID, use_count[round], lines);
      use_lines(TID, lines, round % 2);
      ahead -= use_count[round];
      wait_sends(TID, uses_of[TID] + ahead + RESERVE_LINES, RESUME_SPAN,
                 $sformatf("straight line, round %0d from %0d ahead", round, ahead), waited);
      if (waited > worst_resume)
        worst_resume = waited;
      ahead += RESERVE_LINES;
      wait_quiet(20);
      expect_ahead(TID, ahead, $sformatf("straight line, round %0d", round));
      expect_stopped(TID, STOP_SPAN, $sformatf("straight line, round %0d, %0d ahead", round, ahead));
      model.check_quiet($sformatf("straight line, round %0d", round));
    end

    note($sformatf("straight line: at most %0d lines ahead, resumed at most %0d cycles after the last use", watch_max,
                   worst_resume));
    if (watch_max != DIST_LIMIT)
      fail($sformatf("bench: the straight-line stream reached %0d lines ahead, the case needs %0d", watch_max, DIST_LIMIT));
    watch_tid = -1;
  endtask

  // EVERY SLOT OF A THREAD
  // Streams open in slots 0 to 7 in turn. Each catches up with the leader, resumes when new records
  // are logged, and is left stopped. The probes then charge first uses to each slot by its page tag.
  // Slot s uses pages from 16 * s with bit 6 inverted in odd slots, so that page-tag bit 6 is 1
  // in slots 1, 3, 4 and 6.
  localparam int SEPARATION    = 72;  // over the 63-record resync window plus one recovered fetch
  localparam int RESUME_CYCLES = 20;  // the wake on log growth takes 14 to 15 cycles, a sweep visit up to 64
  localparam int WAITS         = 5;
  localparam int RECORDS_PER_SLOT = 3 + WAITS + 2;

  logic [39:0] sweep_records[$];
  int          flush_tid;

  task automatic slot_sweep(int tid, logic [7:0] region, int first_lane, int leader = 0);
    logic [7:0]  footprint[8] = '{8'h00, 8'hFF, 8'h81, 8'h3C, 8'h00, 8'hF0, 8'h0F, 8'h55};
    logic [39:0] group[3];
    logic [39:0] wait_line[WAITS];
    logic [39:0] lines[$];
    ipf_stream   stream;
    int          closed_at;
    int          worst_resume;
    int          page_base;

    // The miss filter is flushed by a thread without streams, because a miss of a thread
    // whose stream is stopped would recover it.
    worst_resume = 0;
    flush_tid = -1;
    for (int t = 7; t >= 0; t--)
      if (flush_tid < 0 && t != tid && t != leader && model.current[t] == null)
        flush_tid = t;
    model.uncontended = 0;
    for (int slot = 0; slot < 8; slot++) begin
      page_base = (16 * slot) ^ (64 * (slot % 2));
      fillers(leader, SEPARATION, 1);
      for (int r = 0; r < 3; r++) begin
        group[r] = line_at(region, page_base + r + 1, r == 2 ? 40 : 0);
        sweep_records.push_back(group[r]);
      end
      leader_record(leader, group[0], footprint[slot]);
      leader_record(leader, group[1], 8'hFF);
      leader_record(leader, group[2], 8'h00);
      flush_filter(20, flush_tid);
      wait_quiet(80);

      // The start also recovers the stopped stream of the slot below.
      respond[tid] = 1;
      respond_slot[tid] = slot;
      use_delay = 4;
      trailer_miss(tid, group[0], (first_lane + slot) % 2);
      wait_quiet(40);
      model.check_quiet($sformatf("thread %0d slot %0d start", tid, slot));
      if (model.current[tid] == null || model.current[tid].slot != slot)
        fail($sformatf("bench: thread %0d stream did not open in slot %0d", tid, slot));

      // A stream waiting at the newest record resumes when the leader logs again, after a miss-driven
      // close and after an idle close.
      for (int r = 0; r < WAITS; r++) begin
        wait_line[r] = line_at(region, page_base + 4 + r, 8 * r);
        check_set(wait_line[r]);
        sweep_records.push_back(wait_line[r]);
      end
      push(0, wait_line[0], leader);
      wait_lanes();
      for (int r = 1; r < WAITS; r++) begin
        cycles(10);
        push(0, wait_line[r], leader);
        wait_lanes();
        closed_at = cycle;
        wait_sent(tid, wait_line[r - 1], RESUME_CYCLES);
        if (cycle - closed_at > worst_resume)
          worst_resume = cycle - closed_at;
      end
      wait_sent(tid, wait_line[WAITS - 1], 64 + RESUME_CYCLES - (cycle - closed_at));
      wait_quiet(40);
      model.check_quiet($sformatf("thread %0d slot %0d resumed", tid, slot));
      respond[tid] = 0;
      respond_slot[tid] = -1;

      // two full records, of which the stream fetches one and stops
      for (int r = 0; r < 2; r++) begin
        lines.delete();
        lines.push_back(line_at(region, page_base + 10 + r, 0));
        sweep_records.push_back(lines[0]);
        leader_record(leader, lines[0], 8'hFF, 0);
      end
      wait_quiet(80);
      model.check_quiet($sformatf("thread %0d slot %0d stopped", tid, slot));
    end

    note($sformatf("thread %0d: waiting streams resumed at most %0d cycles after the closing miss", tid,
                   worst_resume));

    // page-tag probes
    // Two first uses in the page of the stream's last line take it from 9 to 7, so it fetches once more.
    for (int slot = 0; slot < 8; slot++) begin
      stream = model.slots[8 * tid + slot];
      if (stream == null || !stream.valid || !stream.has_page || stream.distance != 9) begin
        fail($sformatf("bench: thread %0d slot %0d is not stopped at 9 lines for its probe", tid, slot));
        continue;
      end
      lines.delete();
      foreach (unused_line[key])
        if (key[42:40] == 3'(tid) && page_tag(key[39:0]) == stream.page && lines.size() < 2)
          lines.push_back(key[39:0]);
      use_lines(tid, lines, slot % 2);
      wait_quiet(40);
      model.check_quiet($sformatf("thread %0d slot %0d probe", tid, slot));
    end
  endtask

  // Starts at one record of every bank among the first 512 positions, read after the log has
  // passed 1,024 records. Only the first and last record of a group start, so no start sends
  // the lines of another start or of a stream that a later start recovers.
  task automatic bank_starts();
    int threads[4] = '{2, 3, 4, 6};
    bit taken[int];
    int position;
    int found;
    int started;
    started = 0;
    for (int bank = 0; bank < 8; bank++) begin
      found = -1;
      foreach (sweep_records[i]) begin
        if (found >= 0 || taken.exists(i) || (i % RECORDS_PER_SLOT != 0 && i % RECORDS_PER_SLOT != RECORDS_PER_SLOT - 1))
          continue;
        position = model.index_pos[model.index_key(sweep_records[i])];
        if (position < 512 && position % 8 == bank)
          found = i;
      end
      if (found < 0) begin
        fail($sformatf("bench: no early record in bank %0d", bank));
        continue;
      end
      taken[found] = 1;
      note($sformatf("start at log position %0d, bank %0d", model.index_pos[model.index_key(sweep_records[found])],
                     bank));
      trailer_miss(threads[started % 4], sweep_records[found], bank % 2);
      started++;
      wait_quiet(40);
      model.check_quiet($sformatf("start in bank %0d", bank));
    end
  endtask

  // CONTEXTS
  task automatic test_contexts();
    logic [39:0] lines[$];
    logic [39:0] chain[80];
    logic [39:0] group[9][4];
    logic [39:0] first;
    int          use_count[9];
    logic [39:0] chain_line[8][12];
    int_array_t  progress_at_open;
    int_array_t  progress_after;
    int          running;
    boot();

    // trailer at lag 1 (R11)
    first = line_at(8'h51, 1, 0);
    leader_record(0, first, 8'h03);
    push(0, line_at(8'h51, 2, 0), 0);
    for (int i = 0; i < 3; i++) begin
      flush_filter(20);
      push(1, line_at(8'h51, 2, 0) + 1 + i, 0);
    end
    wait_lanes();
    trailer_miss(1, first);
    cycles(20);
    push(0, line_at(8'h51, 3, 0), 0);
    wait_lanes();
    wait_quiet(300);
    model.check_quiet("trailer at lag 1");

    // resync while replaying (R5)
    for (int r = 0; r < 80; r++) begin
      chain[r] = line_at(8'h5E, 1 + r / 7, (r % 7) * 9);
      leader_record(0, chain[r], r == 50 ? 8'h07 : 8'h00, 2);
    end
    flush_filter();
    wait_quiet(80);
    respond[2] = 1;
    use_delay = 3;
    trailer_miss(2, chain[0]);
    wait_sent(2, chain[12]);
    trailer_miss(2, chain[50]);
    wait_quiet(60);
    model.check_quiet("resync while replaying");
    respond[2] = 0;

    // replacement after saturation (R13)
    for (int g = 0; g < 9; g++) begin
      for (int r = 0; r < 4; r++) begin
        group[g][r] = line_at(8'h53, 12'hA01 + g, r * 16);
        leader_record(0, group[g][r], 8'hFF, 0);
      end
      if (g < 8)
        fillers(0, 12, 2);
    end
    flush_filter();
    wait_quiet(80);
    for (int g = 8; g >= 1; g--) begin
      trailer_miss(3, group[g][0]);
      wait_quiet(30);
    end
    model.check_quiet("eight streams of thread 3");

    // uses before saturation
    // Slots 0 to 7 hold groups 8 down to 1.
    use_count = '{0, 8, 8, 8, 8, 8, 1, 7, 0};
    for (int g = 1; g <= 7; g++) begin
      lines.delete();
      queue_lines(group[g][0], 8'hFF, 1, use_count[g], lines);
      use_lines(3, lines);
    end
    wait_quiet(100);
    model.check_quiet("uses before saturation");

    // saturation of slot 0
    lines.delete();
    for (int i = 0; i < 255; i++)
      lines.push_back(group[8][0] + 1 + i % 8);
    for (int i = 0; i < 255; i++)
      push(i % 2, lines[i], 3, 1);
    wait_lanes();
    wait_quiet(100);
    model.check_quiet("saturation");

    // uses after the halving
    // Slot 1 now holds the lowest count. Without the halving slot 2 would.
    lines.delete();
    queue_lines(group[6][0], 8'hFF, 2, 5, lines);
    use_lines(3, lines);
    wait_quiet(40);
    cycles(600);

    // ninth open and probes
    trailer_miss(3, group[0][0]);
    wait_quiet(40);
    model.check_quiet("ninth open");
    for (int g = 1; g <= 8; g++) begin
      lines.delete();
      for (int i = 0; i < 10; i++)
        lines.push_back(group[g][0] + 1 + i % 8);
      use_lines(3, lines);
      wait_quiet(40);
      model.check_quiet($sformatf("probe of group %0d", g));
    end

    two_leaders();
    ninth_open(2, 8'h66, 5);
    ninth_open(7, 8'h67, 6);
    check_stats("contexts, ninth opens", 1);

    // every slot of threads 7 and 3
    set_leader(0, 0, 0);
    slot_sweep(7, 8'h47, 0);
    slot_sweep(3, 8'h43, 1);
    check_stats("contexts, every slot", 1);

    // lapped stream (R12)
    set_leader(0, 6, 1);
    first = line_at(8'h54, 12'h901, 0);
    leader_record(0, first, 8'hFF);
    leader_record(0, first + 16, 8'hFF);
    flush_filter();
    wait_quiet(80);
    trailer_miss(4, first);
    wait_quiet(40);
    model.check_quiet("stream before the lap");
    model.flood = 1;
    model.drops_unknown = 1;
    for (int i = 0; i < 1030; i++)
      push(i % 2, filler_line(), 0);
    wait_lanes();
    cycles(600);
    model.flood = 0;
    lines.delete();
    for (int i = 0; i < 10; i++)
      lines.push_back(first + 1 + i % 8);
    use_lines(4, lines);
    wait_quiet(60);
    model.check_quiet("lapped stream");
    check_stats("contexts", 1);

    // open into a runnable victim (R5)
    set_leader(0, 6, 1);
    model.exact = 0;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 12; r++) begin
        for (int part = 0; part < 2; part++) begin
          chain_line[2 * c + part][r] = line_at(8'h56 + part, 12'h401 + 12'h100 * part + 4 * c + r / 4, (r % 4) * 16);
          for (int i = 0; i < 9; i++)
            owner[chain_line[2 * c + part][r] + i] = 16 * (2 * c + part) + r;
        end
        for (int i = 0; i < 9; i++) begin
          push(0, chain_line[2 * c][r] + i, 0);
          push(1, chain_line[2 * c + 1][r] + i, 6);
        end
      end
    for (int r = 0; r < 6; r++)
      leader_record(0, line_at(8'h58, 1 + r / 4, (r % 4) * 16), 8'hFF, 0);
    flush_filter();
    wait_quiet(80);
    respond[3] = 1;
    use_delay = 1;

    // Opens alternate between the log parts, so none re-synchronises the current stream.
    for (int stream = 0; stream < 8; stream++) begin
      trailer_miss(3, chain_line[stream][0]);
      cycles(10);
    end
    cycles(60);
    progress_at_open = stream_progress();
    trailer_miss(3, line_at(8'h58, 1, 0));
    cycles(150);
    progress_after = stream_progress();
    running = 0;
    for (int stream = 0; stream < 8; stream++)
      if (progress_after[stream] >= progress_at_open[stream] + 2)
        running++;
    $display("NOTE ninth open: records replayed per stream before %p after %p", progress_at_open, progress_after);
    if (running != 7)
      fail($sformatf("%0d of the eight replaying streams kept replaying after the ninth open, expected 7", running));
    wait_sent(3, line_at(8'h58, 1, 32));
    respond[3] = 0;
    wait_quiet(60);
    check_stats("contexts, runnable victim", 0);
  endtask

  // NINTH OPEN OF A THREAD
  // Eight streams of the thread are stopped with usefulness counts of 6 to 8, and the one in slot
  // VICTIM has the lowest, 2. After every slot has been visited, a ninth open must replace that
  // slot. First uses of the replaced stream's page then go to the new stream, and every other
  // stream still takes the uses of its own page.
  task automatic ninth_open(int tid, logic [7:0] region, int victim);
    logic [39:0] group[9];
    logic [39:0] lines[$];
    int          uses;
    set_leader(0, 0, 0);
    for (int g = 0; g < 9; g++) begin
      group[g] = line_at(region, 1 + g, 0);
      for (int r = 0; r < 4; r++)
        leader_record(0, group[g] + 9 * r, 8'hFF, 0);
      if (g < 8)
        fillers(0, 12, 2);
    end
    flush_filter();
    wait_quiet(80);

    // Slots 0 to 7 take groups 8 down to 1. Each start is 18 records behind the last stream's position, so none re-synchronises.
    for (int g = 8; g >= 1; g--) begin
      trailer_miss(tid, group[g]);
      wait_quiet(30);
    end
    model.check_quiet($sformatf("eight streams of thread %0d", tid));
    for (int slot = 0; slot < 8; slot++) begin
      uses = slot == victim ? 2 : 6 + slot % 3;
      lines.delete();
      for (int i = 0; i < uses; i++)
        lines.push_back(group[8 - slot] + 1 + i);
      use_lines(tid, lines, slot % 2);
    end
    wait_quiet(40);
    cycles(600);

    trailer_miss(tid, group[0]);
    wait_quiet(40);
    model.check_quiet($sformatf("ninth open of thread %0d", tid));
    if (model.current[tid] == null || model.current[tid].slot != victim)
      fail($sformatf("bench: the model opened the ninth stream of thread %0d outside slot %0d", tid, victim));

    // probes: nine uses in each old group's page
    for (int g = 8; g >= 1; g--) begin
      lines.delete();
      for (int i = 0; i < 9; i++)
        lines.push_back(group[g] + 1 + i % 8);
      use_lines(tid, lines, g % 2);
      wait_quiet(40);
      model.check_quiet($sformatf("thread %0d probe of group %0d", tid, g));
    end
  endtask

  // TWO LEADERS
  // Leaders 2 and 6 log at once on both lanes, with misses folded after gaps of 1 to 62 cycles and
  // split by 64. Thread 0 trails, and each resync follows an open of another thread in the other part.
  task automatic two_leaders();
    int          gaps[6] = '{1, 2, 5, 17, 40, 62};
    logic [39:0] a[8];
    logic [39:0] b[8];
    set_leader(2, 6, 1);
    for (int r = 0; r < 8; r++) begin
      a[r] = line_at(8'h5A, 1 + r, 0);
      b[r] = line_at(8'h5B, 1 + r, 0);
      leader_record(2, a[r], 8'hFF, r < 6 ? gaps[r] : 0, 0);
      leader_record(6, b[r], r % 2 ? 8'hFF : 8'h7E, r < 6 ? gaps[5 - r] : 0, 1);
    end
    wait_lanes();
    leader_record(2, line_at(8'h5A, 20, 0), 8'h00, 70, 0);
    leader_record(2, line_at(8'h5A, 20, 1), 8'h00, 0, 0);
    leader_record(6, line_at(8'h5B, 20, 0), 8'h00, 64, 1);
    leader_record(6, line_at(8'h5B, 20, 1), 8'h00, 0, 1);
    flush_filter();
    wait_quiet(80);

    // thread 0 in part 0 resyncs after thread 1 opens in part 1
    model.uncontended = 1;
    trailer_miss(0, a[0]);
    wait_quiet(30);
    trailer_miss(1, b[0], 1);
    wait_quiet(30);
    model.uncontended = 0;
    trailer_miss(0, a[3], 1);
    wait_quiet(40);
    model.check_quiet("thread 0 resync in part 0");
    use_all_sent(0);
    model.check_quiet("thread 0 after its resync");

    // thread 3 in part 1 resyncs after thread 4 opens in part 0
    trailer_miss(3, b[3], 1);
    wait_quiet(30);
    trailer_miss(4, a[6]);
    wait_quiet(30);
    trailer_miss(3, b[5]);
    wait_quiet(40);
    model.check_quiet("thread 3 resync in part 1");
    use_all_sent(3);
    model.check_quiet("thread 3 after its resync");
    check_stats("two leaders", 1);
  endtask

  // first uses of every line sent to a thread and not yet used
  task automatic use_all_sent(int tid);
    logic [39:0] lines[$];
    foreach (unused_line[key])
      if (key[42:40] == 3'(tid))
        lines.push_back(key[39:0]);
    use_lines(tid, lines);
    wait_quiet(40);
  endtask

  // records sent per chain
  function automatic int_array_t stream_progress();
    int_array_t progress;
    for (int stream = 0; stream < 8; stream++)
      progress[stream] = -1;
    foreach (sent_log[i])
      if (owner.exists(sent_log[i].line) && owner[sent_log[i].line] % 16 > progress[owner[sent_log[i].line] / 16])
        progress[owner[sent_log[i].line] / 16] = owner[sent_log[i].line] % 16;
    return progress;
  endfunction

  // CONTENTION
  task automatic test_contention();
    logic [39:0] target[4];
    logic [39:0] companion[4];
    logic [39:0] chain[40];
    int          lookups;
    logic [7:0]  way_sets[8] = '{8'h37, 8'hAA, 8'h00, 8'h55, 8'hFE, 8'h12, 8'h81, 8'hC3};
    logic [25:0] companion_page;
    boot();

    // four ways of one set (R3), in sets spread over the index
    // The log restarts between sets, so no start recovers the stream of an earlier set.
    foreach (way_sets[n]) begin
      companion_page = 12'h801 + 16 * n;
      for (int i = 0; i < 4; i++) begin
        target[i] = line_in_set(8'h61 + 8'(n), 12'h801 + 16 * i, way_sets[n]);
        do begin
          companion[i] = line_at(8'h62, companion_page, 0);
          companion_page++;
        end while (hash_set(companion[i]) inside {way_sets, FILLER_SET});
        leader_record(0, target[i], 8'hFF);
        leader_record(0, companion[i], 8'hFF);
      end
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        flush_filter();
        leader_record(0, target[3], 8'hFF);
        leader_record(0, companion[3], 8'hFF);
      end
      flush_filter();
      wait_quiet(80);
      model.uncontended = 1;
      for (int i = 0; i < 4; i++) begin
        trailer_miss(1 + i, target[i]);
        wait_quiet(30);
      end
      model.check_quiet($sformatf("index ways of set %h", way_sets[n]));
      check_stats($sformatf("index ways of set %h", way_sets[n]), 1);
      model.uncontended = 0;
      set_leader(0, 0, 0);
    end

    // invariants only from here
    model.exact = 0;
    for (int r = 0; r < 40; r++) begin
      chain[r] = line_at(8'h63, 1 + r / 4, (r % 4) * 16);
      leader_record(0, chain[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    respond[5] = 1;
    respond[6] = 1;
    use_delay = 2;
    trailer_miss(5, chain[0]);
    trailer_miss(6, chain[20]);
    cycles(10);

    // log writes against replay reads
    for (int i = 0; i < 120; i++)
      push(i % 2, filler_line(), 0);
    wait_lanes();

    // look-up queue overflow
    lookups = 0;
    for (int i = 0; i < 80; i++) begin
      flush_count++;
      push(i % 2, {8'hF7, 24'(flush_count), 8'h00}, 1 + i % 4);
      lookups++;
    end
    wait_lanes();

    // four starts in two cycles
    push(0, chain[8], 1);
    push(1, chain[12], 2);
    push(0, chain[28], 3);
    push(1, chain[32], 4);
    wait_lanes();
    wait_quiet(60);
    respond[5] = 0;
    respond[6] = 0;
    check_stats("contention", 0);
    read_stats();
    if (stat_value[REG_LOOKUP_DROPS] < 30)
      fail($sformatf("%0d trailer misses in 40 cycles dropped only %0d look-ups", lookups,
                     stat_value[REG_LOOKUP_DROPS]));
    if (stat_value[REG_INSERT_DROPS] < 70)
      fail($sformatf("120 inserts in 60 cycles dropped only %0d", stat_value[REG_INSERT_DROPS]));
    $display("NOTE contention: both channels sent in %0d cycles", both_sent_cycles);

    visit_under_starts();
    lapped_under_traffic();
    lapped_with_uses();
    check_stats("contention, estimator load", 0);
  endtask

  // LAPPED STREAM WITH FIRST USES IN EVERY CYCLE
  // With CTRL.enable at 0 a stream cannot replay, while lane 1 carries a first use of its thread in
  // every cycle and lane 0 a record a cycle that overtakes it. It is the only context with events,
  // so it is visited in successive cycles around the lap, and must be freed once. The estimator
  // visits in frames of four cycles, so the case runs twice with the flood starting two cycles
  // apart in the frame.
  task automatic lapped_with_uses();
    localparam int FLOOD = 1100;
    int          lap_tid[2] = '{4, 5};
    logic [39:0] base;
    logic [31:0] freed_before;
    foreach (lap_tid[n]) begin
      set_leader(0, 6, 1);
      base = line_at(8'h6E, 1 + n, 0);
      leader_record(0, base, 8'hFF, 0);
      leader_record(0, base + 9, 8'hFF, 0);
      flush_filter();
      wait_quiet(80);
      trailer_miss(lap_tid[n], base);
      wait_quiet(40);
      reg_read(REG_FREED, freed_before);
      reg_write(REG_CTRL, 32'h0);
      model.enable = 0;
      while (cycle % 4 != 2 * n)
        @(negedge core_clk);
      for (int i = 0; i < FLOOD; i++) begin
        push(0, filler_line(), 0);
        push(1, line_at(8'h6F, 1 + i / 64, i % 64), lap_tid[n], 1);
      end
      wait_lanes();
      model.enable = 1;
      reg_write(REG_CTRL, 32'h1);
      wait_quiet(60);
      expect_reg(REG_FREED, freed_before + 1, $sformatf("stream of thread %0d overtaken while first uses arrive in every cycle",
                                                        lap_tid[n]));
    end
  endtask

  // STOPPED STREAM UNDER STREAM STARTS (S3)
  // Stream C of thread 5 is stopped with 16 lines ahead. Lane 0 then carries a trailer miss of
  // another thread every cycle, each a hit that opens or re-synchronises a stream, while lane 1
  // carries C's 16 first uses in 16 cycles. C must still be visited, resume and send its next
  // record. Two more uses then take it from 9 to 7, which shows that no use was lost.
  task automatic visit_under_starts();
    localparam int C_TID = 5;
    localparam int HITS = 48;
    int          others[6] = '{1, 2, 3, 4, 6, 7};
    logic [39:0] c_base[$];
    logic [39:0] other_base[HITS];
    logic [39:0] lines[$];
    int          starts_before;
    int          hits_before;
    int          waited;

    set_leader(0, 0, 0);
    straight_line(0, 8'h6A, 1, 2, c_base);
    wait_lanes();
    for (int r = 0; r < HITS; r++) begin
      other_base[r] = line_at(8'h6B, 1 + r / 4, (r % 4) * 16);
      leader_record(0, other_base[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    start_watch(C_TID);

    trailer_miss(C_TID, c_base[0]);
    wait_quiet(40);
    expect_ahead(C_TID, 16, "stopped stream C");

    // opens and resyncs on lane 0, C's first uses on lane 1
    read_stats();
    starts_before = stat_value[REG_STARTS];
    hits_before = stat_value[REG_INDEX_HITS];
    lines.delete();
    unused_sent(C_TID, 16, lines);
    for (int i = 0; i < HITS; i++)
      push(0, other_base[i], others[i % 6]);
    idle(1, 8);
    foreach (lines[i])
      push(1, lines[i], C_TID, 1);
    while (lane_q1.size() > 0)
      @(negedge core_clk);
    if (lane_q0.size() == 0)
      fail("bench: lane 0 ran out of trailer misses before C's last first use");

    // C resumes from 0 and stops at 9
    wait_sends(C_TID, uses_of[C_TID] + RESERVE_LINES, RESUME_SPAN, "stream C after 16 uses under stream starts", waited);
    note($sformatf("stream C resumed %0d cycles after its last first use", waited));
    wait_lanes();
    wait_quiet(40);
    read_stats();
    note($sformatf("while C was stopped: %0d index hits, %0d streams opened or re-synchronised",
                   stat_value[REG_INDEX_HITS] - hits_before, stat_value[REG_STARTS] - starts_before));
    if (stat_value[REG_INDEX_HITS] - hits_before != HITS)
      fail($sformatf("bench: %0d of the %0d trailer misses on lane 0 hit the index", stat_value[REG_INDEX_HITS] - hits_before,
                     HITS));
    if (stat_value[REG_STARTS] - starts_before < 6)
      fail($sformatf("bench: only %0d streams opened or re-synchronised during C's uses",
                     stat_value[REG_STARTS] - starts_before));
    expect_ahead(C_TID, RESERVE_LINES, "stream C after its resume");
    expect_stopped(C_TID, STOP_SPAN, "stream C at 9 ahead");

    // two more uses, 7 ahead
    lines.delete();
    unused_sent(C_TID, 2, lines);
    use_lines(C_TID, lines, 1);
    wait_sends(C_TID, uses_of[C_TID] + 7 + RESERVE_LINES, RESUME_SPAN, "stream C from 7 ahead", waited);
    wait_quiet(40);
    expect_ahead(C_TID, DIST_LIMIT, "stream C after its second resume");
    if (watch_max > DIST_LIMIT)
      fail($sformatf("stream C had %0d lines ahead", watch_max));
    watch_tid = -1;
  endtask

  // IDLE STREAM LAPPED UNDER TRAFFIC (S3)
  // With two leaders, stream I of thread 4 waits idle in part 0 while four streams in part 1
  // keep both channels sending. Leader 0 logs a record a cycle on lane 0 until part 0 overtakes
  // stream I, which must then be freed within the 256-cycle visit bound.
  task automatic lapped_under_traffic();
    localparam int IDLE_TID = 4;
    localparam int FLOOD = 1100;
    localparam int LAP_COUNT = 2 + 1024;  // stream I's position plus the part size
    int          busy[4] = '{1, 2, 3, 5};
    logic [39:0] idle_base[2];
    logic [39:0] busy_base[$];
    int          lapped_at;
    int          freed_at;
    int          flood_start;
    int          both_start;
    logic [31:0] freed_before;
    logic [31:0] lost_before;
    logic [31:0] value;

    set_leader(0, 6, 1);
    idle_base[0] = line_at(8'h6C, 1, 0);
    idle_base[1] = line_at(8'h6C, 1, 16);
    leader_record(0, idle_base[0], 8'hFF, 0);
    leader_record(0, idle_base[1], 8'hFF, 0);
    wait_lanes();
    straight_line(6, 8'h6D, 3, 20, busy_base);
    wait_lanes();
    flush_filter();
    wait_quiet(80);

    // Stream I reads records 0 and 1 of part 0 and waits at 16 lines ahead.
    trailer_miss(IDLE_TID, idle_base[0]);
    wait_quiet(40);
    foreach (busy[b]) begin
      trailer_miss(busy[b], busy_base[35 * b]);
      cycles(4);
    end
    reg_read(REG_FREED, freed_before);
    reg_read(REG_USES_LOST, lost_before);

    // Record flood on lane 0. Lane 1 carries misses that recover the busy streams and first uses,
    // which leave some busy stream with events to apply in every cycle.
    for (int i = 0; i < FLOOD; i++) begin
      push(0, filler_line(), 0);
      if (i % 2 == 0) begin
        flush_count++;
        push(1, {8'hF7, 24'(flush_count), 8'h00}, busy[(i / 2) % 4]);
      end else
        push(1, busy_base[i % busy_base.size()] + 1, busy[(i / 2) % 4], 1);
    end
    flood_start = cycle;
    both_start = both_sent_cycles;
    lapped_at = -1;
    freed_at = -1;
    while (freed_at < 0 && (lapped_at < 0 || cycle - lapped_at <= RESUME_SPAN)) begin
      reg_read(REG_FREED, value);
      if (lapped_at < 0 && model.log_count[0] >= LAP_COUNT)
        lapped_at = cycle;
      if (value != freed_before)
        freed_at = cycle;
      if (lane_q0.size() == 0 && lapped_at < 0) begin
        fail("bench: the flood ended before part 0 overtook stream I");
        break;
      end
    end
    note($sformatf("idle stream: part 0 overtook it at cycle %0d, STAT_FREED stepped by cycle %0d, both channels sent in %0d of %0d cycles",
                   lapped_at, freed_at, both_sent_cycles - both_start, cycle - flood_start));
    if (freed_at < 0)
      fail($sformatf("idle stream of thread %0d not freed within %0d cycles after the log overtook it", IDLE_TID,
                     RESUME_SPAN));
    if (10 * (both_sent_cycles - both_start) < 9 * (cycle - flood_start))
      fail($sformatf("bench: both channels sent in only %0d of %0d cycles while the log overtook stream I",
                     both_sent_cycles - both_start, cycle - flood_start));
    wait_lanes();
    wait_quiet(60);

    // Only stream I was freed, so a first use of its thread now finds no stream.
    expect_reg(REG_FREED, freed_before + 1, "streams freed while part 0 overtook stream I");
    push(0, idle_base[0] + 1, IDLE_TID, 1);
    wait_lanes();
    cycles(10);
    expect_reg(REG_USES_LOST, lost_before + 1, "first use of the freed stream's thread");
  endtask

  // REGPORT
  task automatic test_regport();
    logic [7:0]  unlisted[$] = '{8'h06, 8'h07, 8'h18, 8'h19, 8'h1F, 8'h20, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'h81,
                                 8'h82, 8'h83, 8'h84, 8'h88, 8'h8F, 8'hC0, 8'hFF};
    logic [31:0] value;
    boot();

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h1, "CTRL reset");
    expect_reg(REG_LEADER, 32'h0, "LEADER reset");
    expect_reg(REG_STATUS, 32'h1, "STATUS after the clear pass");
    expect_reg(REG_BIST_CTRL, 32'h0, "BIST_CTRL reads 0");
    expect_reg(REG_BIST_STATUS, 32'h0, "BIST_STATUS reset");
    for (int address = REG_ACCEPTED; address <= REG_FREED; address++)
      expect_reg(8'(address), 32'h0, "statistics reset");

    // unlisted numbers
    foreach (unlisted[i])
      expect_reg(unlisted[i], 32'h0, "unlisted register");
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i])
      expect_reg(unlisted[i], 32'h0, "unlisted register after a write");
    expect_reg(REG_CTRL, 32'h1, "CTRL after unlisted writes");
    expect_reg(REG_LEADER, 32'h0, "LEADER after unlisted writes");
    expect_reg(REG_BIST_STATUS, 32'h0, "BIST_STATUS after unlisted writes");
    if (miss0_ready !== 1'b1)
      fail("a write to an unlisted register closed the intake");

    // read-write fields
    reg_write(REG_CTRL, 32'h0);
    model.enable = 0;
    expect_reg(REG_CTRL, 32'h0, "CTRL written 0");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 32'h0, "CTRL written with bit 0 clear");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    model.enable = 1;
    expect_reg(REG_CTRL, 32'h1, "CTRL written all ones");
    reg_write(REG_LEADER, 32'hFFFF_FFFF);
    model.restart(7, 7, 1);
    expect_reg(REG_LEADER, 32'h0000_0177, "LEADER written all ones");
    reg_write(REG_LEADER, 32'h0000_0152);
    model.restart(2, 5, 1);
    expect_reg(REG_LEADER, 32'h0000_0152, "LEADER fields");
    set_leader(0, 0, 0);
    expect_reg(REG_LEADER, 32'h0, "LEADER written 0");

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    for (int address = REG_ACCEPTED; address <= REG_FREED; address++)
      reg_write(8'(address), 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_STATUS, 32'h1, "STATUS after a write");
    expect_reg(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    for (int address = REG_ACCEPTED; address <= REG_FREED; address++)
      expect_reg(8'(address), 32'h0, "statistics after a write");
    reg_write(REG_BIST_CTRL, 32'hFFFF_FFFE);
    cycles(20);
    if (miss0_ready !== 1'b1)
      fail("BIST_CTRL written with bit 0 clear started BIST");

    // request held after the acknowledge
    for (int hold = 0; hold < 6; hold++) begin
      reg_read(REG_ID, value, hold);
      if (value !== ID_VALUE)
        fail($sformatf("ID read with the request held %0d cycles gave %h", hold, value));
    end

    // CTRL.enable
    leader_record(0, line_at(8'h31, 1, 0), 8'hFF);
    leader_record(0, line_at(8'h31, 1, 16), 8'hFF);
    leader_record(0, line_at(8'h31, 1, 32), 8'hFF);
    flush_filter();
    wait_quiet(80);
    reg_write(REG_CTRL, 32'h0);
    model.enable = 0;
    trailer_miss(1, line_at(8'h31, 1, 0));
    wait_quiet(40);
    reg_write(REG_CTRL, 32'h1);
    model.enable = 1;
    model.uncontended = 1;
    trailer_miss(1, line_at(8'h31, 1, 16));
    wait_quiet(40);
    model.check_quiet("start after enable");
    check_stats("regport", 1);
    replay_order();
    check_stats("regport, replay order", 1);

    // credit error flags
    u_rx0.inject_extra = 1;
    cycles(20);
    expect_reg(REG_STATUS, 32'h5, "STATUS after an extra credit on channel 0", 32'hF);
    u_rx1.inject_extra = 1;
    cycles(20);
    expect_reg(REG_STATUS, 32'hD, "STATUS after an extra credit on channel 1", 32'hF);
    $display("FIGURE register_response_ns %.1f", u_reg.worst_response);
  endtask

  // REPLAY ORDER
  // Receiver 1 keeps its entries. After the credits of channel 1 are used, three starts leave a
  // two-line record p + 1 waiting in lane 1, which then has one free entry, so every replay record
  // takes lane 0, and channel 0 shows the order in which records are read.
  // While CTRL.enable is 0, first uses make chosen streams runnable. When it returns to 1 they must
  // be read round-robin from the context after the last one read, which is context 8 (thread 1),
  // read alone before each round. The second round has five streams, more than lane 0 takes at
  // once, so a read also waits for room.
  localparam int ORDER_STREAMS = 6;

  logic [39:0] order_base[ORDER_STREAMS];

  // first uses of lines sent in the stream's page, down to 7 lines ahead
  task automatic make_runnable(int tid, int index);
    ipf_stream   stream;
    logic [39:0] lines[$];
    stream = null;
    foreach (model.slots[c])
      if (model.slots[c] != null && model.slots[c].valid && model.slots[c].tid == tid && model.slots[c].has_page
          && model.slots[c].page == page_tag(order_base[index]))
        stream = model.slots[c];
    if (stream == null) begin
      fail($sformatf("bench: no stream of thread %0d in the page of %h", tid, order_base[index]));
      return;
    end
    foreach (unused_line[key])
      if (key[42:40] == 3'(tid) && page_tag(key[39:0]) == stream.page
          && lines.size() < stream.distance - DIST_RESUME + 1)
        lines.push_back(key[39:0]);
    if (lines.size() != stream.distance - DIST_RESUME + 1)
      fail($sformatf("bench: thread %0d has %0d unused lines in the page of %h, %0d wanted", tid, lines.size(),
                     order_base[index], stream.distance - DIST_RESUME + 1));
    use_lines(tid, lines, 0);
  endtask

  task automatic check_order(int from, int expected[$], string where);
    int seen[$];
    bit taken[int];
    foreach (sent_log[i])
      if (i >= from && sent_log[i].channel == 0)
        for (int k = 0; k < ORDER_STREAMS; k++)
          if (sent_log[i].line[39:6] == order_base[k][39:6] && !taken.exists(k)) begin
            seen.push_back(k);
            taken[k] = 1;
          end
    if (seen.size() != expected.size())
      fail($sformatf("%s: streams %p read on channel 0, expected %p", where, seen, expected));
    else
      foreach (seen[i])
        if (seen[i] != expected[i]) begin
          fail($sformatf("%s: stream %0d read in place %0d, expected stream %0d", where, seen[i], i, expected[i]));
          break;
        end
  endtask

  task automatic enable_round(int expected[$], string where);
    int from;
    cycles(300);
    from = sent_log.size();
    model.enable = 1;
    reg_write(REG_CTRL, 32'h1);
    wait_quiet(40);
    check_order(from, expected, where);
  endtask

  task automatic replay_order();
    int stream_tid[ORDER_STREAMS] = '{1, 2, 2, 3, 5, 6};     // contexts 8, 16, 17, 24, 40, 48
    int log_group[ORDER_STREAMS] = '{1, 5, 0, 2, 3, 4};
    int records[ORDER_STREAMS] = '{6, 2, 6, 6, 6, 6};
    bit short_second[ORDER_STREAMS] = '{0, 0, 1, 1, 1, 0};   // record p + 1 holds two lines
    int open_order[ORDER_STREAMS] = '{5, 0, 1, 2, 3, 4};
    set_leader(0, 0, 0);
    model.uncontended = 0;
    for (int g = 0; g < ORDER_STREAMS; g++)
      for (int i = 0; i < ORDER_STREAMS; i++)
        if (log_group[i] == g)
          for (int r = 0; r < records[i]; r++)
            leader_record(0, line_at(8'h32, 1 + g, 9 * r), (r == 1 && short_second[i]) ? 8'h01 : 8'hFF, 0);
    foreach (order_base[i])
      order_base[i] = line_at(8'h32, 1 + log_group[i], 0);
    flush_filter();
    wait_quiet(80);

    // Thread 2 opens slot 0 at the last group and then slot 1 at the first. The second miss
    // recovers slot 0, which has no record left to read and waits.
    foreach (open_order[n]) begin
      if (n == 2)
        u_rx1.hold = 1;
      trailer_miss(stream_tid[open_order[n]], order_base[open_order[n]]);
      wait_quiet(30);
    end

    // round 1: contexts 24 and 40
    make_runnable(1, 0);
    wait_quiet(40);
    reg_write(REG_CTRL, 32'h0);
    model.enable = 0;
    make_runnable(3, 3);
    make_runnable(5, 4);
    enable_round('{3, 4}, "replay order, two streams");

    // round 2: contexts 17, 24, 40, 48 and 8
    make_runnable(1, 0);
    wait_quiet(40);
    reg_write(REG_CTRL, 32'h0);
    model.enable = 0;
    foreach (stream_tid[i])
      if (i != 1)
        make_runnable(stream_tid[i], i);
    enable_round('{2, 3, 4, 5, 0}, "replay order, five streams");

    u_rx1.hold = 0;
    cycles(20);
    wait_quiet(60);
    model.check_quiet("replay order");
  endtask

  // RESETS
  task automatic test_resets();
    logic [39:0] chain[30];
    logic [39:0] waiting_line;
    logic [31:0] value;
    bit          leader_read_done;
    boot();
    set_leader(2, 0, 0);
    for (int r = 0; r < 30; r++) begin
      chain[r] = line_at(8'h71, 1 + r / 4, (r % 4) * 16);
      leader_record(2, chain[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    respond[1] = 1;
    use_delay = 3;
    trailer_miss(1, chain[0]);
    cycles(25);

    // receiver queues fill
    u_rx0.hold = 1;
    u_rx1.hold = 1;
    cycles(30);
    if (u_rx0.occupancy + u_rx1.occupancy < 12)
      note($sformatf("receiver queues hold %0d and %0d entries at the core reset", u_rx0.occupancy, u_rx1.occupancy));

    // core reset alone
    // A leader miss waits at the west port and a read waits at the register port.
    respond[1] = 0;
    fork
      core_reset(6);
    join_none
    wait (core_closed && core_reset_edges >= 4);
    waiting_line = line_at(8'h72, 1, 0);
    push(0, waiting_line, 0);
    u_reg.bound_check = 0;
    leader_read_done = 0;
    fork
      begin
        logic [31:0] leader_value;
        reg_read(REG_LEADER, leader_value);
        leader_read_done = 1;
        if (leader_value !== 32'h0)
          fail($sformatf("LEADER read across the core reset gave %h, the reset value is 0", leader_value));
      end
    join_none
    wait (core_rst_n === 1'b1);
    wait (leader_read_done);
    u_reg.bound_check = 1;
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("STATUS.clear_done is 1 during the clear pass (STATUS %h)", value));
    wait_open();
    cycles(1);
    if (model.st_accepted != 1 || lane_q0.size() != 0)
      fail($sformatf("the record waiting at the port was not accepted in the first open cycle (%0d accepted, %0d queued)",
                     model.st_accepted, lane_q0.size()));

    // receiver queues drain later (R7)
    cycles(10);
    u_rx0.hold = 0;
    u_rx1.hold = 0;
    wait_quiet(100);
    expect_reg(REG_LEADER, 32'h0, "LEADER after the core reset");

    // traffic, then a reset with free receivers
    for (int r = 0; r < 10; r++)
      leader_record(0, line_at(8'h73, 1 + r / 4, (r % 4) * 16), 8'hFF, 0);
    flush_filter();
    wait_quiet(80);
    respond[1] = 1;
    trailer_miss(1, line_at(8'h73, 1, 0));
    wait_quiet(60);
    model.check_quiet("traffic after the core reset");
    check_stats("after the first core reset", 1);
    respond[1] = 0;
    credit_restart_idle();
    credit_restart_receiver_first();
    lane_room();
    one_channel_stalled();
    check_stats("after the stalled channels", 1);
    core_reset_in_traffic();

    // register-port reset alone
    set_leader(0, 3, 1);
    for (int r = 0; r < 20; r++)
      leader_record(0, line_at(8'h74, 1 + r / 4, (r % 4) * 16), 8'hFF, 0);
    flush_filter();
    wait_quiet(80);
    respond[1] = 1;
    trailer_miss(1, line_at(8'h74, 1, 0));
    cycles(10);
    u_reg.raise(0, REG_ID, 32'h0);
    repeat (2)
      @(negedge reg_clk);
    reg_reset(4);
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the port reset gave %h", value));
    expect_reg(REG_LEADER, 32'h0000_0130, "LEADER kept through the port reset");
    reg_reset_with_ack();
    wait_quiet(60);
    respond[1] = 0;
    model.check_quiet("traffic across the port reset");
    check_stats("after the port reset", 1);
    scan_mode_pins_high();
    check_stats("after test mode", 1);
  endtask

  // STARTS AGAINST FULL LANES
  // Both receivers keep their entries. Thread 1's start uses the last credits of both channels, and
  // the starts of threads 2 to 5 then stay in the lanes, one record in each lane apiece, which
  // fills both lanes. A start of thread 6 at the newest record finds no free entry and is dropped.
  task automatic lane_room();
    logic [39:0] pair_line[5];
    logic [39:0] newest;
    logic [31:0] drops_before;
    int          from;
    set_leader(0, 0, 0);
    for (int k = 0; k < 5; k++) begin
      pair_line[k] = line_at(8'h7A, 1 + k, 0);
      for (int r = 0; r < 3; r++)
        leader_record(0, pair_line[k] + 9 * r, 8'hFF, 0);
    end
    newest = line_at(8'h7B, 1, 0);
    leader_record(0, newest, 8'hFF, 0);
    flush_filter();
    wait_quiet(80);
    if (u_rx0.held_credits != 8 || u_rx1.held_credits != 8)
      fail($sformatf("bench: the block holds %0d and %0d credits before the lanes fill", u_rx0.held_credits,
                     u_rx1.held_credits));

    u_rx0.hold = 1;
    u_rx1.hold = 1;
    model.credit_starved = 1;
    from = sent_log.size();
    for (int k = 0; k < 5; k++) begin
      trailer_miss(1 + k, pair_line[k]);
      wait_quiet(20);
    end
    if (sent_log.size() - from != 2 * START_LINES)
      fail($sformatf("bench: %0d requests went out into the held receivers, expected %0d", sent_log.size() - from,
                     2 * START_LINES));
    reg_read(REG_START_DROPS, drops_before);
    model.room_drop = '{1};
    trailer_miss(6, newest);
    wait_quiet(20);
    if (model.room_drop.size() != 0)
      fail("bench: the miss at the newest record did not hit");
    expect_reg(REG_START_DROPS, drops_before + 1, "start at the newest record with both lanes full");

    u_rx0.hold = 0;
    u_rx1.hold = 0;
    cycles(20);
    wait_quiet(60);
    model.credit_starved = 0;
    model.check_quiet("starts against full lanes");
  endtask

  // ONE CHANNEL STALLED
  // Receiver 1 keeps its entries. Thread 1's start uses channel 1's last credits, and the starts
  // of threads 2 to 4 then leave their record p + 1 waiting on channel 1 while their record p
  // goes out on channel 0. Channel 0 sends 24 lines meanwhile, so the duplicate filter's write
  // pointer passes every entry while a line waits. Every line must go out once receiver 1 frees.
  task automatic one_channel_stalled();
    logic [39:0] pair_line[4];
    int          sent[2];
    int          from;
    set_leader(0, 0, 0);
    for (int k = 0; k < 4; k++) begin
      pair_line[k] = line_at(8'h7C, 1 + k, 0);
      for (int r = 0; r < 3; r++)
        leader_record(0, pair_line[k] + 9 * r, 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);

    u_rx1.hold = 1;
    from = sent_log.size();
    for (int k = 0; k < 4; k++) begin
      trailer_miss(1 + k, pair_line[k]);
      wait_quiet(20);
    end
    sent = '{0, 0};
    for (int i = from; i < sent_log.size(); i++)
      sent[sent_log[i].channel]++;
    if (sent[0] != 4 * START_LINES || sent[1] != START_LINES)
      fail($sformatf("bench: channels sent %0d and %0d lines with receiver 1 held, expected %0d and %0d", sent[0],
                     sent[1], 4 * START_LINES, START_LINES));
    u_rx1.hold = 0;
    cycles(20);
    wait_quiet(60);
    model.check_quiet("one channel stalled");
  endtask

  // TEST MODE WITH THE RESET PINS HIGH
  // scan_mode hands both resets to their pins. With the pins high the block runs on: the ports stay
  // open, a stream starts and the register port answers.
  task automatic scan_mode_pins_high();
    logic [39:0] chain[4];
    logic [31:0] value;
    set_leader(0, 0, 0);
    for (int r = 0; r < 4; r++) begin
      chain[r] = line_at(8'h7D, 1, 9 * r);
      leader_record(0, chain[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    @(negedge core_clk);
    scan_mode = 1'b1;
    cycles(4);
    if (core_outputs() !== 6'b110011)
      fail($sformatf("core outputs ready %b%b valid %b%b credit_ready %b%b with scan_mode high and the reset pins high",
                     miss0_ready, miss1_ready, pf0_valid, pf1_valid, pf0_credit_ready, pf1_credit_ready));
    trailer_miss(1, chain[0]);
    wait_quiet(40);
    model.check_quiet("start with scan_mode high");
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read with scan_mode high gave %h", value));
    @(negedge core_clk);
    scan_mode = 1'b0;
    cycles(4);
  endtask

  // CORE RESET IN MID-TRAFFIC (S4)
  // The pin falls between edges while both channels send, leader misses fill lane 0 every cycle
  // and the receivers keep freeing entries. The core outputs are sampled 20 ps before and after
  // every core_clk edge and in mid-cycle. They change only at edges and are low after the second.
  localparam real NEAR_EDGE = 0.02;  // ns

  function automatic logic [5:0] core_outputs();
    return {miss0_ready, miss1_ready, pf0_valid, pf1_valid, pf0_credit_ready, pf1_credit_ready};
  endfunction

  task automatic core_reset_in_traffic();
    logic [39:0] chain[16];
    int          waited;
    set_leader(0, 0, 0);
    for (int r = 0; r < 16; r++) begin
      chain[r] = line_at(8'h78, 1 + r / 4, (r % 4) * 16);
      leader_record(0, chain[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    respond[1] = 1;
    respond[2] = 1;
    use_delay = 2;
    trailer_miss(1, chain[0]);
    trailer_miss(2, chain[8]);
    for (int page = 1; page <= 4; page++)
      for (int offset = 0; offset < 63; offset++)
        push(0, line_at(8'h79, page, offset), 0);
    cycles(30);
    waited = 0;
    while (!(pf0_valid === 1'b1 && pf1_valid === 1'b1) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200)
      fail("bench: both channels never sent in one cycle before the reset");
    fork
      core_reset(5);
      sample_core_reset();
    join
    wait_open();
    wait_lanes();
    wait_quiet(60);
    respond[1] = 0;
    respond[2] = 0;
    model.check_quiet("after a core reset in mid-traffic");
    check_stats("after a core reset in mid-traffic", 1);
  endtask

  // Starts at the edge before the one after which core_reset lowers the pin.
  task automatic sample_core_reset();
    logic [5:0] previous;
    logic [5:0] value;
    bit         sending;
    string      seen;
    @(posedge core_clk);
    #(NEAR_EDGE);
    previous = core_outputs();
    #(core_period * 0.2);
    compare_core_outputs(previous, "before the pin fell");
    #(core_period * 0.2);
    if (core_rst_n !== 1'b0)
      fail("bench: core_rst_n did not fall 0.3 periods after the edge");
    compare_core_outputs(previous, "just after the pin fell");
    sending = previous[3:2] != 2'b00;
    seen = $sformatf("%b", previous);
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(negedge core_clk);
      #(NEAR_EDGE);
      compare_core_outputs(previous, $sformatf("in mid-cycle before edge %0d", edge_index));
      #(core_period / 2.0 - 2.0 * NEAR_EDGE);
      compare_core_outputs(previous, $sformatf("just before edge %0d", edge_index));
      if (edge_index == 2 && previous[3:2] != 2'b00)
        sending = 1;
      @(posedge core_clk);
      #(NEAR_EDGE);
      value = core_outputs();
      if (edge_index >= 2 && value !== 6'b0)
        fail($sformatf("core outputs ready %b%b valid %b%b credit_ready %b%b just after edge %0d of the core reset",
                       value[5], value[4], value[3], value[2], value[1], value[0], edge_index));
      previous = value;
      seen = {seen, $sformatf(" %b", value)};
    end
    note($sformatf("core outputs ready, valid, credit_ready as the pin fell and after edges 1 to 4: %s", seen));
    if (!sending)
      fail("bench: no request was being sent as the core reset began");
  endtask

  function automatic void compare_core_outputs(logic [5:0] previous, string where);
    logic [5:0] value;
    value = core_outputs();
    if (value !== previous)
      fail($sformatf("core outputs changed from %b to %b between core_clk edges, %s", previous, value, where));
  endfunction

  // PORT RESET WITH THE ACKNOWLEDGE HIGH (S4)
  // A read is acknowledged and its request still high when reg_rst_n falls between reg_clk edges.
  // reg_ack is sampled as the core outputs are, and must be low after the second edge.
  task automatic reg_reset_with_ack();
    logic [31:0] value;
    int          waited;
    u_reg.raise(0, REG_STATUS, 32'h0);
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 20) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("bench: the read was not acknowledged before the port reset");
    fork
      reg_reset(4);
      sample_reg_reset();
    join
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after a port reset with the acknowledge high gave %h", value));
  endtask

  task automatic sample_reg_reset();
    logic  previous;
    logic  value;
    string seen;
    @(posedge reg_clk);
    #(NEAR_EDGE);
    previous = reg_ack;
    if (previous !== 1'b1)
      fail("bench: reg_ack was low at the edge before the port reset");
    #(reg_period * 0.2);
    compare_reg_ack(previous, "before the pin fell");
    #(reg_period * 0.2);
    if (reg_rst_n !== 1'b0)
      fail("bench: reg_rst_n did not fall 0.3 periods after the edge");
    compare_reg_ack(previous, "just after the pin fell");
    seen = $sformatf("%b", previous);
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(negedge reg_clk);
      #(NEAR_EDGE);
      compare_reg_ack(previous, $sformatf("in mid-cycle before edge %0d", edge_index));
      #(reg_period / 2.0 - 2.0 * NEAR_EDGE);
      compare_reg_ack(previous, $sformatf("just before edge %0d", edge_index));
      @(posedge reg_clk);
      #(NEAR_EDGE);
      value = reg_ack;
      if (edge_index >= 2 && value !== 1'b0)
        fail($sformatf("reg_ack is %b just after edge %0d of the port reset", value, edge_index));
      previous = value;
      seen = {seen, $sformatf(" %b", value)};
    end
    note($sformatf("reg_ack as the pin fell and after edges 1 to 3: %s", seen));
  endtask

  function automatic void compare_reg_ack(logic previous, string where);
    if (reg_ack !== previous)
      fail($sformatf("reg_ack changed from %b to %b between reg_clk edges, %s", previous, reg_ack, where));
  endfunction

  // CREDITS AFTER A CORE RESET WITH AN IDLE RECEIVER (S1)
  // Both receivers are idle with 8 free entries, so the block holds all 8 credits of each
  // channel. Only the core reset is pulsed. After it each receiver returns exactly 8 credits.
  task automatic credit_restart_idle();
    int returned[2];
    wait_quiet(40);
    if (u_rx0.occupancy != 0 || u_rx1.occupancy != 0 || u_rx0.held_credits != 8 || u_rx1.held_credits != 8)
      fail($sformatf("bench: receivers hold %0d and %0d entries and %0d and %0d credits before the reset",
                     u_rx0.occupancy, u_rx1.occupancy, u_rx0.held_credits, u_rx1.held_credits));
    returned = '{u_rx0.returned, u_rx1.returned};
    core_reset(3);
    wait_open();
    cycles(12);
    check_returned(returned, "core reset with idle receivers");
    expect_reg(REG_STATUS, 32'h1, "STATUS after a reset with every receiver entry free", 32'hF);
    exact_credits(8'h75, "core reset with idle receivers");
  endtask

  // RECEIVERS OUT OF THEIR RESET FIRST (S1)
  // The receivers are reset with the block while requests are queued, and leave their reset
  // while pfK_credit_ready is still low. Their 8 free entries wait for pfK_credit_ready.
  // Channel 0 also sends one pulse while it is low, which the block must ignore.
  task automatic credit_restart_receiver_first();
    logic [39:0] chain[12];
    int          returned[2];
    int          early[2];
    for (int r = 0; r < 12; r++) begin
      chain[r] = line_at(8'h76, 1 + r / 4, (r % 4) * 16);
      leader_record(0, chain[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    u_rx0.hold = 1;
    u_rx1.hold = 1;
    trailer_miss(1, chain[0]);
    cycles(40);
    note($sformatf("receiver queues hold %0d and %0d entries at the reset", u_rx0.occupancy, u_rx1.occupancy));

    fork
      core_reset(6);
    join_none
    wait (core_closed && core_reset_edges >= 2);
    u_rx0.in_reset = 1;
    u_rx1.in_reset = 1;
    cycles(3);
    u_rx0.in_reset = 0;
    u_rx1.in_reset = 0;
    u_rx0.hold = 0;
    u_rx1.hold = 0;
    returned = '{u_rx0.returned, u_rx1.returned};
    early = credit_early;
    u_rx0.stray = 1;
    wait (core_rst_n === 1'b1);
    cycles(100);
    if (pf0_credit_ready !== 1'b0 || u_rx0.pending != 8 || u_rx1.pending != 8)
      fail($sformatf("bench: receivers wait with %0d and %0d credits, credit_ready %b, expected 8 each in the clear pass",
                     u_rx0.pending, u_rx1.pending, pf0_credit_ready));
    wait_open();
    cycles(12);
    if (credit_early[0] - early[0] != 1 || credit_early[1] != early[1])
      fail($sformatf("credit pulses while pfK_credit_ready was low: %0d and %0d, expected 1 and 0",
                     credit_early[0] - early[0], credit_early[1] - early[1]));
    check_returned(returned, "receivers out of their reset first");
    exact_credits(8'h77, "receivers out of their reset first");
  endtask

  function automatic void check_returned(int returned_at_start[2], string where);
    if (u_rx0.returned - returned_at_start[0] != 8 || u_rx1.returned - returned_at_start[1] != 8)
      fail($sformatf("%s: receivers returned %0d and %0d credits after pfK_credit_ready rose, expected 8 each", where,
                     u_rx0.returned - returned_at_start[0], u_rx1.returned - returned_at_start[1]));
    if (u_rx0.held_credits != 8 || u_rx1.held_credits != 8)
      fail($sformatf("%s: the block holds %0d and %0d credits as the receivers count them, expected 8 each", where,
                     u_rx0.held_credits, u_rx1.held_credits));
  endfunction

  // The receivers keep every request queued while two stream starts want 16 lines on each
  // channel. Each channel must send exactly 8, one for each credit, and the rest once entries free.
  task automatic exact_credits(logic [7:0] region, string where);
    logic [39:0] chain[12];
    int          sent[2];
    int          from;
    for (int r = 0; r < 12; r++) begin
      chain[r] = line_at(region, 8 + r / 4, (r % 4) * 16);
      leader_record(0, chain[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);
    u_rx0.hold = 1;
    u_rx1.hold = 1;
    from = sent_log.size();
    trailer_miss(1, chain[0]);
    cycles(3);
    trailer_miss(2, chain[6]);
    cycles(100);
    sent = '{0, 0};
    for (int i = from; i < sent_log.size(); i++)
      sent[sent_log[i].channel]++;
    if (sent[0] != 8 || sent[1] != 8 || u_rx0.occupancy != 8 || u_rx1.occupancy != 8)
      fail($sformatf("%s: channels sent %0d and %0d requests into held receivers, expected exactly 8 each", where,
                     sent[0], sent[1]));
    u_rx0.hold = 0;
    u_rx1.hold = 0;
    from = sent_log.size();
    cycles(40);
    wait_quiet(40);
    sent = '{0, 0};
    for (int i = from; i < sent_log.size(); i++)
      sent[sent_log[i].channel]++;
    if (sent[0] != 8 || sent[1] != 8)
      fail($sformatf("%s: channels sent %0d and %0d requests after the receivers freed their entries, expected 8 each",
                     where, sent[0], sent[1]));
    model.check_quiet(where);
  endtask

  // MBIST
  // Instance of the macro whose result is BIST_STATUS.fail bit m (interface.rst, Memory BIST).
  function automatic string bist_macro_name(int m);
    if (m < 8)
      return $sformatf("u_hist_b%0d", m);
    if (m < 10)
      return $sformatf("u_idx_m%0d", m - 8);
    if (m == 10)
      return "u_ctx_a";
    return "u_ctx_b";
  endfunction

  function automatic void report_bist_macros(logic [11:0] failing);
    int passed;
    passed = 0;
    for (int m = 0; m < 12; m++) begin
      if (failing[m] === 1'b0) begin
        passed++;
        $display("MBIST %s PASS", bist_macro_name(m));
      end else begin
        $display("MBIST %s FAIL", bist_macro_name(m));
      end
    end
    $display("MBIST %0d of 12 macros pass", passed);
    $display("FIGURE mbist_macros_passed %0d", passed);
  endfunction

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] snapshot[int];
    boot();
    for (int r = 0; r < 6; r++)
      leader_record(0, line_at(8'hA1, 1 + r / 4, (r % 4) * 16), 8'hFF, 0);
    flush_filter();
    wait_quiet(80);
    model.uncontended = 1;
    trailer_miss(1, line_at(8'hA1, 1, 0));
    wait_quiet(40);
    model.check_quiet("traffic before BIST");
    read_stats();
    snapshot = stat_value;

    // clean run: one result line per macro instance, in the order of BIST_STATUS.fail
    run_bist(status, 1);
    report_bist_macros(status[13:2]);
    if (status[13:2] !== 12'h000)
      fail($sformatf("clean BIST reports failing macros %h", status[13:2]));
    cycles(20);
    expect_reg(REG_BIST_STATUS, 32'h2, "BIST_STATUS after a clean run");
    read_stats();
    foreach (snapshot[address])
      if (stat_value[address] !== snapshot[address])
        fail($sformatf("statistics register %h changed over BIST from %0d to %0d", address, snapshot[address],
                       stat_value[address]));

    // stuck bit in history bank 3
    ipf_fault_pkg::stuck_path = "u_hist_b3";
    ipf_fault_pkg::stuck_row = 17;
    ipf_fault_pkg::stuck_bit = 29;
    ipf_fault_pkg::stuck_value = 1'b1;
    run_bist(status, 0);
    ipf_fault_pkg::stuck_path = "";
    if (status[13:2] !== 12'h008)
      fail($sformatf("BIST with a stuck bit in history bank 3 reports failing macros %h, expected 008", status[13:2]));

    // traffic after BIST (R6)
    for (int r = 0; r < 12; r++)
      leader_record(0, line_at(8'hA2, 1 + r / 4, (r % 4) * 16), 8'hFF, 0);
    flush_filter();
    wait_quiet(80);
    respond[1] = 1;
    use_delay = 3;
    trailer_miss(1, line_at(8'hA2, 1, 0));
    wait_quiet(60);
    respond[1] = 0;
    model.check_quiet("traffic after BIST");
    expect_reg(REG_BIST_STATUS, 32'h22, "BIST_STATUS kept after traffic");
    check_stats("mbist", 1);
  endtask

  // WORKLOAD
  task automatic test_workload();
    localparam int FUNCTIONS = 64;
    localparam int CALLS = 60;
    localparam int TRAILERS = 4;
    logic [39:0] function_start[FUNCTIONS];
    int          function_length[FUNCTIONS];
    logic [39:0] path[$];
    int          cursor[8];
    int          start_cycle[8];
    longint      window_cycles;
    longint      window_accepted;
    longint      window_sent;
    longint      trailer_lines;
    longint      trailer_uses;
    int          turn;
    bit          running;
    boot();
    model.exact = 0;
    u_rx0.latency_min = 3;
    u_rx1.latency_min = 3;

    // program with a hot set
    for (int f = 0; f < FUNCTIONS; f++) begin
      function_start[f] = line_at(8'h81, 12'h100 + 2 * f, random(24));
      function_length[f] = 4 + random(37);
    end
    for (int c = 0; c < CALLS; c++) begin
      int f;
      f = (random(FUNCTIONS) * (1 + random(FUNCTIONS))) / FUNCTIONS;
      for (int i = 0; i < function_length[f]; i++)
        path.push_back(function_start[f] + i);
    end
    for (int t = 0; t < 8; t++) begin
      cursor[t] = 0;
      start_cycle[t] = t == 0 ? 0 : 150 + 200 * t;
    end
    window_cycles = cycle;
    window_accepted = accepted_total;
    window_sent = sent_total;
    trailer_lines = 0;
    trailer_uses = 0;
    turn = 0;

    // leader on lane 0, trailers on both
    running = 1;
    while (running) begin
      int elapsed;
      elapsed = cycle - window_cycles;
      if (lane_q0.size() == 0 && cursor[0] < path.size()) begin
        push(0, path[cursor[0]], 0);
        cursor[0]++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane == 0 ? lane_q0.size() > 0 : lane_q1.size() > 0)
          continue;
        for (int attempt = 0; attempt < TRAILERS; attempt++) begin
          int t;
          turn = (turn + 1) % TRAILERS;
          t = 1 + turn;
          if (elapsed < start_cycle[t] || cursor[t] >= path.size())
            continue;

          // another path now and then
          if (random(100) < 2)
            cursor[t] += 4 + random(12);
          if (cursor[t] >= path.size())
            continue;
          trailer_lines++;
          if (unused_line.exists({3'(t), path[cursor[t]]})) begin
            push(lane, path[cursor[t]], t, 1);
            trailer_uses++;
          end else
            push(lane, path[cursor[t]], t, 0);
          cursor[t]++;
          break;
        end
      end
      @(negedge core_clk);
      running = 0;
      for (int t = 0; t <= TRAILERS; t++)
        if (cursor[t] < path.size())
          running = 1;
      if (cycle - window_cycles > 6000)
        running = 0;
    end
    wait_lanes();
    window_accepted = accepted_total - window_accepted;
    window_sent = sent_total - window_sent;
    window_cycles = cycle - window_cycles;
    wait_quiet(60);
    check_stats("workload", 0);
    $display("FIGURE cycles %0d", window_cycles);
    $display("FIGURE workload_misses_per_cycle %.3f", real'(window_accepted) / real'(window_cycles));
    $display("FIGURE workload_prefetches_per_cycle %.3f", real'(window_sent) / real'(window_cycles));
    $display("FIGURE workload_trailer_coverage_pct %.1f", 100.0 * real'(trailer_uses) / real'(trailer_lines));
    $display("FIGURE workload_drops_filter %0d", stat_value[REG_FILTERED]);
    $display("FIGURE workload_drops_log %0d", stat_value[REG_LOG_DROPS]);
    $display("FIGURE workload_drops_lookup %0d", stat_value[REG_LOOKUP_DROPS]);
    $display("FIGURE workload_drops_insert %0d", stat_value[REG_INSERT_DROPS]);
    $display("FIGURE workload_drops_start %0d", stat_value[REG_START_DROPS]);
    $display("FIGURE workload_start_fails %0d", stat_value[REG_START_FAILS]);
    $display("FIGURE workload_starts %0d", stat_value[REG_STARTS]);
    $display("FIGURE workload_drops_duplicate %0d", stat_value[REG_DUPLICATES]);
    $display("FIGURE workload_uses %0d", stat_value[REG_USES]);
    $display("FIGURE workload_uses_lost %0d", stat_value[REG_USES_LOST]);
    $display("FIGURE workload_freed %0d", stat_value[REG_FREED]);
  endtask

  // VIRUS
  // Leader 0 logs the even records and leader 1 the odd ones. An odd record's line is the complement of the even
  // record before it, so lane 0 flips nearly every address bit in every cycle.
  localparam int VIRUS_LEADER1 = 6;

  function automatic logic [39:0] virus_line(int record);
    logic [33:0] upper;
    upper = {8'h55 ^ 8'(record >> 1), 26'(record >> 1) * 26'h2AA_AAAB + 26'h155_5555};
    return record % 2 ? {~upper, 6'b01_0111} : {upper, 6'b10_1000};
  endfunction

  function automatic int bits_apart(logic [39:0] a, logic [39:0] b);
    return $countones(a ^ b);
  endfunction

  task automatic test_virus();
    localparam int HISTORY = 400;
    localparam int WINDOW = 1000;
    localparam int WARM_UP = 60;
    localparam int USE_CHOICE = 8;
    logic [7:0]  footprint[4] = '{8'hFF, 8'h7F, 8'hFE, 8'hDF};
    logic [39:0] use_fifo[$];
    int          record_of[logic [39:0]];
    logic [39:0] lines[$];
    logic [39:0] leader_lines[2][$];
    int          next_record[2];
    logic [39:0] last_line1;
    int          demand;
    int          used_sends;
    int          trailer;
    longint      window_accepted;
    longint      window_sent;
    int          window_cycle;
    int          window_both;
    boot();
    set_leader(0, VIRUS_LEADER1, 1);
    model.exact = 0;
    u_rx0.latency_min = 1;
    u_rx1.latency_min = 1;

    // dense history in both log parts
    for (int r = 0; r < HISTORY; r++) begin
      lines_of_record(virus_line(r), footprint[(r >> 1) % 4], lines);
      record_of[virus_line(r)] = r;
      foreach (lines[i])
        push(r % 2, lines[i], r % 2 ? VIRUS_LEADER1 : 0);
      lines.delete();
    end
    wait_lanes();
    flush_filter();
    wait_quiet(80);

    // four trailers, two in each part
    for (int t = 1; t <= 4; t++)
      push(t % 2, virus_line((t - 1) * 100 + (t - 1) % 2), t);
    wait_lanes();
    next_record[0] = HISTORY;
    next_record[1] = HISTORY + 1;
    demand = 0;
    last_line1 = '0;
    used_sends = sent_log.size();
    window_cycle = -1;
    window_accepted = 0;
    window_sent = 0;
    window_both = 0;

    for (int c = 0; c < WARM_UP + WINDOW + 10; c++) begin
      if (c == WARM_UP) begin
        window_accepted = accepted_total;
        window_sent = sent_total;
        window_both = both_sent_cycles;
        window_cycle = cycle;
      end
      if (c == WARM_UP + WINDOW) begin
        window_accepted = accepted_total - window_accepted;
        window_sent = sent_total - window_sent;
        window_both = both_sent_cycles - window_both;
        window_cycle = cycle - window_cycle;
      end
      for (int i = used_sends; i < sent_log.size(); i++)
        use_fifo.push_back(sent_log[i].line);
      used_sends = sent_log.size();

      // new leader records, the two leaders in turn
      if (lane_q0.size() == 0) begin
        int part;
        part = c % 2;
        if (leader_lines[part].size() == 0) begin
          lines_of_record(virus_line(next_record[part]), footprint[(next_record[part] >> 1) % 4], leader_lines[part]);
          record_of[virus_line(next_record[part])] = next_record[part];
          next_record[part] += 2;
        end
        push(0, leader_lines[part].pop_front(), part ? VIRUS_LEADER1 : 0);
      end

      // demand misses, resyncs and uses
      if (lane_q1.size() == 0) begin
        logic [39:0] line1;
        trailer = 1 + (c / 4) % 4;
        if (c % 64 == 32) begin
          int record;
          record = (trailer - 1) % 2;
          for (int i = sent_log.size() - 1; i >= 0 && i >= sent_log.size() - 64; i--)
            if (sent_log[i].tid == trailer) begin
              for (int back = 0; back < 9; back++)
                if (record_of.exists(sent_log[i].line - back)) begin
                  record = record_of[sent_log[i].line - back];
                  break;
                end
              break;
            end
          line1 = virus_line(record + 6);
          push(1, line1, trailer);
        end else if (c % 4 == 0 || use_fifo.size() == 0) begin
          // Offset 62 is never a record line, so a demand miss never hits the index.
          demand++;
          line1 = {~last_line1[39:6] ^ 34'(demand), 6'd62};
          push(1, line1, trailer);
        end else begin
          int use_tid;
          int pick;
          pick = use_fifo.size() - 1;
          for (int i = use_fifo.size() - 2; i >= 0 && i >= use_fifo.size() - USE_CHOICE; i--)
            if (bits_apart(use_fifo[i], last_line1) > bits_apart(use_fifo[pick], last_line1))
              pick = i;
          line1 = use_fifo[pick];
          use_fifo.delete(pick);
          use_tid = 1;
          for (int i = sent_log.size() - 1; i >= 0 && i >= sent_log.size() - 256; i--)
            if (sent_log[i].line == line1) begin
              use_tid = sent_log[i].tid;
              break;
            end
          push(1, line1, use_tid, 1);
        end
        last_line1 = line1;
      end
      @(negedge core_clk);
    end
    wait_lanes();
    wait_quiet(60);
    check_stats("virus", 0);
    $display("NOTE virus window: %0d cycles, %0d records accepted, %0d requests, both channels in %0d cycles",
             window_cycle, window_accepted, window_sent, window_both);
    $display("FIGURE misses_per_cycle %.3f", real'(window_accepted) / real'(window_cycle));
    $display("FIGURE prefetches_per_cycle %.3f", real'(window_sent) / real'(window_cycle));
  endtask

  // RANDOM
  task automatic test_random();
    int          leader0;
    int          leader1;
    bit          leader1_en;
    logic [39:0] walk[2];
    logic [39:0] bases[$];
    boot();
    model.exact = 0;
    leader0 = random(7);
    leader1 = (leader0 + 1 + random(6)) % 7;
    leader1_en = random(2);
    set_leader(leader0, leader1, leader1_en);
    u_rx0.latency_min = 1 + random(4);
    u_rx0.latency_span = random(9);
    u_rx1.latency_min = 1 + random(4);
    u_rx1.latency_span = random(9);
    use_delay = 2 + random(7);
    use_jitter = random(5);
    for (int t = 0; t < 8; t++)
      respond[t] = !model.is_leader(t) && t != FLUSH_TID;
    walk[0] = line_at(8'hB1, 1 + random(1000), random(64));
    walk[1] = line_at(8'hB2, 1 + random(1000), random(64));

    for (int c = 0; c < 2500; c++) begin
      // control events at fixed points
      if (c == 550 || c == 650) begin
        automatic logic [31:0] enable_value = c == 650;
        fork
          reg_write(REG_CTRL, enable_value);
        join_none
      end
      if (c == 900)
        u_rx0.hold = 1;
      if (c == 940)
        u_rx0.hold = 0;
      if (c == 1000)
        u_rx1.hold = 1;
      if (c == 1060)
        u_rx1.hold = 0;
      if (c == 1500) begin
        wait_lanes();
        foreach (respond[t])
          respond[t] = 0;
        leader0 = random(7);
        leader1 = (leader0 + 1 + random(6)) % 7;
        leader1_en = random(2);
        set_leader(leader0, leader1, leader1_en);
        for (int t = 0; t < 8; t++)
          respond[t] = !model.is_leader(t) && t != FLUSH_TID;
      end
      if (c == 2000) begin
        core_reset(3 + random(4));
        wait_open();
        set_leader(leader0, leader1, leader1_en);
      end

      for (int lane = 0; lane < 2; lane++) begin
        int choice;
        int leader_index;
        int tid;
        if (lane == 0 ? lane_q0.size() > 0 : lane_q1.size() > 0)
          continue;
        choice = random(100);
        if (choice < 40) begin
          leader_index = leader1_en ? random(2) : 0;
          if (random(100) < 15) begin
            walk[leader_index] = line_at(8'hB1 + leader_index, 1 + random(1000), random(64));
            bases.push_back(walk[leader_index]);
          end else
            walk[leader_index] += 1 + random(3);
          push(lane, walk[leader_index], leader_index == 0 ? leader0 : leader1);
        end else if (choice < 60) begin
          do
            tid = random(7);
          while (model.is_leader(tid));
          if (bases.size() > 0 && random(100) < 70)
            push(lane, bases[random(bases.size())], tid);
          else
            push(lane, line_at(8'hB7, 1 + random(100000), random(64)), tid);
        end else if (choice < 65) begin
          tid = random(8);
          push(lane, line_at(8'hB8, 1 + random(100000), random(64)), tid, 1);
        end else if (choice < 67 && bases.size() > 0) begin
          do
            tid = random(7);
          while (model.is_leader(tid));
          push(0, bases[random(bases.size())], tid);
          push(1, bases[random(bases.size())], tid);
        end
      end
      if (c % 500 == 250)
        fork
          begin
            logic [31:0] accepted_now;
            longint      accepted_before;
            accepted_before = model.st_accepted;
            reg_read(REG_ACCEPTED, accepted_now);
            if (accepted_now < accepted_before || accepted_now > model.st_accepted)
              fail($sformatf("STAT_ACCEPTED read %0d mid-run, the count was %0d to %0d during the access",
                             accepted_now, accepted_before, model.st_accepted));

            // The value is taken at the access, and the acknowledge crosses a two-flop synchroniser
            // on reg_clk after it, so the access is at least two reg_clk periods before reg_ack rose.
            if (accepted_now > accepted_by(u_reg.ack_time - 2.0 * reg_period))
              fail($sformatf("STAT_ACCEPTED read %0d mid-run, over the %0d records accepted two reg_clk periods before reg_ack rose",
                             accepted_now, accepted_by(u_reg.ack_time - 2.0 * reg_period)));
          end
        join_none
      @(negedge core_clk);
    end
    wait_lanes();
    foreach (respond[t])
      respond[t] = 0;
    wait_quiet(80);
    check_stats($sformatf("random seed %0d", seed), 0);
  endtask
