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
    int          target_slot[2] = '{5, 6};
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
      if (stream == null || !stream.valid || !stream.has_page || !stream.stopped) begin
        fail($sformatf("bench: thread %0d slot %0d is not a stopped stream", target_tid[i], target_slot[i]));
        continue;
      end
      lines.delete();
      foreach (unused_line[key])
        if (key[42:40] == 3'(target_tid[i]) && page_tag(key[39:0]) == stream.page
            && lines.size() < stream.outstanding - DIST_RESUME)
          lines.push_back(key[39:0]);
      if (lines.size() != stream.outstanding - DIST_RESUME)
        fail($sformatf("bench: thread %0d slot %0d has %0d unused lines in its page, %0d wanted", target_tid[i],
                       target_slot[i], lines.size(), stream.outstanding - DIST_RESUME));
      use_lines(target_tid[i], lines, i);
      wait_quiet(40);
      if (stream.outstanding != DIST_RESUME)
        fail($sformatf("bench: thread %0d slot %0d stands at %0d lines, not %0d", target_tid[i], target_slot[i],
                       stream.outstanding, DIST_RESUME));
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
    // The duplicates leave thread 1's stream at 0 lines ahead, so it sends the third record and
    // 7 lines of the fourth, up to 16 lines ahead.
    if (sent_dup != DIST_LIMIT || sent_target != 0)
      fail($sformatf("after a start of duplicates thread 1 sent %0d lines and other threads %0d, expected %0d and 0",
                     sent_dup, sent_target, DIST_LIMIT));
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
  // so its first request is the own line of the next record of the same log part. A stream runs to
  // 16 lines ahead, so the first trial of a part reaches record 5 at most, and the second trial of
  // the part starts at record 6.
  task automatic two_leader_latency();
    localparam int RECORDS = 9;
    logic [7:0]  footprint[2][RECORDS] = '{'{8'h00, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h3C, 8'h00, 8'h00, 8'h00},
                                           '{8'h00, 8'h81, 8'hFF, 8'h00, 8'h00, 8'hFF, 8'h00, 8'h00, 8'h00}};
    int          leader[2] = '{0, 6};
    logic [39:0] base[2][RECORDS];
    int          trial_part[4] = '{0, 0, 1, 1};
    int          trial_record[4] = '{0, 6, 0, 6};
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

    // Records of 1 to 9 lines. The model fetches a record only while fewer than 8 lines are planned,
    // so it stops a stream of short records below 16 ahead. It runs loose here.
    model.exact = 0;
    record_size_stream("one-line records", '{8'h00}, 200, 8'h4A);
    record_size_stream("nine-line records", '{8'hFF}, 12, 8'h4B);
    record_size_stream("mixed records", '{8'h00, 8'h05, 8'h3E, 8'hFF, 8'h81, 8'h7F, 8'h18}, 21, 8'h4C);
    check_stats("distance, records of every size", 0);

    use_after_stop();
    check_stats("distance, first use after the stop", 0);

    // the same for thread 5 in slot 1 (context 41)
    use_after_stop(5, 1);
    check_stats("distance, first use after the stop in slot 1", 0);
  endtask

  // The index replaces the ways of a set in turn, so a base line's entry stays while fewer than
  // four other tags of its set are logged after it.
  function automatic bit index_holds(ref logic [39:0] bases[$], input int position);
    bit later[int];
    for (int i = position + 1; i < bases.size(); i++)
      if (hash_set(bases[i]) == hash_set(bases[position]) && hash_tag(bases[i]) != hash_tag(bases[position]))
        later[int'(hash_tag(bases[i]))] = 1;
    return later.size() < 4;
  endfunction

  // FIRST USE IN THE CYCLE AFTER A STREAM REACHES 16 LINES AHEAD
  // Thread TID replays records of one line, so it fetches one record at a time and sends a line about
  // every 10 cycles. The six threads other than TID and leader 0 replay records of nine lines, and
  // from the first round on lane 1 carries a first use of one of them in every cycle, so their
  // contexts have events in every cycle.
  // Each round takes thread TID down to 7 lines ahead with first uses on lane 0, and its stream
  // resumes. In the cycle after the line that takes it back to 16 leaves, the driver sends one
  // first use of it, which leaves 15 ahead. The stream has stopped at 16, so it must send nothing
  // until fewer than 8 lines are ahead. The driver counts lines sent minus first uses of thread TID
  // and fails on every line sent between reaching 16 and falling below 8.
  // Whether the block misses the stop depends on where the stream's last line falls in the
  // estimator's four-cycle frame and visit order, so each round waits 5 cycles longer than the one
  // before, from 96 cycles. A missed stop sends its extra line about 8 cycles after the use.
  // Thread 1 runs in the slot that the block chooses after the slot sweeps. With SECOND_SLOT set,
  // the core is reset and thread TID first opens a stream in slot 0 at a filler logged last. That
  // stream waits at the newest record and sends nothing, so the one-line stream opens in slot 1,
  // context 8 * TID + 1. Each context has its own reached flag, so thread 5's case checks the flag
  // of context 41.
  localparam int STOP_ROUNDS = 16;
  localparam int STOP_WATCH  = 96;

  int          load_threads[6];
  int          load_turn;

  // one cycle with a first use of the loaded threads in turn on lane 1
  task automatic loaded_use_cycle();
    logic [39:0] line;
    if (lane_q1.size() == 0)
      for (int n = 0; n < 6; n++) begin
        load_turn = (load_turn + 1) % 6;
        if (oldest_unused(load_threads[load_turn], line)) begin
          push(1, line, load_threads[load_turn], 1);
          break;
        end
      end
    @(negedge core_clk);
  endtask

  // The model predicts a look-up only in an index set that has held at most 4 tags since its reset.
  function automatic bit lookup_known(logic [39:0] line);
    return !model.exact || !model.set_unsure.exists(int'(hash_set(line)));
  endfunction

  task automatic use_after_stop(int tid = 1, bit second_slot = 0);
    localparam int ONE_LINE  = 600;
    localparam int NINE_LINE = 700;
    localparam int SPACING   = 100;  // records between the loaded streams' starts
    logic [39:0] bases[$];
    logic [39:0] line;
    logic [39:0] newest;
    string       name;
    int          page;
    int          lane;
    int          first;
    int          position;
    int          waited;
    int          breaks_before;
    int          stops_before;
    int          breaking_rounds;
    int          loaded;

    name = second_slot ? $sformatf("one-line stream of thread %0d in slot 1", tid) : "one-line stream";
    loaded = 0;
    for (int t = 1; t < 8; t++)
      if (t != tid) begin
        load_threads[loaded] = t;
        loaded++;
      end

    // empty slots, and a model that follows the opens
    if (second_slot) begin
      core_reset();
      wait_open();
      respond = '{default: 0};
      model.exact = 1;
    end
    set_leader(0, 0, 0);
    u_rx0.latency_min = 1;
    u_rx1.latency_min = 1;
    foreach (sent_queue[t])
      sent_queue[t].delete();

    // 600 records of one line, one miss every two cycles, then 700 of nine lines, two misses a cycle
    page = 1;
    for (int r = 0; r < ONE_LINE; r++) begin
      while (hash_set(line_at(8'h4D, page, 0)) == FILLER_SET)
        page++;
      bases.push_back(line_at(8'h4D, page, 0));
      leader_record(0, bases[r], 8'h00, 1);
      page++;
    end
    wait_lanes();
    page = 1;
    lane = 0;
    for (int r = 0; r < NINE_LINE; r++) begin
      while (hash_set(line_at(8'h4E, page, 0)) == FILLER_SET)
        page++;
      bases.push_back(line_at(8'h4E, page, 0));
      for (int i = 0; i < 9; i++) begin
        push(lane, bases[ONE_LINE + r] + i, 0);
        lane = 1 - lane;
      end
      page++;
    end
    wait_lanes();

    // A filler is the only record of its index set, so the model predicts its look-up.
    if (second_slot) begin
      newest = filler_line();
      push(0, newest, 0);
      wait_lanes();
    end
    wait_quiet(80);
    flush_filter(18);
    wait_quiet(40);

    // slot 0 at the newest record, with no line to send
    if (second_slot) begin
      trailer_miss(tid, newest);
      wait_quiet(40);
      model.check_quiet($sformatf("thread %0d slot 0 at the newest record", tid));
      if (model.current[tid] == null || model.current[tid].slot != 0)
        fail($sformatf("bench: thread %0d's stream at the newest record did not open in slot 0", tid));
    end

    // thread TID on a one-line record that leaves room for the rounds
    first = -1;
    for (int r = 300; r < 450 && first < 0; r++)
      if (index_holds(bases, r) && lookup_known(bases[r]))
        first = r;
    if (first < 0) begin
      fail("bench: the index holds none of one-line records 300 to 449 with a look-up that the model predicts");
      return;
    end
    start_watch(tid);
    stop_seen = 0;
    stop_tid = tid;
    breaks_before = stop_breaks;
    stops_before = stop_count;
    trailer_miss(tid, bases[first]);

    // The case checks context 8 * TID + 1 only if the stream is there. The rounds run loose, since
    // the model may charge a first use in the cycle of a page-tag change to either stream.
    if (second_slot) begin
      if (model.current[tid] == null || model.current[tid].slot != 1)
        fail($sformatf("bench: thread %0d's one-line stream at record %0d did not open in slot 1 (context %0d)", tid,
                       first, 8 * tid + 1));
      model.exact = 0;
    end
    wait_stopped(tid, 2000, name);
    expect_ahead(tid, DIST_LIMIT, $sformatf("%s after its start", name));

    // the loaded threads, 100 nine-line records apart, each to 16 ahead
    for (int k = 0; k < 6; k++) begin
      position = -1;
      for (int r = k * SPACING; r < (k + 1) * SPACING && position < 0; r++)
        if (index_holds(bases, ONE_LINE + r))
          position = ONE_LINE + r;
      if (position < 0) begin
        fail($sformatf("bench: the index holds none of nine-line records %0d to %0d", k * SPACING,
                       (k + 1) * SPACING - 1));
        continue;
      end
      sends_of[load_threads[k]] = 0;
      uses_of[load_threads[k]] = 0;
      trailer_miss(load_threads[k], bases[position], k % 2);
      wait_quiet(40);
      expect_ahead(load_threads[k], DIST_LIMIT, $sformatf("nine-line stream of thread %0d after its start",
                                                          load_threads[k]));
    end

    // rounds: first uses down to 7 ahead, the resume to 16, one first use in the next cycle
    load_turn = 0;
    breaking_rounds = 0;
    for (int round = 0; round < STOP_ROUNDS; round++) begin
      int breaks_at_round;
      breaks_at_round = stop_breaks;
      use_at_stop = 1;
      while (sends_of[tid] - uses_of[tid] >= DIST_RESUME) begin
        if (lane_q0.size() == 0) begin
          if (oldest_unused(tid, line))
            push(0, line, tid, 1);
          else begin
            fail($sformatf("bench: thread %0d has no unused line in round %0d", tid, round));
            break;
          end
        end
        loaded_use_cycle();
      end
      waited = 0;
      while (!stop_seen && waited < 2 * RESUME_SPAN) begin
        loaded_use_cycle();
        waited++;
      end
      if (!stop_seen)
        fail($sformatf("%s, round %0d: thread %0d did not reach %0d lines ahead within %0d cycles after falling below %0d",
                       name, round, tid, DIST_LIMIT, 2 * RESUME_SPAN, DIST_RESUME));
      for (int c = 0; c < STOP_WATCH + 5 * round; c++)
        loaded_use_cycle();
      note($sformatf("%s, round %0d: back at 16 lines ahead %0d cycles after falling below 8, %0d lines sent after the first use at 16",
                     name, round, waited, stop_breaks - breaks_at_round));
      if (stop_breaks != breaks_at_round)
        breaking_rounds++;
    end
    use_at_stop = 0;
    stop_tid = -1;
    watch_tid = -1;
    wait_lanes();
    wait_quiet(60);
    u_rx0.latency_min = 2;
    u_rx1.latency_min = 2;
    note($sformatf("%s: %0d rounds, %0d stops at 16 lines ahead, %0d rounds with lines sent after 16 and before falling below 8, %0d such lines, at most %0d lines ahead",
                   name, STOP_ROUNDS, stop_count - stops_before, breaking_rounds, stop_breaks - breaks_before, watch_max));
  endtask

  // STREAM OF RECORDS OF ANY SIZE
  // Leader 0 logs records of one footprint pattern, each in a page of its own, one miss every two
  // cycles. After the last record closes, 18 type-0 misses of thread 7 empty the miss filter, and
  // thread 1 misses once on the base line of the first record. Credits are always available.
  // The bench counts lines sent minus first uses of thread 1 in every cycle, which must never pass
  // 16. With no first use the stream must stop at exactly 16 ahead, so it sends part of a record
  // when the whole record does not fit. First uses, one at a time, must not restart it while 8 or
  // more lines are ahead. The use that leaves 7 ahead restarts it, and it must stop again at exactly
  // 16 ahead.
  task automatic record_size_stream(string name, logic [7:0] footprints[$], int records, logic [7:0] region);
    localparam int TID = 1;
    logic [39:0] bases[$];
    logic [39:0] lines[$];
    int          page;
    int          first_sent;
    int          first_ahead;
    int          held_sends;
    int          held_uses;
    int          waited;
    int          second_ahead;

    set_leader(0, 0, 0);
    page = 1;
    for (int r = 0; r < records; r++) begin
      while (hash_set(line_at(region, page, 0)) == FILLER_SET)
        page++;
      bases.push_back(line_at(region, page, 0));
      leader_record(0, bases[r], footprints[r % footprints.size()], 1);
      page++;
    end
    wait_lanes();
    wait_quiet(80);
    flush_filter(18);
    wait_quiet(40);
    start_watch(TID);

    // no first use: stop at 16 ahead
    trailer_miss(TID, bases[0]);
    wait_stopped(TID, 2000, name);
    first_sent = sends_of[TID];
    first_ahead = sends_of[TID] - uses_of[TID];
    note($sformatf("%s: %0d lines sent before the first stop, %0d lines ahead at the first stop", name, first_sent,
                   first_ahead));
    if (first_ahead != DIST_LIMIT)
      fail($sformatf("%s: the stream stopped with %0d lines ahead and no first use, expected %0d", name, first_ahead,
                     DIST_LIMIT));

    // first uses down to 8 ahead: still stopped
    held_sends = sends_of[TID];
    held_uses = 0;
    while (sends_of[TID] - uses_of[TID] > DIST_RESUME) begin
      lines.delete();
      unused_sent(TID, 1, lines);
      use_lines(TID, lines);
      held_uses++;
      cycles(8);
    end
    expect_stopped(TID, STOP_SPAN, $sformatf("%s, %0d ahead", name, sends_of[TID] - uses_of[TID]));
    if (sends_of[TID] != held_sends)
      fail($sformatf("%s: the stream sent %0d lines during %0d first uses that left 8 or more lines ahead", name,
                     sends_of[TID] - held_sends, held_uses));

    // the use that leaves 7 ahead restarts it, up to 16 ahead
    lines.delete();
    unused_sent(TID, 1, lines);
    use_lines(TID, lines);
    wait_sends(TID, held_sends + 1, RESUME_SPAN, $sformatf("%s, restart at 7 ahead", name), waited);
    wait_stopped(TID, 2000, name);
    second_ahead = sends_of[TID] - uses_of[TID];
    note($sformatf("%s: %0d first uses to 8 ahead without a send, restart %0d cycles after the use that left 7 ahead, %0d lines ahead at the second stop, at most %0d ahead",
                   name, held_uses, waited, second_ahead, watch_max));
    if (second_ahead != DIST_LIMIT)
      fail($sformatf("%s: the stream stopped again with %0d lines ahead, expected %0d", name, second_ahead,
                     DIST_LIMIT));
    watch_tid = -1;
  endtask

  // Waits until a thread has sent nothing for longer than the 256-cycle visit bound.
  task automatic wait_stopped(int tid, int limit, string where);
    int last;
    int quiet;
    int waited;
    last = sends_of[tid];
    quiet = 0;
    waited = 0;
    while (quiet < STOP_SPAN && waited < limit) begin
      @(negedge core_clk);
      waited++;
      if (sends_of[tid] != last) begin
        last = sends_of[tid];
        quiet = 0;
      end else
        quiet++;
    end
    if (quiet < STOP_SPAN)
      fail($sformatf("%s: thread %0d was still sending after %0d cycles", where, tid, limit));
  endtask

  // STRAIGHT-LINE STREAM (S2)
  // One stream of records of 9 lines each. The bench counts lines sent minus first uses of its
  // thread in every cycle, which must never pass 16. Each round brings the count to a new value
  // with first uses and checks that the stream stays stopped at 8 or more and resumes below 8.
  localparam int STOP_SPAN   = 300;  // over the 256-cycle visit bound
  localparam int RESUME_SPAN = 300;

  task automatic straight_line_stream();
    localparam int TID = 2;
    int          use_count[4] = '{1, 12, 9, 16};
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

    // Each round uses lines until fewer than 8 are ahead. The stream then runs to exactly 16 ahead,
    // keeping part of a 9-line record where the whole would pass 16 and reading the rest later.
    foreach (use_count[round]) begin
      lines.delete();
      unused_sent(TID, use_count[round], lines);
      use_lines(TID, lines, round % 2);
      ahead -= use_count[round];
      wait_sends(TID, uses_of[TID] + DIST_LIMIT, RESUME_SPAN,
                 $sformatf("straight line, round %0d from %0d ahead", round, ahead), waited);
      if (waited > worst_resume)
        worst_resume = waited;
      ahead = DIST_LIMIT;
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
  localparam int SEPARATION    = 70;  // over the 63-record resync window; 70 + 13 records a slot reach every bank
  localparam int RESUME_CYCLES = 20;  // the wake on log growth takes 14 to 15 cycles, a sweep visit up to 64
  localparam int WAITS         = 5;
  localparam int RECORDS_PER_SLOT = 3 + WAITS + 5;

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

      // Records of 7, 9, 7, 9 and 9 lines. The stream fetches the first two and stops at 16 lines
      // ahead. The next start of the thread recovers it, and it fetches the next two and stops at
      // 16 again. Either way its last page holds 9 lines. After its probe, a recovered stream
      // fetches the fifth and stops at 16 with 9 lines in its last page.
      for (int r = 0; r < 5; r++) begin
        lines.delete();
        lines.push_back(line_at(region, page_base + 10 + r, 0));
        sweep_records.push_back(lines[0]);
        leader_record(leader, lines[0], (r == 0 || r == 2) ? 8'h3F : 8'hFF, 0);
      end
      wait_quiet(80);
      model.check_quiet($sformatf("thread %0d slot %0d stopped", tid, slot));
    end

    note($sformatf("thread %0d: waiting streams resumed at most %0d cycles after the closing miss", tid,
                   worst_resume));

    // page-tag probes
    // Nine first uses in the page of the stream's last line take it from 16 to 7, so it fetches once more.
    for (int slot = 0; slot < 8; slot++) begin
      stream = model.slots[8 * tid + slot];
      if (stream == null || !stream.valid || !stream.has_page || !stream.stopped || stream.outstanding != 16) begin
        fail($sformatf("bench: thread %0d slot %0d is not stopped at 16 lines for its probe", tid, slot));
        continue;
      end
      lines.delete();
      foreach (unused_line[key])
        if (key[42:40] == 3'(tid) && page_tag(key[39:0]) == stream.page && lines.size() < 9)
          lines.push_back(key[39:0]);
      if (lines.size() != 9)
        fail($sformatf("bench: thread %0d slot %0d has %0d unused lines in its page, expected 9", tid, slot,
                       lines.size()));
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
    // The LEADER write ends thread 1's stream, which would otherwise replay the chain below up to
    // 16 lines ahead and turn the chain's first lines into duplicates.
    set_leader(0, 0, 0);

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
    again_per_context();

    // first uses of thread 6 charged to slot 3 (context 51), below its current stream
    use_charge_by_page(6, 3);
  endtask

  // READ-AGAIN FLAG OF ONE CONTEXT
  // Thread 3 holds stopped streams in slots 0 to 6, each started on a group of its own. Thread 1's stream replays records of 1 and 9
  // lines in turn, so it cuts a 9-line record at 16 lines ahead in each round, on either lane.
  // After four rounds, slot 6 (context 30) resumes: it must read its next record, not read again
  // a record that another context's cut named.
  task automatic again_per_context();
    logic [39:0] group[7][2];
    logic [39:0] chain[40];
    logic [39:0] lines[$];
    core_reset();
    wait_open();
    model.exact = 1;
    respond = '{default: 0};
    set_leader(0, 0, 0);
    for (int s = 0; s < 7; s++) begin
      for (int r = 0; r < 2; r++) begin
        group[s][r] = line_at(8'h61, 12'h101 + s, r * 16);
        leader_record(0, group[s][r], 8'hFF, 0);
      end
      // more than 63 records apart, so each miss opens a stream instead of re-synchronising one
      fillers(0, 70);
    end
    for (int r = 0; r < 40; r++) begin
      chain[r] = line_at(8'h62, 12'h201 + r / 4, (r % 4) * 16);
      leader_record(0, chain[r], (r % 2) ? 8'hFF : 8'h00, 0);
    end
    flush_filter();
    wait_quiet(80);

    for (int s = 0; s < 7; s++) begin
      trailer_miss(3, group[s][0]);
      wait_quiet(30);
    end
    // Each miss also recovers the thread's stopped current stream, which replays fillers to 16.
    model.check_quiet("seven streams of thread 3");

    trailer_miss(1, chain[0]);
    wait_quiet(60);
    for (int round = 0; round < 4; round++)
      use_all_sent(1);
    wait_quiet(60);
    model.check_quiet("thread 1 after four rounds of cut records");

    // Slot 6 started at group 6's first record: its footprint lines and the second record's line
    // take it from 16 to 7 lines ahead.
    queue_lines(group[6][0], 8'hFF, 1, 8, lines);
    queue_lines(group[6][1], 8'hFF, 0, 1, lines);
    use_lines(3, lines);
    wait_quiet(60);
    model.check_quiet("slot 6 after cuts of other streams");
    check_stats("contexts, read-again flag of one context", 1);
    duplicates_at_generation(5, 2);
  endtask

  // DUPLICATES OF A CONTEXT AT GENERATION 7
  // Thread TID fills slots 0 to SLOT - 1 with streams of their own, opens slot SLOT and re-synchronises
  // it five times, so that the slot's generation is 6 (each open and re-synchronisation adds 1).
  // Thread 2 then starts at the next record pair and sends its 16 lines, and thread TID re-synchronises
  // there at generation 7, so all 16 of its start lines are duplicates, 8 on each channel. Each drop
  // carries generation 7 and must be released to the stream: it resumes from 0 lines ahead and
  // sends 16 lines, the next record and 7 lines of the one after.
  task automatic duplicates_at_generation(int tid, int slot);
    logic [39:0] group[8][2];
    logic [39:0] chain[16];
    ipf_stream   stream;
    int          from;
    int          sent_tid;
    int          sent_other;
    longint      model_before;
    core_reset();
    wait_open();
    model.exact = 1;
    respond = '{default: 0};
    set_leader(0, 0, 0);
    // Two 9-line records a group, so each stream stops at 16 lines ahead at once.
    for (int s = 0; s < slot; s++) begin
      for (int r = 0; r < 2; r++) begin
        group[s][r] = line_at(8'h63, 12'h101 + s, r * 16);
        leader_record(0, group[s][r], 8'hFF, 0);
      end
      // more than 63 records apart, so each miss opens a stream instead of re-synchronising one
      fillers(0, 70);
    end
    for (int r = 0; r < 16; r++) begin
      chain[r] = line_at(8'h64, 12'h201 + r / 4, (r % 4) * 16);
      leader_record(0, chain[r], 8'hFF, 0);
    end
    flush_filter();
    wait_quiet(80);

    for (int s = 0; s < slot; s++) begin
      trailer_miss(tid, group[s][0]);
      wait_quiet(40);
    end
    // open at generation 1, then re-synchronisations at generations 2 to 6, each two records on
    trailer_miss(tid, chain[0]);
    wait_quiet(40);
    for (int r = 2; r <= 10; r += 2) begin
      trailer_miss(tid, chain[r]);
      wait_quiet(40);
    end
    model.check_quiet($sformatf("thread %0d slot %0d after five re-synchronisations", tid, slot));
    stream = model.current[tid];
    if (stream == null || stream.slot != slot || stream.gen != 5)
      fail($sformatf("bench: thread %0d's current stream is not in slot %0d after five re-synchronisations", tid, slot));

    // 16 lines of thread 2, the last 16 sent
    trailer_miss(2, chain[12]);
    wait_quiet(40);
    model.check_quiet("thread 2 start at the pair");
    flush_filter(20);

    model_before = model.st_duplicates;
    from = sent_log.size();
    model.predict_duplicates = 1;
    trailer_miss(tid, chain[12]);
    wait_quiet(60);
    model.predict_duplicates = 0;
    model.check_quiet($sformatf("thread %0d re-synchronised at generation 7 onto duplicates", tid));
    if (model.st_duplicates - model_before != 2 * START_LINES)
      fail($sformatf("bench: the model predicts %0d duplicates, the case needs %0d", model.st_duplicates - model_before,
                     2 * START_LINES));
    sent_tid = 0;
    sent_other = 0;
    for (int i = from; i < sent_log.size(); i++)
      if (sent_log[i].tid == tid)
        sent_tid++;
      else
        sent_other++;
    if (sent_tid != DIST_LIMIT || sent_other != 0)
      fail($sformatf("after a re-synchronisation onto duplicates at generation 7 thread %0d sent %0d lines and other threads %0d, expected %0d and 0",
                     tid, sent_tid, sent_other, DIST_LIMIT));
    check_stats("contexts, duplicates at generation 7", 1);
  endtask

  // FIRST USES CHARGED BY PAGE BELOW THE CURRENT SLOT
  // Thread TID opens streams in slots 0 to SLOT + 1, each on a group of seven 9-line records in a
  // page of its own, the newest group first. Each open also recovers the stopped stream of the slot
  // below, which replays records 2 and 3 of its group, so every stream stops at 16 lines ahead with
  // its last line in its own page, and slot SLOT + 1 is the current stream. Slot SLOT + 1's page
  // differs from slot SLOT's only in page-tag bit 7.
  // A first use goes to the lowest slot whose page tag matches, else to the current stream. So nine
  // first uses of lines that slot SLOT sent must take slot SLOT from 16 to 7 lines ahead, and it must
  // send 9 lines in its page. If they went to the current stream, that stream would send its next
  // record instead. Nine first uses in slot SLOT + 1's page must then go to that slot and not to slot
  // SLOT, whose tag then differs from theirs only in bit 7.
  // Each lane selects and compares the tags on its own, so both probes run on lane 0 and then on
  // lane 1. The groups hold records for both rounds.
  localparam int PROBE_USES = 9;

  task automatic use_charge_by_page(int tid, int slot);
    logic [39:0] group[8];
    logic [11:0] page[8];
    ipf_stream   stream;
    int          last;
    core_reset();
    wait_open();
    model.exact = 1;
    respond = '{default: 0};
    set_leader(0, 0, 0);
    last = slot + 1;
    for (int s = 0; s <= last; s++) begin
      page[s] = s == last ? page[slot] ^ 12'h080 : 12'h301 + 12'(s);
      group[s] = line_at(8'h65, page[s], 0);
    end

    // Slot LAST's group is logged first. With 12 fillers between groups, each start lies at least 21
    // records behind the current stream's position, so it opens a slot instead of re-synchronising.
    for (int s = last; s >= 0; s--) begin
      for (int r = 0; r < 7; r++)
        leader_record(0, group[s] + 9 * r, 8'hFF, 0);
      if (s > 0)
        fillers(0, 12, 2);
    end
    flush_filter();
    wait_quiet(80);

    for (int s = 0; s <= last; s++) begin
      trailer_miss(tid, group[s]);
      wait_quiet(40);
    end
    model.check_quiet($sformatf("thread %0d slots 0 to %0d", tid, last));

    // The case needs the stream in context 8 * TID + SLOT, below the current one.
    if (model.current[tid] == null || model.current[tid].slot != last)
      fail($sformatf("bench: thread %0d's current stream is not in slot %0d", tid, last));
    for (int s = 0; s <= last; s++) begin
      stream = model.slots[8 * tid + s];
      if (stream == null || !stream.valid || stream.tid != tid || stream.slot != s || !stream.stopped
          || stream.outstanding != DIST_LIMIT || !stream.has_page || stream.page != page[s])
        fail($sformatf("bench: thread %0d slot %0d (context %0d) is not stopped at %0d lines ahead in page %h",
                       tid, s, 8 * tid + s, DIST_LIMIT, page[s]));
    end

    for (int lane = 0; lane < 2; lane++) begin
      charge_probe(tid, slot, last, page[slot], page[last], lane);
      charge_probe(tid, last, slot, page[last], page[slot], lane);
    end
    check_stats($sformatf("contexts, first uses charged to thread %0d slot %0d by page", tid, slot), 1);
  endtask

  // Nine first uses on one lane in the page of slot TARGET, whose stream is stopped at 16 lines ahead.
  // Only slot TARGET may resume, and it sends 9 lines in its page. Lines in slot OTHER's page show a
  // resume of OTHER's stream.
  task automatic charge_probe(int tid, int target, int other, logic [11:0] target_page, logic [11:0] other_page,
                              int lane);
    logic [39:0] lines[$];
    int          from;
    int          in_target;
    int          in_other;
    int          elsewhere;
    foreach (unused_line[key])
      if (key[42:40] == 3'(tid) && page_tag(key[39:0]) == target_page && lines.size() < PROBE_USES)
        lines.push_back(key[39:0]);
    if (lines.size() != PROBE_USES)
      fail($sformatf("bench: thread %0d slot %0d has %0d unused lines in its page, expected %0d", tid, target,
                     lines.size(), PROBE_USES));
    from = sent_log.size();
    use_lines(tid, lines, lane);
    wait_quiet(60);
    model.check_quiet($sformatf("thread %0d slot %0d after first uses of its page on lane %0d", tid, target, lane));
    in_target = 0;
    in_other = 0;
    elsewhere = 0;
    for (int i = from; i < sent_log.size(); i++)
      if (sent_log[i].tid != tid)
        elsewhere++;
      else if (page_tag(sent_log[i].line) == target_page)
        in_target++;
      else if (page_tag(sent_log[i].line) == other_page)
        in_other++;
      else
        elsewhere++;
    note($sformatf("thread %0d slot %0d: %0d first uses of its page on lane %0d, then %0d lines sent in its page, %0d in slot %0d's page, %0d elsewhere",
                   tid, target, lines.size(), lane, in_target, in_other, other, elsewhere));
    if (in_target != PROBE_USES || in_other != 0 || elsewhere != 0)
      fail($sformatf("thread %0d slot %0d (context %0d): %0d first uses of its page on lane %0d take it from %0d to %0d lines ahead, so it must send %0d lines in its page and nothing else may be sent, but %0d lines went out in its page, %0d in slot %0d's page and %0d elsewhere",
                     tid, target, 8 * tid + target, lines.size(), lane, DIST_LIMIT, DIST_LIMIT - PROBE_USES,
                     PROBE_USES, in_target, in_other, other, elsewhere));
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
    // Nine uses take thread 0 from 16 to 7 lines ahead, so it fetches a[5] and stops at 16 before
    // a[6], where thread 4 opens below.
    use_some_sent(0, 9);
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

  // first uses of a number of lines sent to a thread and not yet used
  task automatic use_some_sent(int tid, int count);
    logic [39:0] lines[$];
    foreach (unused_line[key])
      if (key[42:40] == 3'(tid) && lines.size() < count)
        lines.push_back(key[39:0]);
    if (lines.size() < count)
      fail($sformatf("bench: thread %0d has %0d unused lines, %0d wanted", tid, lines.size(), count));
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
    lapped_under_events();
    lapped_with_uses();
    check_stats("contention, estimator load", 0);

    two_leader_load();
    check_stats("contention, two leaders under load", 0);

    wake_under_fetches();
    lapped_under_fetches();
    check_stats("contention, estimator visits under fetches", 0);
  endtask

  // TWO LEADERS UNDER A SUSTAINED LOAD
  // Leaders 0 and 5 log records of 9 and 8 lines, each in a page of its own. Threads 1 and 3 trail
  // in leader 5's part and threads 2 and 4 in leader 0's. For 2,100 cycles lane 0 carries a leader
  // miss in every cycle, the two leaders in turn, and lane 1 carries for thread t = 1 + (c / 4) mod 4
  // in cycle c: at c mod 64 = 32 a miss on the base line of record r + 6, where records are numbered
  // in the order the two leaders log them and r holds t's last received line; else at c mod 4 = 0 a miss on a line that no record holds, which recovers t's
  // stream when it is stopped; else a first use of the oldest unused line of threads 1 to 4 in turn.
  // Both receivers free an entry one cycle after its request.
  //
  // The bench counts lines ahead per thread at the ports: lines sent minus first uses, never below 0,
  // from the thread's last trailer miss. A miss sets the stream's counter to 0 when it recovers it and
  // starts it again when it re-synchronises it, so the count starts again there. Lines of records up
  // to the last one that sent a line to the thread (after a recovery), or before the miss's record
  // (after a re-synchronisation), can have been queued before the miss and are not counted. A whole
  // record queued before a recovery cannot be told apart at the ports and is counted.
  task automatic two_leader_load();
    localparam int HISTORY  = 400;  // 200 records a leader, even records leader 0's
    localparam int LEADER1  = 5;
    localparam int LOAD     = 2100;
    localparam int FROM     = 100;
    // The specification asks for two requests per cycle. Release 1.1's RTL (4d8d6c4) sends 2.000
    // in this window, so the bound is set 2.5% below two.
    localparam real MIN_RATE = 1.95;
    logic [7:0]  footprint[4] = '{8'hFF, 8'h7F, 8'hFE, 8'hDF};
    int          record_of[logic [39:0]];
    logic [39:0] lines[$];
    logic [39:0] leader_lines[2][$];
    int          next_record[2];
    int          last_record[5];
    int          ahead[5];
    int          floor_record[5];
    int          top_record[5];
    int          worst[5];
    int          over;
    int          sent_from;
    int          accept_from;
    int          use_turn;
    longint      window_sent;
    real         rate;
    int          waited;

    set_leader(0, LEADER1, 1);
    u_rx0.latency_min = 1;
    u_rx1.latency_min = 1;
    for (int t = 1; t <= 4; t++)
      sent_queue[t].delete();

    // 200 records a leader, one leader on each lane
    for (int r = 0; r < HISTORY; r++) begin
      lines_of_record(virus_line(r), footprint[(r >> 1) % 4], lines);
      record_of[virus_line(r)] = r;
      foreach (lines[i])
        push(r % 2, lines[i], r % 2 ? LEADER1 : 0);
      lines.delete();
    end
    wait_lanes();
    flush_filter(18);
    wait_quiet(80);

    // threads 1 and 3 at records 1 and 201 (leader 5), 2 and 4 at records 100 and 300 (leader 0)
    sent_from = sent_log.size();
    accept_log.delete();
    accept_from = 0;
    log_accepts = 1;
    for (int t = 1; t <= 4; t++) begin
      last_record[t] = (t - 1) * 100 + t % 2;
      ahead[t] = 0;
      floor_record[t] = last_record[t];
      top_record[t] = last_record[t];
      worst[t] = 0;
      push(t % 2, virus_line(last_record[t]), t);
    end
    wait_lanes();
    next_record[0] = HISTORY;
    next_record[1] = HISTORY + 1;
    use_turn = 0;
    over = 0;
    window_sent = 0;

    for (int c = 0; c <= LOAD; c++) begin
      count_lines_ahead(record_of, sent_from, accept_from, last_record, ahead, floor_record, top_record, worst, over);
      if (c == FROM)
        window_sent = sent_total;
      if (c == LOAD) begin
        window_sent = sent_total - window_sent;
        break;
      end

      // leader misses, the two leaders in turn
      if (lane_q0.size() == 0) begin
        int part;
        part = c % 2;
        if (leader_lines[part].size() == 0) begin
          lines_of_record(virus_line(next_record[part]), footprint[(next_record[part] >> 1) % 4], leader_lines[part]);
          record_of[virus_line(next_record[part])] = next_record[part];
          next_record[part] += 2;
        end
        push(0, leader_lines[part].pop_front(), part ? LEADER1 : 0);
      end

      // re-synchronisations, recovering misses and first uses
      if (lane_q1.size() == 0) begin
        int          trailer;
        logic [39:0] line;
        trailer = 1 + (c / 4) % 4;
        if (c % 64 == 32)
          push(1, virus_line(last_record[trailer] + 6), trailer);
        else if (c % 4 == 0) begin
          flush_count++;
          push(1, {8'hF7, 24'(flush_count), 8'h00}, trailer);
        end else
          for (int n = 0; n < 4; n++) begin
            use_turn = use_turn % 4 + 1;
            if (oldest_unused(use_turn, line)) begin
              push(1, line, use_turn, 1);
              break;
            end
          end
      end
      @(negedge core_clk);
    end
    wait_lanes();
    waited = 0;
    while (quiet_cycles < 60 && waited < 2000) begin
      count_lines_ahead(record_of, sent_from, accept_from, last_record, ahead, floor_record, top_record, worst, over);
      @(negedge core_clk);
      waited++;
    end
    count_lines_ahead(record_of, sent_from, accept_from, last_record, ahead, floor_record, top_record, worst, over);
    log_accepts = 0;
    accept_log.delete();
    u_rx0.latency_min = 2;
    u_rx1.latency_min = 2;

    rate = real'(window_sent) / real'(LOAD - FROM);
    note($sformatf("two leaders under load: %0d requests in cycles %0d to %0d, at most %0d, %0d, %0d and %0d lines ahead for threads 1 to 4",
                   window_sent, FROM, LOAD, worst[1], worst[2], worst[3], worst[4]));
    $display("FIGURE two_leader_prefetches_per_cycle %.3f", rate);
    if (rate < MIN_RATE)
      fail($sformatf("two leaders under load: %.3f requests per cycle in cycles %0d to %0d, expected at least %.2f",
                     rate, FROM, LOAD, MIN_RATE));
    if (over > 0)
      fail($sformatf("two leaders under load: %0d lines sent with more than %0d lines ahead of their stream", over,
                     DIST_LIMIT));
  endtask

  // record of a line: the record whose base line is at most 8 lines below it, else -1
  function automatic int record_of_line(ref int record_of[logic [39:0]], input logic [39:0] line);
    for (int back = 0; back < 9; back++)
      if (record_of.exists(line - back))
        return record_of[line - back];
    return -1;
  endfunction

  // Lines ahead of threads 1 to 4, from the sends and accepted records of finished cycles. In one
  // cycle the sends count first, then the misses and first uses.
  task automatic count_lines_ahead(ref int record_of[logic [39:0]], ref int sent_from, ref int accept_from,
                                   ref int last_record[5], ref int ahead[5], ref int floor_record[5],
                                   ref int top_record[5], ref int worst[5], ref int over);
    int now;
    int record;
    int t;
    now = cycle;
    while ((sent_from < sent_log.size() && sent_log[sent_from].cycle < now)
           || (accept_from < accept_log.size() && accept_log[accept_from].cycle < now)) begin
      if (sent_from < sent_log.size() && sent_log[sent_from].cycle < now
          && !(accept_from < accept_log.size() && accept_log[accept_from].cycle < sent_log[sent_from].cycle)) begin
        t = sent_log[sent_from].tid;
        record = record_of_line(record_of, sent_log[sent_from].line);
        sent_from++;
        if (t < 1 || t > 4)
          continue;
        if (record >= 0) begin
          last_record[t] = record;
          if (record > top_record[t])
            top_record[t] = record;
        end
        if (record >= 0 && record < floor_record[t])
          continue;
        ahead[t]++;
        if (ahead[t] > worst[t])
          worst[t] = ahead[t];
        if (ahead[t] > DIST_LIMIT) begin
          over++;
          if (over <= 8)
            fail($sformatf("two leaders under load: thread %0d has %0d lines ahead since its last trailer miss, over %0d",
                           t, ahead[t], DIST_LIMIT));
        end
      end else begin
        t = accept_log[accept_from].tid;
        if (t >= 1 && t <= 4) begin
          if (accept_log[accept_from].kind) begin
            if (ahead[t] > 0)
              ahead[t]--;
          end else begin
            ahead[t] = 0;
            // A recovery sets the counter to 0 and forgets the lines that the stream has queued
            // in the lanes and not sent, which belong to the record that last sent a line and the
            // records after it. The count starts past the next record of the part (records of one
            // part are every second record here). So it leaves out up to 9 lines of that record,
            // and counts the lines of any later record queued before the miss.
            if (record_of.exists(accept_log[accept_from].line))
              floor_record[t] = record_of[accept_log[accept_from].line];
            else
              floor_record[t] = top_record[t] + 3;
          end
        end
        accept_from++;
      end
    end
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
  // carries C's 16 first uses in 16 cycles. C must still be visited, resume and run to 16 lines
  // ahead again, cutting its second record after 7 lines. Nine more uses then take it from 16 to 7,
  // which shows that no use was lost: it sends the rest of the cut record and runs to 16 again.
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

    // C resumes from 0 and stops at 16
    wait_sends(C_TID, uses_of[C_TID] + DIST_LIMIT, RESUME_SPAN, "stream C after 16 uses under stream starts", waited);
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
    expect_ahead(C_TID, DIST_LIMIT, "stream C after its resume");
    expect_stopped(C_TID, STOP_SPAN, "stream C at 16 ahead");

    // nine more uses, 7 ahead
    lines.delete();
    unused_sent(C_TID, 9, lines);
    use_lines(C_TID, lines, 1);
    wait_sends(C_TID, uses_of[C_TID] + DIST_LIMIT, RESUME_SPAN, "stream C from 7 ahead", waited);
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
    localparam int FLOOD = 1400;  // lasts past the free, which takes up to 300 cycles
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
    straight_line(6, 8'h6D, 3, 35, busy_base);
    wait_lanes();
    flush_filter();
    wait_quiet(80);

    // Stream I reads records 0 and 1 of part 0 and waits at 16 lines ahead.
    trailer_miss(IDLE_TID, idle_base[0]);
    wait_quiet(40);
    foreach (busy[b]) begin
      trailer_miss(busy[b], busy_base[60 * b]);
      cycles(4);
    end
    reg_read(REG_FREED, freed_before);
    reg_read(REG_USES_LOST, lost_before);

    // Record flood on lane 0. Lane 1 carries misses that recover the busy streams and first uses,
    // which leave some busy stream with events to apply in every cycle. One event in eight is a
    // first use, so a busy stream reaches 16 lines ahead and stops, and its next miss restarts it
    // from 0.
    for (int i = 0; i < FLOOD; i++) begin
      push(0, filler_line(), 0);
      if (i % 32 != 1) begin
        flush_count++;
        push(1, {8'hF7, 24'(flush_count), 8'h00}, busy[i % 4]);
      end else
        push(1, busy_base[i % busy_base.size()] + 1, busy[(i / 32) % 4], 1);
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
    // Both channels must send in at least 90% of the cycles.
    if (10 * (both_sent_cycles - both_start) < 9 * (cycle - flood_start))
      fail($sformatf("both channels sent in only %0d of %0d cycles while the log overtook stream I",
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

  // IDLE STREAM LAPPED WITH EVENTS IN EVERY CYCLE (S3)
  // As above, but lane 1 carries a recovering miss or a first use of a busy stream in every
  // cycle until long after the bound, so some context has events to apply in every cycle and the
  // estimator never has a cycle in which the sweep is its only choice. Stream I has no events, so
  // only the sweep slot of each four-cycle frame can reach it.
  //
  // Bound, in core cycles from the cycle in which the bench logs the record that overtakes stream I
  // to the request of a STAT_FREED read that must show the free:
  //   5    the block's log count follows the bench's through the intake, filter and logger
  //        registers. The logger writes a record in every cycle in which it holds one, and lane 0
  //        closes one a cycle, so no record waits in its queue (no log drop, which the case checks).
  //   256  slot 0 of every frame sweeps, so the sweep pointer steps at least once in 4 cycles and
  //        comes back to stream I within 64 contexts x 4 cycles
  //   3    visit update to free event, statistics event register, STAT_FREED counter
  //   3    margin for where the bench's lap watch and the read request fall within their cycles
  // The read samples the counter after its request, so a read asked later than the bound that
  // still shows no free fails, whatever the register port's latency.
  task automatic lapped_under_events();
    localparam int IDLE_TID    = 4;
    localparam int LAP_COUNT   = 2 + 1024;  // stream I's position plus the part size
    localparam int FREE_BOUND  = 5 + 256 + 3 + 3;
    localparam int TAIL        = FREE_BOUND + 150;  // records logged after the lap
    localparam int FLOOD       = LAP_COUNT - 2 + TAIL;
    localparam int BUSY_OFFSET = 60;        // records between the busy streams' starts
    int          busy[4] = '{1, 2, 3, 5};
    logic [39:0] idle_base[2];
    logic [39:0] busy_base[$];
    int          lapped_at;
    int          freed_at;
    int          asked_at;
    int          late_ask;
    int          flood_start;
    int          both_start;
    int          window_end;
    int          window_both;
    bit          events_ended;
    logic [31:0] freed_before;
    logic [31:0] drops_before;
    logic [31:0] value;

    set_leader(0, 6, 1);
    idle_base[0] = line_at(8'h68, 1, 0);
    idle_base[1] = line_at(8'h68, 1, 16);
    leader_record(0, idle_base[0], 8'hFF, 0);
    leader_record(0, idle_base[1], 8'hFF, 0);
    wait_lanes();
    straight_line(6, 8'h64, 3, 35, busy_base);
    wait_lanes();
    flush_filter();
    wait_quiet(80);

    // Stream I reads records 0 and 1 of part 0 and stops at 16 lines ahead.
    trailer_miss(IDLE_TID, idle_base[0]);
    wait_quiet(40);
    foreach (busy[b]) begin
      trailer_miss(busy[b], busy_base[BUSY_OFFSET * b]);
      cycles(4);
    end
    reg_read(REG_FREED, freed_before);
    reg_read(REG_LOG_DROPS, drops_before);

    // A leader record a cycle on lane 0, and an event of a busy stream a cycle on lane 1: seven
    // misses that recover a stopped stream for each first use, as above.
    for (int i = 0; i < FLOOD; i++) begin
      push(0, filler_line(), 0);
      if (i % 32 != 1) begin
        flush_count++;
        push(1, {8'hF7, 24'(flush_count), 8'h00}, busy[i % 4]);
      end else
        push(1, busy_base[(7 * i) % busy_base.size()] + 1, busy[(i / 32) % 4], 1);
    end
    flood_start = cycle;
    both_start = both_sent_cycles;

    // lap cycle, watched in every cycle
    lapped_at = -1;
    fork
      while (lapped_at < 0 && lane_q0.size() > 0) begin
        @(negedge core_clk);
        if (model.log_count[0] >= LAP_COUNT)
          lapped_at = cycle;
      end
    join_none

    // The window closes at the free or at the bound. Polling goes on after the bound, so that a
    // late free is still measured.
    freed_at = -1;
    late_ask = -1;
    window_end = -1;
    window_both = 0;
    events_ended = 0;
    while (freed_at < 0 && (lapped_at < 0 || cycle - lapped_at <= TAIL + 300)) begin
      asked_at = cycle;
      reg_read(REG_FREED, value);
      if (value != freed_before)
        freed_at = cycle;
      else if (late_ask < 0 && lapped_at >= 0 && asked_at - lapped_at > FREE_BOUND)
        late_ask = asked_at - lapped_at;
      if (window_end < 0 && lane_q1.size() == 0)
        events_ended = 1;
      if (window_end < 0 && (freed_at >= 0 || late_ask >= 0)) begin
        window_end = cycle;
        window_both = both_sent_cycles - both_start;
      end
      if (lane_q0.size() == 0 && lapped_at < 0) begin
        fail("bench: the flood ended before part 0 overtook stream I");
        break;
      end
    end
    note($sformatf("idle stream under events in every cycle: part 0 overtook it at cycle %0d, STAT_FREED stepped by cycle %0d (%0d cycles), both channels sent in %0d of %0d cycles",
                   lapped_at, freed_at, freed_at - lapped_at, window_both, window_end - flood_start));
    if (freed_at < 0 || late_ask >= 0)
      fail($sformatf("idle stream of thread %0d not yet freed at a read asked %0d cycles after the log overtook it, with events in every cycle (bound %0d)",
                     IDLE_TID, late_ask, FREE_BOUND));
    if (events_ended)
      fail("bench: lane 1 ran out of events before stream I was freed or the bound ran out");
    if (10 * window_both < 9 * (window_end - flood_start))
      fail($sformatf("both channels sent in only %0d of %0d cycles while the log overtook stream I",
                     window_both, window_end - flood_start));
    wait_lanes();
    wait_quiet(60);
    expect_reg(REG_LOG_DROPS, drops_before, "bench: log drops while part 0 overtook stream I, which move the lap");
    expect_reg(REG_FREED, freed_before + 1, "streams freed while part 0 overtook stream I under events in every cycle");
  endtask

  // LOAD OF ONE-LINE RECORDS
  // Busy streams replay records of one line, each in a page of its own, so a stream fetches one
  // record for each line it sends. The helpers below plan the load at the rising edge before the
  // falling edge at which the driver takes it, so every cycle carries what its plan says.
  int load_tids[$];
  int load_use_turn;
  int load_miss_turn;
  int load_cycle;

  // Leader 0 logs part0 records and leader 5 then part1, one miss every two cycles, and 18 type-0
  // misses of thread 7 then empty the miss filter. bases holds the base lines in log order.
  task automatic one_line_history(logic [7:0] region, int part0, int part1, ref logic [39:0] bases[$]);
    int page;
    page = 1;
    for (int r = 0; r < part0 + part1; r++) begin
      while (hash_set(line_at(region, page, 0)) == FILLER_SET)
        page++;
      bases.push_back(line_at(region, page, 0));
      leader_record(r < part0 ? 0 : 5, bases[r], 8'h00, 1);
      page++;
    end
    wait_lanes();
    flush_filter(18);
    wait_quiet(80);
  endtask

  // first record from a log position on whose base line the index still holds an entry
  function automatic int held_record(ref logic [39:0] bases[$], input int position);
    while (!index_holds(bases, position))
      position++;
    return position;
  endfunction

  // first use of the oldest line sent to a busy thread and not yet used, the threads in turn
  function automatic void load_use(int lane);
    logic [39:0] line;
    for (int n = 0; n < load_tids.size(); n++) begin
      load_use_turn = (load_use_turn + 1) % load_tids.size();
      if (oldest_unused(load_tids[load_use_turn], line)) begin
        push(lane, line, load_tids[load_use_turn], 1);
        return;
      end
    end
  endfunction

  // A trailer miss of the next busy thread on a line that no record holds. It recovers the
  // thread's stream when the stream is stopped.
  function automatic void load_miss(int lane);
    flush_count++;
    push(lane, {8'hF7, 24'(flush_count), 8'h00}, load_tids[load_miss_turn]);
    load_miss_turn = (load_miss_turn + 1) % load_tids.size();
  endfunction

  // lane 1: a recovering miss in every fourth cycle, else a first use
  function automatic void load_lane1();
    if (load_cycle % 4 == 0)
      load_miss(1);
    else
      load_use(1);
    load_cycle++;
  endfunction

  // Threads 1 to 4 and 7 start one stream each at the given records of part 0, or at the next ones
  // that the index holds, 13 cycles apart. Each runs to 16 lines ahead and stops.
  task automatic start_busy_streams(ref logic [39:0] bases[$], input int first[5]);
    load_tids = '{1, 2, 3, 4, 7};
    foreach (load_tids[b]) begin
      push(0, bases[held_record(bases, first[b])], load_tids[b]);
      idle(0, 12);
    end
    wait_lanes();
    wait_quiet(40);
  endtask

  // With CTRL.enable at 0 the busy threads use every line sent to them, and every busy stream is
  // visited and made runnable. The caller writes CTRL.enable back to 1.
  task automatic hold_busy_streams();
    logic [39:0] lines[$];
    logic [39:0] line;
    reg_write(REG_CTRL, 32'h0);
    model.enable = 0;
    foreach (load_tids[b]) begin
      lines.delete();
      while (oldest_unused(load_tids[b], line))
        lines.push_back(line);
      use_lines(load_tids[b], lines);
    end
    wait_quiet(40);
    load_use_turn = 0;
    load_miss_turn = 0;
    load_cycle = 0;
  endtask

  // cycles from first to last - 1 with a request on either channel, from sent_log entry from on
  function automatic int request_cycles(int from, int first, int last);
    int count;
    int previous;
    count = 0;
    previous = -1;
    for (int i = from; i < sent_log.size(); i++)
      if (sent_log[i].cycle >= first && sent_log[i].cycle < last && sent_log[i].cycle != previous) begin
        count++;
        previous = sent_log[i].cycle;
      end
    return count;
  endfunction

  // WAKE OF A WAITING STREAM UNDER FETCHES IN EVERY CYCLE
  // Rule (interface, Replay and the distance counter): a stream that reaches the newest record
  // waits, and resumes within 20 cycles after its part logs the next record.
  // Thread 6's stream waits at the newest record of part 1 while five busy streams in part 0 fetch
  // in nearly every cycle. In each round of 100 cycles leader 5 misses on a line in a new page
  // (record R) and then on a second one, which closes R. Thread 6 must send R's line within
  // WAKE_BOUND cycles of the miss that closes R:
  //   6   closing miss to R's log write and the count that the estimator sees (intake, filter,
  //       logger, closed-record register, write queue, count register)
  //   20  the resume of the rule, up to the fetch of R
  //   4   fetch to the request at the port, as cycles 4 to 8 of a stream start
  //   10  margin for a fetch that waits for a bank or for lane room
  // The estimator makes the waiting stream pending when the log grows. A granted fetch takes the
  // visit of its cycle, so only a visit in a cycle without a fetch can make the stream runnable.
  //
  // Lane 0 carries the two leader misses and otherwise a first use of the oldest line sent to a
  // busy thread and not yet used, the threads in turn. Lane 1 carries a recovering miss of a busy
  // thread in every fourth cycle and otherwise a first use as on lane 0, so each line is used about
  // one cycle after it is sent. After each round thread 6 uses every line sent to it, one a cycle
  // on lane 0.
  // A stream that is picked again three cycles after its last fetch finds that record still in
  // flight and is not runnable after the visit, so it waits for a cycle without a fetch. So the
  // load differs from one of threads 1 to 4 alone at records 5, 245, 485 and 725 in two ways, each
  // needed on the RTL of 44daa80:
  // - Five busy streams, threads 1 to 4 and 7 at records 5, 75, 145, 215 and 285, so that the
  //   round-robin pick spaces each stream's fetches five cycles apart and none reaches the newest
  //   record of part 0 in 30 rounds. With the four streams alone there were requests in 622 of the
  //   1,200 cycles after the closing misses, and every R left within 28 cycles.
  // - The busy streams are held with CTRL.enable at 0 until every one is runnable, and released
  //   together. Five streams that resumed one by one fell into pairs of fetches, with requests in
  //   641 of the 1,200 cycles.
  //
  // Precondition: requests at the ports in at least REQUEST_PERCENT of the cycles in which the rule
  // runs, from each closing miss to WAKE_BOUND cycles later. A record of one line gives one
  // request, so this counts granted fetches. Streams in pairs of fetches give requests in about half
  // of the cycles. 70% leaves room for an estimator that keeps one slot of each four-cycle frame
  // from fetches.
  task automatic wake_under_fetches();
    localparam int LEADER1         = 5;
    localparam int WAIT_TID        = 6;
    localparam int PART0           = 1000;
    localparam int PART1           = 40;
    localparam int ROUNDS          = 30;
    localparam int ROUND_CYCLES    = 100;
    localparam int WAKE_BOUND      = 6 + 20 + 4 + 10;
    localparam int REQUEST_PERCENT = 70;
    localparam int DRAIN           = 3000;
    int          busy_record[5] = '{5, 75, 145, 215, 285};
    logic [39:0] bases[$];
    logic [39:0] line;
    logic [39:0] record_line[ROUNDS];
    logic [39:0] closing_line[ROUNDS];
    int          closed_at[ROUNDS];
    int          sent_at[ROUNDS];
    int          wait_record;
    int          sent_from;
    int          unsent;
    int          delay;
    int          worst;
    int          worst_round;
    int          late;
    int          window_requests;

    set_leader(0, LEADER1, 1);
    u_rx0.latency_min = 1;
    u_rx1.latency_min = 1;
    foreach (sent_queue[t])
      sent_queue[t].delete();
    one_line_history(8'h91, PART0, PART1, bases);

    // thread 6 at the newest record of part 1
    wait_record = held_record(bases, PART0 + 30);
    trailer_miss(WAIT_TID, bases[wait_record]);
    wait_quiet(40);
    if (sent_queue[WAIT_TID].size() != PART0 + PART1 - 1 - wait_record)
      fail($sformatf("bench: thread %0d sent %0d lines from record %0d of part 1, expected %0d", WAIT_TID,
                     sent_queue[WAIT_TID].size(), wait_record - PART0, PART0 + PART1 - 1 - wait_record));

    start_busy_streams(bases, busy_record);
    hold_busy_streams();
    reg_write(REG_CTRL, 32'h1);
    model.enable = 1;

    // rounds
    log_accepts = 1;
    accept_log.delete();
    sent_from = sent_log.size();
    for (int round = 0; round < ROUNDS; round++) begin
      record_line[round] = line_at(8'h92, 1 + 2 * round, 0);
      closing_line[round] = line_at(8'h92, 2 + 2 * round, 0);
      for (int c = 0; c < ROUND_CYCLES; c++) begin
        @(posedge core_clk);
        if (c == 0)
          push(0, record_line[round], LEADER1);
        else if (c == 1)
          push(0, closing_line[round], LEADER1);
        else
          load_use(0);
        load_lane1();
      end
      @(posedge core_clk);
      while (oldest_unused(WAIT_TID, line))
        push(0, line, WAIT_TID, 1);
      while (lane_q0.size() > 0) begin
        load_lane1();
        @(posedge core_clk);
      end
    end

    // Thread 6 uses its lines until every R has been sent.
    for (int c = 0; c < DRAIN; c++) begin
      @(posedge core_clk);
      if (lane_q0.size() == 0 && oldest_unused(WAIT_TID, line))
        push(0, line, WAIT_TID, 1);
      unsent = 0;
      foreach (record_line[n]) begin
        sent_at[n] = -1;
        for (int i = sent_from; i < sent_log.size(); i++)
          if (sent_log[i].tid == WAIT_TID && sent_log[i].line == record_line[n])
            sent_at[n] = sent_log[i].cycle;
        if (sent_at[n] < 0)
          unsent++;
      end
      if (unsent == 0)
        break;
    end
    wait_lanes();
    wait_quiet(60);

    // delays and load
    worst = -1;
    worst_round = 0;
    late = 0;
    window_requests = 0;
    foreach (record_line[n]) begin
      closed_at[n] = -1;
      foreach (accept_log[i])
        if (accept_log[i].tid == LEADER1 && accept_log[i].line == closing_line[n])
          closed_at[n] = accept_log[i].cycle;
      if (closed_at[n] < 0) begin
        fail($sformatf("bench: the miss that closes record R of round %0d was not accepted", n));
        continue;
      end
      delay = sent_at[n] >= 0 ? sent_at[n] - closed_at[n] : cycle - closed_at[n];
      if (delay > worst) begin
        worst = delay;
        worst_round = n;
      end
      if (delay > WAKE_BOUND)
        late++;
      window_requests += request_cycles(sent_from, closed_at[n], closed_at[n] + WAKE_BOUND);
    end
    log_accepts = 0;
    accept_log.delete();
    note($sformatf("wake under fetches: requests in %0d of the %0d cycles after the closing misses; R sent at most %0d cycles after its closing miss (round %0d); %0d of %0d rounds over %0d",
                   window_requests, ROUNDS * WAKE_BOUND, worst, worst_round, late, ROUNDS, WAKE_BOUND));
    $display("FIGURE wake_resume_cycles_max %0d", worst);
    if (100 * window_requests < REQUEST_PERCENT * ROUNDS * WAKE_BOUND)
      fail($sformatf("wake under fetches: requests in only %0d of the %0d cycles after the closing misses, expected at least %0d%%",
                     window_requests, ROUNDS * WAKE_BOUND, REQUEST_PERCENT));
    if (late > 0)
      fail($sformatf("a stream that reaches the newest record resumes within 20 cycles after its part logs the next record: thread %0d sent record R's line %h in cycle %0d, %0d cycles after the miss that closed R in cycle %0d (round %0d, bound %0d); %0d of %0d rounds late",
                     WAIT_TID, record_line[worst_round], sent_at[worst_round], worst, closed_at[worst_round], worst_round,
                     WAKE_BOUND, late, ROUNDS));
    u_rx0.latency_min = 2;
    u_rx1.latency_min = 2;
  endtask

  // LAPPED STREAM UNDER FETCHES IN EVERY CYCLE
  // Rule (plan, Lag estimator): slot 0 visits the next context in round-robin order over all 64, so
  // each valid context is visited at least every 256 cycles, and the visit frees a context whose
  // lag reaches the part size.
  // Thread 6's stream runs to 16 lines ahead in part 1 and stops. Leader 5 then logs records in
  // part 1, one a cycle, until the lap is LAP_MISSES misses away. The busy streams of
  // wake_under_fetches are held and released under the same load (first uses on both lanes and a
  // recovering miss in every fourth cycle on lane 1). LEAD_IN cycles into the load, the last misses,
  // one a cycle on lane 0, take part 1 past thread 6's stream by the part size. STAT_FREED is read
  // back to back from the lap on. Bound, in cycles from the cycle in which the bench logs the
  // record that overtakes the stream to the request of a read that must show the free:
  //   5    the block's log count follows the bench's through the intake, filter and logger registers
  //   256  the sweep of slot 0 comes back to the stream within 64 contexts x 4 cycles
  //   3    visit update to free event, statistics event register, STAT_FREED counter
  //   3    margin for where the lap watch and the read request fall within their cycles
  // The read samples the counter after its request, so a read asked later than the bound that still
  // shows no free fails, whatever the register port's latency. The figure is the cycle in which the
  // first read that shows the free returns, less the lap cycle, so it can exceed the free's delay
  // by one read (about 30 cycles).
  //
  // With a record a cycle on lane 0 for the whole load, the sweep steps in the cycles of slot 0
  // without a fetch, and a log write that refuses a fetch's bank read makes such cycles. The outcome
  // then depends on where the sweep stands at the lap. On the RTL of 44daa80:
  // - Threads 1 to 4 at records 5, 245, 485 and 725, lane 1 as in wake_under_fetches, thread 6 at
  //   records 3 to 10 of part 1 in eight trials: the first read that showed the free was asked 26
  //   or 27 cycles after the lap in two trials and 709 to 714 cycles after it in the other six.
  // - The five busy streams, held and released, with first uses alone on lane 1: asked 333 and
  //   1,136 cycles after the lap in two trials.
  // With only the last LAP_MISSES records logged under the load, nearly every cycle after the lap
  // has a request. The case still runs TRIALS times, with the busy streams TRIAL_SHIFT records
  // further on in each trial, because where the sweep stands at the lap is not under the bench's
  // control.
  //
  // Precondition: requests at the ports in at least REQUEST_PERCENT of the cycles from the lap to
  // the return of the first read that shows the free, or to the first read asked after the bound,
  // as in wake_under_fetches.
  task automatic lapped_under_fetches();
    localparam int LEADER1         = 5;
    localparam int IDLE_TID        = 6;
    localparam int PART0           = 1000;
    localparam int PART1           = 40;
    localparam int TRIALS          = 2;
    localparam int TRIAL_SHIFT     = 3;
    localparam int LAP_MISSES      = 3;
    localparam int LEAD_IN         = 100;   // load cycles before the last misses
    localparam int LOAD            = 1500;
    localparam int FREE_BOUND      = 5 + 256 + 3 + 3;
    localparam int REQUEST_PERCENT = 70;
    int          busy_record[5];
    logic [39:0] bases[$];
    int          idle_record;
    int          lap_count;
    int          early_misses;
    int          load_start;
    int          lapped_at;
    int          freed_at;
    int          asked_at;
    int          late_ask;
    int          sent_from;
    int          window_end;
    int          window_requests;
    int          delay;
    int          worst;
    bit          load_done;
    logic [7:0]  lap_region;
    logic [31:0] freed_before;
    logic [31:0] drops_before;
    logic [31:0] value;

    worst = -1;
    for (int trial = 0; trial < TRIALS; trial++) begin
      set_leader(0, LEADER1, 1);
      u_rx0.latency_min = 1;
      u_rx1.latency_min = 1;
      foreach (sent_queue[t])
        sent_queue[t].delete();
      bases.delete();
      one_line_history(8'h93 + 8'(2 * trial), PART0, PART1, bases);
      lap_region = 8'h94 + 8'(2 * trial);

      // thread 6 runs to 16 lines ahead and stops
      idle_record = held_record(bases, PART0 + 3);
      trailer_miss(IDLE_TID, bases[idle_record]);
      wait_quiet(40);
      if (sent_queue[IDLE_TID].size() != DIST_LIMIT)
        fail($sformatf("bench: thread %0d sent %0d lines from record %0d of part 1, expected %0d", IDLE_TID,
                       sent_queue[IDLE_TID].size(), idle_record - PART0, DIST_LIMIT));
      // The stream has read records p to p + 16, so the lap comes at count p + 17 + 1,024 of part 1.
      lap_count = idle_record - PART0 + 1 + DIST_LIMIT + 1024;

      busy_record = '{5, 75, 145, 215, 285};
      foreach (busy_record[b])
        busy_record[b] += TRIAL_SHIFT * trial;
      start_busy_streams(bases, busy_record);

      // Part 1 up to LAP_MISSES misses short of the lap. The last of these records closes when it
      // has been idle for 64 cycles.
      early_misses = lap_count - LAP_MISSES + 1 - model.log_count[1];
      for (int m = 0; m < early_misses; m++)
        push(0, line_at(lap_region, 1 + m, 0), LEADER1);
      wait_lanes();
      wait_quiet(80);
      if (model.log_count[1] != lap_count - LAP_MISSES + 1)
        fail($sformatf("bench: part 1 holds %0d records before the load, expected %0d", model.log_count[1],
                       lap_count - LAP_MISSES + 1));

      hold_busy_streams();
      reg_read(REG_FREED, freed_before);
      reg_read(REG_LOG_DROPS, drops_before);
      reg_write(REG_CTRL, 32'h1);
      model.enable = 1;

      // the load, with the last misses of the lap on lane 0 after LEAD_IN cycles
      sent_from = sent_log.size();
      load_start = cycle;
      lapped_at = -1;
      load_done = 0;
      fork
        for (int c = 0; c < LOAD && !load_done; c++) begin
          @(posedge core_clk);
          if (c >= LEAD_IN && c < LEAD_IN + LAP_MISSES)
            push(0, line_at(lap_region, 1 + early_misses + c - LEAD_IN, 0), LEADER1);
          else
            load_use(0);
          load_lane1();
        end
        while (lapped_at < 0 && cycle - load_start < LOAD) begin
          @(negedge core_clk);
          if (model.log_count[1] >= lap_count)
            lapped_at = cycle;
        end
      join_none

      // Reads go on after the bound and after the load, so that a late free is still measured.
      freed_at = -1;
      late_ask = -1;
      window_end = -1;
      while (freed_at < 0 && cycle - load_start < LOAD + 1000) begin
        asked_at = cycle;
        reg_read(REG_FREED, value);
        if (value != freed_before)
          freed_at = cycle;
        else if (late_ask < 0 && lapped_at >= 0 && asked_at - lapped_at > FREE_BOUND)
          late_ask = asked_at;
        if (window_end < 0 && late_ask >= 0)
          window_end = late_ask;
        else if (window_end < 0 && freed_at >= 0)
          window_end = freed_at;
      end
      load_done = 1;
      wait_lanes();
      wait_quiet(60);
      if (lapped_at < 0) begin
        fail($sformatf("bench: part 1 did not overtake thread 6's stream in trial %0d", trial));
        continue;
      end

      // checks
      window_requests = request_cycles(sent_from, lapped_at, window_end);
      delay = freed_at >= 0 ? freed_at - lapped_at : cycle - lapped_at;
      note($sformatf("lapped under fetches, trial %0d: part 1 overtook thread %0d's stream in cycle %0d; the first read that shows the free returned in cycle %0d (%0d cycles); requests in %0d of the %0d cycles from the lap",
                     trial, IDLE_TID, lapped_at, freed_at, delay, window_requests, window_end - lapped_at));
      if (delay > worst)
        worst = delay;
      if (100 * window_requests < REQUEST_PERCENT * (window_end - lapped_at))
        fail($sformatf("lapped under fetches, trial %0d: requests in only %0d of the %0d cycles from the lap, expected at least %0d%%",
                       trial, window_requests, window_end - lapped_at, REQUEST_PERCENT));
      if (late_ask >= 0)
        fail($sformatf("slot 0 visits every valid context at least every 256 cycles, and the visit frees a context whose lag reaches the part size: thread %0d's stream, overtaken by part 1 in cycle %0d, was not freed at a read asked in cycle %0d (%0d cycles, bound %0d); the first read that shows the free returned in cycle %0d (%0d cycles), trial %0d",
                       IDLE_TID, lapped_at, late_ask, late_ask - lapped_at, FREE_BOUND, freed_at, delay, trial));
      expect_reg(REG_LOG_DROPS, drops_before, "bench: log drops while part 1 overtook thread 6's stream, which move the lap");
      expect_reg(REG_FREED, freed_before + 1, $sformatf("lapped under fetches, trial %0d: streams freed", trial));
    end
    $display("FIGURE lapped_free_cycles_max %0d", worst);
    u_rx0.latency_min = 2;
    u_rx1.latency_min = 2;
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
    reset_across_handshake();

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

  // CORE RESET ACROSS A REGISTER HANDSHAKE
  // A write of 0 to CTRL is made while core_rst_n falls 1 to 41 core_clk edges after reg_req rises
  // and stays low for 3 to 12 edges. In the first pass the master holds reg_req for 4 reg_clk edges
  // after it sees reg_ack, in the second it lowers reg_req at once. An ID read is raised one reg_clk
  // cycle after reg_ack is seen low. A write acknowledged before the pin fell was performed before
  // the reset, and only then, so CTRL reads its reset value 1 after the clear pass. A write not yet
  // acknowledged may have been performed before or after the reset, so CTRL reads 1 or 0.
  // The response bound holds only with the core domain out of reset, so it is off for both accesses.
  localparam int CUT_STARTS = 41;
  localparam int CUT_HOLD   = 4;  // reg_clk edges

  task automatic reset_across_handshake();
    int      acked_first;
    int      written_after;
    for (int pass = 0; pass < 2; pass++) begin
      acked_first = 0;
      written_after = 0;
      for (int start = 0; start < CUT_STARTS; start++)
        cut_handshake(pass == 0 ? CUT_HOLD : 0, start, pass == 0 ? 3 + start % 10 : 3 + (start + 6) % 10,
                      acked_first, written_after);
      note($sformatf("core reset across a CTRL write, request held %0d edges: %0d cases, %0d acknowledged before the pin fell, %0d written after the reset",
                     pass == 0 ? CUT_HOLD : 0, CUT_STARTS, acked_first, written_after));
    end
    check_stats("after the resets across register handshakes", 1);
  endtask

  task automatic cut_handshake(int hold, int start, int low_edges, inout int acked_first, inout int written_after);
    logic [31:0] id_value;
    logic [31:0] ctrl_value;
    realtime     request_at;
    bit          acked;
    string       where;
    where = $sformatf("core reset %0d core_clk edges after a CTRL write request, %0d edges low, request held %0d reg_clk edges",
                      start + 1, low_edges, hold);
    u_reg.bound_check = 0;
    acked = 0;
    fork
      begin
        reg_write(REG_CTRL, 32'h0, hold);
        reg_read(REG_ID, id_value);
      end
      begin
        @(posedge reg_req);
        request_at = $realtime;
        repeat (start)
          @(posedge core_clk);
        fork
          core_reset(low_edges);
          begin
            @(negedge core_rst_n);
            acked = u_reg.ack_time > request_at;
          end
        join
      end
    join
    wait_open();
    u_reg.bound_check = 1;
    reg_read(REG_CTRL, ctrl_value);
    if (id_value !== ID_VALUE)
      fail($sformatf("%s: the ID read after the handshake gave %h", where, id_value));
    if (acked) begin
      acked_first++;
      if (ctrl_value !== 32'h1)
        fail($sformatf("%s: CTRL reads %h after a write acknowledged before the pin fell, expected its reset value 1",
                       where, ctrl_value));
    end else if (ctrl_value === 32'h0) begin
      written_after++;
    end else if (ctrl_value !== 32'h1)
      fail($sformatf("%s: CTRL reads %h, expected 1 or 0", where, ctrl_value));
    if (ctrl_value !== 32'h1) begin
      model.enable = 0;
      reg_write(REG_CTRL, 32'h1);
      model.enable = 1;
    end
  endtask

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

  localparam logic [39:0] STALE_TAG_LINE = 40'h55_5140_0041;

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

    // A look-up after BIST in index set 0x05, which is odd, with tag 0x55555. The checkerboard
    // background leaves a valid entry with that tag in every odd set, so only the clear pass keeps
    // this miss from hitting. Thread 2 has no stream, so the miss starts nothing.
    if (hash_set(STALE_TAG_LINE) != 8'h05 || hash_tag(STALE_TAG_LINE) != 20'h55555)
      fail("bench: the stale-entry line does not have set 0x05 and tag 0x55555");
    trailer_miss(2, STALE_TAG_LINE);
    wait_quiet(40);
    expect_reg(REG_BIST_STATUS, 32'h22, "BIST_STATUS kept after traffic");
    check_stats("mbist", 1);
    bist_under_load();
  endtask

  // BIST STARTED UNDER LOAD
  // Leader 0 logs two chains of 24 records of 9 lines, and streams of threads 1 and 2 replay one
  // chain each. First uses return on both lanes 2 cycles after each request and the receivers free
  // each entry 1 cycle after it is queued, so both channels send in most cycles. BIST_CTRL is then
  // written, 10 times with the write at a different delay into the load. BIST clears the log and
  // the index, so each run logs its own chains. The receivers fail a request made while
  // pfK_credit_ready is low ("sent without a credit"), which covers the first cycle of BIST.
  // Records and first uses still in the pipeline when BIST starts are not counted in the statistics,
  // and the interface gives no rule for them, so the model runs loose here and only the counts
  // taken at the ports are compared.
  localparam int LOADED_BISTS = 10;
  localparam int LOAD_RECORDS = 24;

  task automatic bist_under_load();
    logic [31:0] status;
    logic [39:0] chain[2][LOAD_RECORDS];
    logic [7:0]  region;
    int          waited;
    int          close_cycle;
    int          load_cycle;
    int          last_open[2];
    int          both_cycles;
    int          busy_starts;
    model.exact = 0;
    u_rx0.latency_min = 1;
    u_rx1.latency_min = 1;
    use_delay = 2;
    busy_starts = 0;
    for (int run = 0; run < LOADED_BISTS; run++) begin
      set_leader(0, 0, 0);
      region = 8'hC0 + 8'(run);
      for (int c = 0; c < 2; c++)
        for (int r = 0; r < LOAD_RECORDS; r++) begin
          chain[c][r] = line_at(region, 1 + 8 * c + r / 4, (r % 4) * 16);
          leader_record(0, chain[c][r], 8'hFF, 0);
        end
      flush_filter();
      wait_quiet(80);
      respond[1] = 1;
      respond[2] = 1;
      push(0, chain[0][0], 1);
      push(1, chain[1][0], 2);
      waited = 0;
      while (!(pf0_valid === 1'b1 && pf1_valid === 1'b1) && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 200)
        fail($sformatf("bench: both channels never sent in one cycle before BIST start %0d", run));
      load_cycle = cycle;
      cycles(3 * run);

      // the cycle in which pfK_credit_ready is first low
      close_cycle = -1;
      fork
        begin
          int closing;
          closing = 0;
          while (pf0_credit_ready === 1'b1 && pf1_credit_ready === 1'b1 && closing < 400) begin
            @(negedge core_clk);
            closing++;
          end
          close_cycle = cycle;
        end
      join_none
      run_bist(status, 0);
      respond[1] = 0;
      respond[2] = 0;
      if (status[13:2] !== 12'h000)
        fail($sformatf("BIST start %0d under load reports failing macros %h", run, status[13:2]));

      // load from the first cycle with both channels sending to the last open cycle
      last_open = '{0, 0};
      both_cycles = 0;
      for (int i = sent_log.size() - 1; i >= 0 && sent_log[i].cycle >= load_cycle; i--)
        if (sent_log[i].cycle < close_cycle) begin
          if (sent_log[i].cycle == close_cycle - 1)
            last_open[sent_log[i].channel]++;
          if (sent_log[i].channel == 1 && i > 0 && sent_log[i - 1].cycle == sent_log[i].cycle)
            both_cycles++;
        end
      if (last_open[0] + last_open[1] > 0)
        busy_starts++;
      note($sformatf("BIST start %0d under load: pfK_credit_ready low from cycle %0d, requests in the last open cycle %0d and %0d, both channels sent in %0d of the %0d cycles before",
                     run, close_cycle, last_open[0], last_open[1], both_cycles, close_cycle - load_cycle));
    end
    note($sformatf("BIST under load: a request was sent in the last open cycle before %0d of %0d BIST starts", busy_starts,
                   LOADED_BISTS));
    if (busy_starts < LOADED_BISTS / 2)
      fail($sformatf("bench: a request was sent in the last open cycle before only %0d of %0d BIST starts", busy_starts,
                     LOADED_BISTS));
    u_rx0.latency_min = 2;
    u_rx1.latency_min = 2;

    // port counts
    wait_quiet(40);
    read_stats();
    compare_stat("BIST under load", "STAT_ACCEPTED", stat_value[REG_ACCEPTED], model.st_accepted);
    compare_stat("BIST under load", "STAT_FILTERED", stat_value[REG_FILTERED], model.st_filtered);
    compare_stat("BIST under load", "STAT_SENT0", stat_value[REG_SENT0], model.st_sent[0]);
    compare_stat("BIST under load", "STAT_SENT1", stat_value[REG_SENT1], model.st_sent[1]);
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
