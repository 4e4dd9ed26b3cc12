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

    // every slot of threads 2 and 0, leader 1
    set_leader(1, 0, 0);
    slot_sweep(2, 8'h42, 0, 1);
    slot_sweep(0, 8'h40, 1, 1);
    check_stats("smoke, every slot", 1);
    print_latency();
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
    check_stats("latency, every slot", 1);
    print_latency();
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
  endtask

  // EVERY SLOT OF A THREAD
  // Streams open in slots 0 to 7 in turn. Each catches up with the leader, resumes when new records
  // are logged, and is left stopped. The probes then charge first uses to each slot by its page tag.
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

    // The miss filter is flushed by a thread without streams, because a miss of a thread
    // whose stream is stopped would recover it.
    worst_resume = 0;
    flush_tid = -1;
    for (int t = 7; t >= 0; t--)
      if (flush_tid < 0 && t != tid && t != leader && model.current[t] == null)
        flush_tid = t;
    model.uncontended = 0;
    for (int slot = 0; slot < 8; slot++) begin
      fillers(leader, SEPARATION, 1);
      for (int r = 0; r < 3; r++) begin
        group[r] = line_at(region, 16 * slot + r + 1, r == 2 ? 40 : 0);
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
        wait_line[r] = line_at(region, 16 * slot + 4 + r, 8 * r);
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
        lines.push_back(line_at(region, 16 * slot + 10 + r, 0));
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

    // credit error flags
    u_rx0.inject_extra = 1;
    cycles(20);
    expect_reg(REG_STATUS, 32'h5, "STATUS after an extra credit on channel 0", 32'hF);
    u_rx1.inject_extra = 1;
    cycles(20);
    expect_reg(REG_STATUS, 32'hD, "STATUS after an extra credit on channel 1", 32'hF);
    $display("FIGURE register_response_ns %.1f", u_reg.worst_response);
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
    core_reset(3);
    wait_open();
    cycles(30);
    expect_reg(REG_STATUS, 32'h1, "STATUS after a reset with every receiver entry free", 32'hF);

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
    wait_quiet(60);
    respond[1] = 0;
    model.check_quiet("traffic across the port reset");
    check_stats("after the port reset", 1);
  endtask

  // MBIST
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

    // clean run
    run_bist(status, 1);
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
  // Record lines come from an odd-multiplier scramble, so every bus and compare sees changing data.
  function automatic logic [39:0] virus_line(int record);
    logic [25:0] page;
    page = 26'(record) * 26'h2AA_AAAB + 26'h155_5555;
    return {(record % 2 ? 8'hAA : 8'h55) ^ 8'(record >> 1), page, 6'(record % 2 ? 0 : 16)};
  endfunction

  task automatic test_virus();
    localparam int HISTORY = 200;
    localparam int WINDOW = 1000;
    localparam int WARM_UP = 60;
    logic [7:0]  footprint[4] = '{8'hFF, 8'h7F, 8'hFE, 8'hDF};
    logic [39:0] use_fifo[$];
    int          record_of[logic [39:0]];
    logic [39:0] lines[$];
    int          next_record;
    int          demand;
    int          used_sends;
    int          trailer;
    longint      window_accepted;
    longint      window_sent;
    int          window_cycle;
    int          window_both;
    boot();
    model.exact = 0;
    u_rx0.latency_min = 1;
    u_rx1.latency_min = 1;

    // dense history
    for (int r = 0; r < HISTORY; r++) begin
      lines_of_record(virus_line(r), footprint[r % 4], lines);
      record_of[virus_line(r)] = r;
    end
    foreach (lines[i])
      push(i % 2, lines[i], 0);
    lines.delete();
    wait_lanes();
    flush_filter();
    wait_quiet(80);

    // four trailers
    for (int t = 1; t <= 4; t++)
      push(t % 2, virus_line((t - 1) * 50), t);
    wait_lanes();
    next_record = HISTORY;
    demand = 0;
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

      // new leader records
      if (lane_q0.size() == 0) begin
        if (lines.size() == 0) begin
          lines_of_record(virus_line(next_record), footprint[next_record % 4], lines);
          record_of[virus_line(next_record)] = next_record;
          next_record++;
        end
        push(0, lines.pop_front(), 0);
      end

      // demand misses, resyncs and uses
      if (lane_q1.size() == 0) begin
        trailer = 1 + (c / 4) % 4;
        if (c % 64 == 32) begin
          int record;
          record = 0;
          for (int i = sent_log.size() - 1; i >= 0 && i >= sent_log.size() - 64; i--)
            if (sent_log[i].tid == trailer) begin
              for (int back = 0; back < 9; back++)
                if (record_of.exists(sent_log[i].line - back)) begin
                  record = record_of[sent_log[i].line - back];
                  break;
                end
              break;
            end
          push(1, virus_line(record + 6), trailer);
        end else if (c % 4 == 0 || use_fifo.size() == 0) begin
          demand++;
          push(1, {8'h9F ^ 8'(demand), 26'(demand) * 26'h155_5557, 6'(demand)}, trailer);
        end else begin
          int use_tid;
          use_tid = 1;
          for (int i = sent_log.size() - 1; i >= 0 && i >= sent_log.size() - 256; i--)
            if (sent_log[i].line == use_fifo[use_fifo.size() - 1]) begin
              use_tid = sent_log[i].tid;
              break;
            end
          push(1, use_fifo.pop_back(), use_tid, 1);
        end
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
