// Transaction-level reference model of the prefetcher for the top-level testbench.
package ipf_ref_pkg;
  import ipf_pkg::*;

  // SIZES SEEN AT THE PORTS
  localparam int MISS_FILTER_DEPTH = ipf_pkg::FILTER_ENTRIES;
  localparam int SEND_WINDOW       = ipf_pkg::FILTER_ENTRIES;
  localparam int MAX_LATENCY       = 10;
  localparam int START_LATENCY     = 8;

  // CLOSED LOG RECORD
  class ipf_record;
    logic [39:0] line;
    logic [7:0]  footprint;
    int          leader;
    int          part;
    int          count;

  endclass

  // STREAM
  class ipf_stream;
    int          tid;
    int          slot;
    bit          valid;
    int          gen;
    int          part;
    int          ptr;
    int          distance;    // lines planned and not yet used
    bit          stopped;     // reached 16 lines sent and not used; cleared below 8
    int          useful;
    bit          has_page;
    logic [11:0] page;
    int          outstanding;
  endclass

  // LINES THAT ONE FETCHED RECORD IS EXPECTED TO SEND
  class ipf_plan;
    ipf_stream   stream;
    int          gen;
    int          record_count;
    logic [39:0] lines[$];
    int          channel;
    int          next_index;
    int          next_on[2];  // a replay record read in parts: next index on each channel
    bit          optional;
    int          start_id;
    int          sent;
  endclass

  class ipf_expect;
    ipf_plan plan;
    int      index;
    bit      sent;
  endclass

  // THE MODEL
  class ipf_ref_model;
    bit          exact;
    bit          flood;
    bit          drops_unknown;
    int          errors;
    int          max_errors_shown;
    int          now;

    // configuration
    int          leader0;
    int          leader1;
    bit          leader1_en;
    bit          enable;

    // miss filter
    logic [39:0] filter_q[$];

    // logger and log
    bit          open_valid[2];
    logic [39:0] open_base[2];
    logic [7:0]  open_footprint[2];
    int          open_last[2];
    ipf_record   log_records[longint];
    int          log_count[2];

    // index
    int          index_pos[int];
    int          set_tags[int];
    bit          set_unsure[int];

    // streams
    ipf_stream   slots[64];
    ipf_stream   current[8];

    // expected lines
    ipf_expect   expect_map[logic [42:0]][$];
    ipf_plan     plans[$];

    // stream starts and latency
    int          start_cycle[int];
    bit          start_seen[int];
    bit          start_uncontended[int];
    bit          start_timed[int];
    int          start_total;
    bit          uncontended;
    bit          credit_starved;  // the receivers hold back credits, so the latency bound does not apply
    int          max_latency;
    int          last_send_slot;

    // The model keeps no lane or open-queue room. A test that runs out of room lists the
    // outcome of the next index hits, 1 for a hit that must find no room.
    bit          room_drop[$];

    // duplicate filter, predicted only where a test asks for it
    bit          predict_duplicates;
    logic [39:0] sent_window[$];

    // loose-mode knowledge
    bit          known_line[logic [39:0]];
    bit          trailer_seen[8];
    int          thread_outstanding[8];

    // statistics
    longint      st_accepted;
    longint      st_filtered;
    longint      st_closed;
    longint      st_hits;
    longint      st_starts;
    longint      st_start_fails;
    longint      st_start_drops;
    longint      st_uses;
    longint      st_uses_lost;
    longint      st_use_records;
    longint      st_freed;
    longint      st_sent[2];
    longint      st_duplicates;

    function new();
      max_errors_shown = 40;
      errors = 0;
      now = 0;
      exact = 1;
      uncontended = 0;
      credit_starved = 0;
      predict_duplicates = 0;
      max_latency = 0;
      start_total = 0;
      reset();
    endfunction

    function automatic void fail(string message);
      errors++;
      if (errors <= max_errors_shown)
        $display("ERROR model cycle %0d: %s", now, message);
    endfunction

    // RESET
    function automatic void reset();
      leader0 = 0;
      leader1 = 0;
      leader1_en = 0;
      enable = 1;
      filter_q.delete();
      flood = 0;
      drops_unknown = 0;
      clear_log();
      index_pos.delete();
      set_tags.delete();
      set_unsure.delete();
      free_all();
      expect_map.delete();
      plans.delete();
      room_drop.delete();
      sent_window.delete();
      known_line.delete();
      foreach (trailer_seen[t]) trailer_seen[t] = 0;
      foreach (thread_outstanding[t]) thread_outstanding[t] = 0;
      st_accepted = 0;
      st_filtered = 0;
      st_closed = 0;
      st_hits = 0;
      st_starts = 0;
      st_start_fails = 0;
      st_start_drops = 0;
      st_uses = 0;
      st_uses_lost = 0;
      st_use_records = 0;
      st_freed = 0;
      st_sent[0] = 0;
      st_sent[1] = 0;
      st_duplicates = 0;
    endfunction

    function automatic void clear_log();
      for (int j = 0; j < 2; j++) begin
        open_valid[j] = 0;
        log_count[j] = 0;
      end
      log_records.delete();
    endfunction

    function automatic void free_all();
      for (int c = 0; c < 64; c++) begin
        if (slots[c] != null && slots[c].valid)
          retire(slots[c]);
        slots[c] = null;
      end
      for (int t = 0; t < 8; t++)
        current[t] = null;
    endfunction

    // LEADER write
    function automatic void restart(int new_leader0, int new_leader1, bit new_leader1_en);
      settle();
      leader0 = new_leader0;
      leader1 = new_leader1;
      leader1_en = new_leader1_en;
      clear_log();
      free_all();
    endfunction

    // BIST and clear pass
    function automatic void bist();
      settle();
      clear_log();
      free_all();
      sent_window.delete();
      index_pos.delete();
      set_tags.delete();
      set_unsure.delete();
    endfunction

    // HELPERS
    function automatic bit is_leader(int tid);
      return tid == leader0 || (leader1_en && tid == leader1);
    endfunction

    function automatic int part_of_leader(int tid);
      return (leader1_en && tid == leader1 && leader1 != leader0) ? 1 : 0;
    endfunction

    function automatic int part_size();
      return leader1_en ? 1024 : 2048;
    endfunction

    function automatic longint record_key(int part, int count);
      return longint'(part) * 64'd1000000 + count;
    endfunction

    function automatic ipf_record record_at(int part, int count);
      if (count < 0 || count >= log_count[part] || count <= log_count[part] - 1 - part_size())
        return null;
      return log_records[record_key(part, count)];
    endfunction

    function automatic int position_of(int part, int count);
      return leader1_en ? part * 1024 + count % 1024 : count % 2048;
    endfunction

    function automatic bit in_filter(logic [39:0] line);
      foreach (filter_q[i])
        if (filter_q[i] == line)
          return 1;
      return 0;
    endfunction

    function automatic int index_key(logic [39:0] line);
      return {4'd0, hash_set(line), hash_tag(line)};
    endfunction

    // PER-CYCLE TIME
    function automatic void tick(int cycle);
      now = cycle;
      for (int j = 0; j < 2; j++)
        if (open_valid[j] && now - open_last[j] >= 64)
          close_record(j);
    endfunction

    // RECORDS ACCEPTED IN ONE CYCLE
    function automatic void accept_cycle(bit valid[2], logic [39:0] line[2], int tid[2], bit kind[2]);
      bit passed[2];
      settle();

      // miss filter, lane 0 first
      for (int k = 0; k < 2; k++) begin
        passed[k] = 0;
        if (!valid[k])
          continue;
        st_accepted++;
        if (kind[k]) begin
          passed[k] = 1;
          continue;
        end
        if (in_filter(line[k])) begin
          st_filtered++;
          continue;
        end
        passed[k] = 1;
        filter_q.push_back(line[k]);
        if (filter_q.size() > MISS_FILTER_DEPTH)
          void'(filter_q.pop_front());
      end

      // Trailer look-ups see the index and log as they were before this cycle's closes.
      for (int k = 0; k < 2; k++)
        if (valid[k] && passed[k] && !kind[k] && !is_leader(tid[k]))
          trailer_miss(tid[k], line[k]);

      for (int k = 0; k < 2; k++)
        if (valid[k] && passed[k] && !kind[k] && is_leader(tid[k]))
          leader_miss(part_of_leader(tid[k]), tid[k], line[k]);

      for (int k = 0; k < 2; k++)
        if (valid[k] && kind[k])
          first_use(tid[k], line[k]);
    endfunction

    // LOGGER
    function automatic void leader_miss(int part, int tid, logic [39:0] line);
      logic [39:0] distance;
      distance = line - open_base[part];
      if (open_valid[part] && line[39:6] == open_base[part][39:6] && line > open_base[part] && distance <= 8) begin
        open_footprint[part][distance - 1] = 1'b1;
        open_last[part] = now;
        return;
      end
      if (open_valid[part])
        close_record(part);
      open_valid[part] = 1;
      open_base[part] = line;
      open_footprint[part] = 8'h00;
      open_last[part] = now;
    endfunction

    function automatic void close_record(int part);
      ipf_record record;
      int key;
      int set;
      record = new();
      record.line = open_base[part];
      record.footprint = open_footprint[part];
      record.leader = part == 0 ? leader0 : leader1;
      record.part = part;
      record.count = log_count[part];
      open_valid[part] = 0;
      log_records[record_key(part, record.count)] = record;
      log_count[part]++;
      st_closed++;
      known_line[record.line] = 1;
      for (int i = 0; i < 8; i++)
        if (record.footprint[i])
          known_line[record.line + 1 + i] = 1;

      // index insert
      key = index_key(record.line);
      set = hash_set(record.line);
      if (flood)
        set_unsure[set] = 1;
      if (!index_pos.exists(key)) begin
        if (!set_tags.exists(set))
          set_tags[set] = 0;
        set_tags[set]++;
        if (set_tags[set] > 4)
          set_unsure[set] = 1;
      end
      index_pos[key] = position_of(part, record.count);
    endfunction

    // STREAM START AND RECOVERY
    function automatic void trailer_miss(int tid, logic [39:0] line);
      ipf_stream stream;
      int key;
      int set;
      int position;
      int part;
      int count;
      ipf_record first;
      ipf_record second;

      trailer_seen[tid] = 1;
      thread_outstanding[tid] = 0;
      stream = current[tid];
      if (stream != null && stream.valid && stream.stopped) begin
        stream.distance = unsent_lines(stream);
        stream.stopped = 0;
        stream.outstanding = 0;
      end
      if (!exact)
        return;

      key = index_key(line);
      set = hash_set(line);
      if (set_unsure[set] && index_pos.exists(key))
        fail($sformatf("bench: look-up of line %h in index set %0d, whose content the model cannot predict", line, set));
      if (!index_pos.exists(key))
        return;
      st_hits++;
      if (!enable || (room_drop.size() > 0 && room_drop.pop_front())) begin
        st_start_drops++;
        return;
      end
      position = index_pos[key];
      part = leader1_en ? position / 1024 : 0;
      count = -1;
      for (int n = log_count[part] - 1; n >= 0 && n >= log_count[part] - part_size(); n--)
        if (position_of(part, n) == position) begin
          count = n;
          break;
        end
      first = count >= 0 ? record_at(part, count) : null;
      if (first == null || first.line != line) begin
        st_start_fails++;
        return;
      end
      second = record_at(part, count + 1);
      start_stream(tid, part, first, second);
    endfunction

    function automatic void retire(ipf_stream stream);
      foreach (plans[i])
        if (plans[i].stream == stream && plans[i].gen == stream.gen)
          plans[i].optional = 1;
    endfunction

    function automatic void start_stream(int tid, int part, ipf_record first, ipf_record second);
      ipf_stream stream;
      ipf_stream old;
      int slot;
      int offset;
      int start_id;
      string written_note;

      old = current[tid];
      offset = old != null ? first.count - old.ptr : 0;
      if (old != null && old.valid && old.part == part && offset >= -16 && offset <= 63) begin
        stream = old;
        retire(stream);
        stream.gen++;
      end else begin
        slot = -1;
        for (int s = 0; s < 8; s++)
          if (slots[tid * 8 + s] == null || !slots[tid * 8 + s].valid) begin
            slot = s;
            break;
          end
        if (slot < 0)
          slot = victim_slot(tid);
        if (slots[tid * 8 + slot] != null) begin
          retire(slots[tid * 8 + slot]);
          slots[tid * 8 + slot].valid = 0;
        end
        stream = new();
        stream.tid = tid;
        stream.slot = slot;
        stream.valid = 1;
        stream.gen = 0;
        stream.useful = 0;
        stream.has_page = 0;
        slots[tid * 8 + slot] = stream;
      end
      stream.part = part;
      stream.distance = 0;
      stream.stopped = 0;
      stream.outstanding = 0;
      stream.ptr = first.count + (second != null ? 2 : 1);
      current[tid] = stream;
      st_starts++;

      start_id = start_total++;
      written_note = second != null ? "" : ", record p + 1 not yet written";
      $display("NOTE model cycle %0d: stream start %0d of thread %0d slot %0d at record %0d of part %0d%s", now, start_id,
               tid, stream.slot, first.count, part, written_note);
      start_cycle[start_id] = now;
      start_seen[start_id] = 0;
      start_uncontended[start_id] = uncontended;
      start_timed[start_id] = !credit_starved;
      add_plan(stream, first, 1, 0, start_id);
      if (second != null)
        add_plan(stream, second, 0, 1, start_id);
    endfunction

    // Victim key: stopped first, then usefulness. A tie takes the lowest slot, which no test relies on.
    function automatic int victim_slot(int tid);
      int best;
      int best_key;
      int key;
      best = 0;
      best_key = 1 << 20;
      for (int s = 0; s < 8; s++) begin
        key = (slots[tid * 8 + s].stopped ? 0 : 256) + slots[tid * 8 + s].useful;
        if (key < best_key) begin
          best_key = key;
          best = s;
        end
      end
      return best;
    endfunction

    // EXPANSION OF A FETCHED RECORD
    function automatic void add_plan(ipf_stream stream, ipf_record record, bit start_first, bit start_second, int start_id);
      ipf_plan plan;
      ipf_expect entry;
      logic [42:0] key;
      plan = new();
      plan.stream = stream;
      plan.gen = stream.gen;
      plan.record_count = record.count;
      plan.channel = -1;
      plan.next_index = 0;
      plan.next_on = '{0, 0};
      plan.optional = 0;
      plan.start_id = start_id;
      if (!start_first)
        plan.lines.push_back(record.line);
      for (int i = 0; i < 8; i++)
        if (record.footprint[i] && (record.line + 1 + i) >> 6 == record.line >> 6)
          plan.lines.push_back(record.line + 1 + i);
      while ((start_first || start_second) && plan.lines.size() > START_LINES)
        void'(plan.lines.pop_back());

      // A line among the last lines sent is dropped and released at once.
      if (predict_duplicates)
        for (int i = plan.lines.size() - 1; i >= 0; i--)
          foreach (sent_window[j])
            if (sent_window[j] == plan.lines[i]) begin
              plan.lines.delete(i);
              st_duplicates++;
              break;
            end
      stream.distance += plan.lines.size();
      plans.push_back(plan);
      foreach (plan.lines[i]) begin
        entry = new();
        entry.plan = plan;
        entry.index = i;
        entry.sent = 0;
        key = {3'(stream.tid), plan.lines[i]};
        expect_map[key].push_back(entry);
      end
    endfunction

    // REPLAY
    function automatic void settle();
      if (!exact)
        return;
      for (int c = 0; c < 64; c++) begin
        ipf_stream stream;
        ipf_record record;
        stream = slots[c];
        if (stream == null || !stream.valid)
          continue;
        if (log_count[stream.part] - stream.ptr >= part_size()) begin
          free_stream(stream);
          continue;
        end
        // The block reads whole records while the stream is below 16 lines ahead and keeps only
        // the lines that fit under 16; the rest of a record comes from a later read of it. The
        // model plans whole records until 16 lines are planned ahead, so its last record can run
        // past the stop point, and check_quiet accepts it partly sent while the stream is stopped.
        while (enable && !stream.stopped && stream.distance < DIST_LIMIT && stream.ptr < log_count[stream.part]) begin
          record = record_at(stream.part, stream.ptr);
          stream.ptr++;
          add_plan(stream, record, 0, 0, -1);
        end
      end
    endfunction

    function automatic int unsent_lines(ipf_stream stream);
      int count;
      count = 0;
      foreach (plans[i])
        if (plans[i].stream == stream && plans[i].gen == stream.gen)
          count += plans[i].lines.size() - plans[i].sent;
      return count;
    endfunction

    function automatic void free_stream(ipf_stream stream);
      retire(stream);
      stream.valid = 0;
      st_freed++;
      if (current[stream.tid] == stream)
        current[stream.tid] = null;
    endfunction

    // FIRST USES
    function automatic void first_use(int tid, logic [39:0] line);
      ipf_stream stream;
      st_use_records++;
      if (thread_outstanding[tid] > 0)
        thread_outstanding[tid]--;
      if (!exact)
        return;
      stream = null;
      for (int s = 0; s < 8; s++)
        if (slots[tid * 8 + s] != null && slots[tid * 8 + s].valid && slots[tid * 8 + s].has_page
            && slots[tid * 8 + s].page == page_tag(line)) begin
          stream = slots[tid * 8 + s];
          break;
        end
      if (stream == null && current[tid] != null && current[tid].valid)
        stream = current[tid];
      if (stream == null) begin
        st_uses_lost++;
        return;
      end
      st_uses++;
      if (stream.distance > 0)
        stream.distance--;
      // A first use of a line fetched and not yet sent counts too, as the block counts lines
      // from their fetch, so the count can fall below 0 by the lines planned and not yet sent.
      if (stream.outstanding > -unsent_lines(stream))
        stream.outstanding--;
      if (stream.stopped && stream.outstanding < DIST_RESUME)
        stream.stopped = 0;
      stream.useful++;
      if (stream.useful >= 255)
        for (int s = 0; s < 8; s++)
          if (slots[tid * 8 + s] != null && slots[tid * 8 + s].valid)
            slots[tid * 8 + s].useful = (slots[tid * 8 + s] == stream ? 255 : slots[tid * 8 + s].useful) / 2;
    endfunction

    // A REQUEST SEEN AT THE EAST PORT
    function automatic void observe_send(int channel, logic [39:0] line, int tid);
      logic [42:0] key;
      ipf_expect entry;
      ipf_plan plan;
      int latency;

      st_sent[channel]++;
      last_send_slot = -1;
      sent_window.push_back(line);
      if (sent_window.size() > SEND_WINDOW)
        void'(sent_window.pop_front());
      if (!exact) begin
        if (!known_line.exists(line))
          fail($sformatf("channel %0d sent line %h, which no logged record holds", channel, line));
        if (!trailer_seen[tid])
          fail($sformatf("channel %0d sent line %h for thread %0d, which has made no trailer miss", channel, line, tid));
        if (is_leader(tid))
          fail($sformatf("channel %0d sent line %h for leader thread %0d", channel, line, tid));
        thread_outstanding[tid]++;
        if (thread_outstanding[tid] > DIST_LIMIT * SLOTS)
          fail($sformatf("thread %0d has %0d lines ahead, over %0d", tid, thread_outstanding[tid], DIST_LIMIT * SLOTS));
        return;
      end

      settle();
      key = {3'(tid), line};
      entry = null;
      // A plan of the stream's current generation goes first: a retired plan can hold lines of a
      // record that its stream never finished, which the new generation sends itself.
      if (expect_map.exists(key))
        foreach (expect_map[key][i])
          if (!expect_map[key][i].sent && !expect_map[key][i].plan.optional) begin
            entry = expect_map[key][i];
            break;
          end
      if (entry == null && expect_map.exists(key))
        foreach (expect_map[key][i])
          if (!expect_map[key][i].sent) begin
            entry = expect_map[key][i];
            break;
          end
      if (entry == null) begin
        fail($sformatf("channel %0d sent line %h for thread %0d, which the model does not expect%s", channel, line, tid,
                       expect_map.exists(key) ? " again" : ""));
        return;
      end
      entry.sent = 1;
      plan = entry.plan;
      last_send_slot = plan.stream.slot;
      plan.sent++;
      // A start record goes out whole on one channel, in order. A replay record can be read in
      // parts, each on one channel: its lines go out in order on each channel.
      if (plan.start_id >= 0) begin
        if (plan.channel < 0)
          plan.channel = channel;
        else if (plan.channel != channel)
          fail($sformatf("line %h of record %0d went to channel %0d, the record's earlier lines to channel %0d",
                         line, plan.record_count, channel, plan.channel));
        if (entry.index != plan.next_index)
          fail($sformatf("line %h is line %0d of record %0d, expected line %0d first", line, entry.index,
                         plan.record_count, plan.next_index));
      end else if (entry.index < plan.next_on[channel])
        fail($sformatf("line %h is line %0d of record %0d, after line %0d on channel %0d", line, entry.index,
                       plan.record_count, plan.next_on[channel] - 1, channel));
      plan.next_index = entry.index + 1;
      plan.next_on[channel] = entry.index + 1;

      if (plan.start_id >= 0 && !start_seen[plan.start_id]) begin
        start_seen[plan.start_id] = 1;
        latency = now - start_cycle[plan.start_id];
        $display("NOTE model cycle %0d: first request of stream start %0d after %0d cycles", now, plan.start_id, latency);
        if (latency > max_latency)
          max_latency = latency;
        if (latency > MAX_LATENCY && start_timed[plan.start_id])
          fail($sformatf("first prefetch of a stream start after %0d cycles, limit %0d", latency, MAX_LATENCY));
        if (start_uncontended[plan.start_id] && latency != START_LATENCY)
          fail($sformatf("first prefetch of an uncontended stream start after %0d cycles, specified %0d", latency,
                         START_LATENCY));
      end

      if (plan.stream.valid && plan.gen == plan.stream.gen) begin
        plan.stream.has_page = 1;
        plan.stream.page = page_tag(line);
        plan.stream.outstanding++;
        if (plan.stream.outstanding >= DIST_LIMIT)
          plan.stream.stopped = 1;
        if (plan.stream.outstanding > DIST_LIMIT)
          fail($sformatf("stream of thread %0d slot %0d has %0d lines sent and not used, over %0d",
                         tid, plan.stream.slot, plan.stream.outstanding, DIST_LIMIT));
      end
    endfunction

    // CHECKS AT A QUIET POINT
    function automatic void check_quiet(string where);
      int missing;
      if (!exact)
        return;
      settle();
      missing = 0;
      foreach (plans[i])
        if (!plans[i].optional && plans[i].sent < plans[i].lines.size()
            && !(plans[i].start_id < 0 && plans[i].stream.outstanding >= DIST_RESUME)) begin
          missing++;
          if (missing <= 8)
            fail($sformatf("%s: record %0d of thread %0d sent %0d of its %0d lines (first missing %h)", where,
                           plans[i].record_count, plans[i].stream.tid, plans[i].sent, plans[i].lines.size(),
                           plans[i].lines[plans[i].next_index < plans[i].lines.size() ? plans[i].next_index : 0]));
        end
      foreach (slots[c])
        if (slots[c] != null && slots[c].valid && slots[c].outstanding > DIST_LIMIT)
          fail($sformatf("%s: %0d lines of thread %0d slot %0d sent and not used, over the limit", where,
                         slots[c].outstanding, slots[c].tid, slots[c].slot));
      for (int i = plans.size() - 1; i >= 0; i--)
        if (plans[i].sent == plans[i].lines.size())
          plans.delete(i);
    endfunction

    // QUERIES FOR TESTS
    function automatic int stream_outstanding(int tid, logic [39:0] line);
      foreach (slots[c])
        if (slots[c] != null && slots[c].valid && slots[c].tid == tid && slots[c].has_page
            && slots[c].page == page_tag(line))
          return slots[c].outstanding;
      return -1;
    endfunction

  endclass

endpackage
