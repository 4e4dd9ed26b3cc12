// Self-checking top-level testbench of osimo_ipf, one run per +test.
`timescale 1ns/1ps
module osimo_ipf_tb;
  import ipf_pkg::*;
  import ipf_ref_pkg::*;

  // REGISTER NUMBERS
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CTRL          = 8'h01;
  localparam logic [7:0] REG_LEADER        = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_BIST_CTRL     = 8'h04;
  localparam logic [7:0] REG_BIST_STATUS   = 8'h05;
  localparam logic [7:0] REG_ACCEPTED      = 8'h08;
  localparam logic [7:0] REG_FILTERED      = 8'h09;
  localparam logic [7:0] REG_LOGGED        = 8'h0A;
  localparam logic [7:0] REG_LOG_DROPS     = 8'h0B;
  localparam logic [7:0] REG_INDEX_HITS    = 8'h0C;
  localparam logic [7:0] REG_LOOKUP_DROPS  = 8'h0D;
  localparam logic [7:0] REG_INSERT_DROPS  = 8'h0E;
  localparam logic [7:0] REG_STARTS        = 8'h0F;
  localparam logic [7:0] REG_START_DROPS   = 8'h10;
  localparam logic [7:0] REG_START_FAILS   = 8'h11;
  localparam logic [7:0] REG_SENT0         = 8'h12;
  localparam logic [7:0] REG_SENT1         = 8'h13;
  localparam logic [7:0] REG_DUPLICATES    = 8'h14;
  localparam logic [7:0] REG_USES          = 8'h15;
  localparam logic [7:0] REG_USES_LOST     = 8'h16;
  localparam logic [7:0] REG_FREED         = 8'h17;
  localparam logic [31:0] ID_VALUE         = 32'h4F49_5046;

  // THREAD ROLES AND ADDRESS REGIONS
  localparam int FLUSH_TID       = 7;
  localparam int CLEAR_CYCLES    = 256;
  localparam int WATCHDOG_CYCLES = 120000;

  // CLOCKS AND RESETS
  real  core_period;
  real  reg_period;
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    reg_period = 5.0;
    core_clk = 1'b0;
    forever
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever
      #(2.5) reg_clk = ~reg_clk;
  end

  // DESIGN UNDER TEST
  logic        miss0_valid;
  logic        miss0_ready;
  logic [39:0] miss0_line;
  logic [2:0]  miss0_tid;
  logic        miss0_type;
  logic        miss1_valid;
  logic        miss1_ready;
  logic [39:0] miss1_line;
  logic [2:0]  miss1_tid;
  logic        miss1_type;
  logic        pf0_valid;
  logic [39:0] pf0_line;
  logic [2:0]  pf0_tid;
  logic        pf0_credit;
  logic        pf0_credit_ready;
  logic        pf1_valid;
  logic [39:0] pf1_line;
  logic [2:0]  pf1_tid;
  logic        pf1_credit;
  logic        pf1_credit_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  osimo_ipf dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .miss0_valid      (miss0_valid),
    .miss0_ready      (miss0_ready),
    .miss0_line       (miss0_line),
    .miss0_tid        (miss0_tid),
    .miss0_type       (miss0_type),
    .miss1_valid      (miss1_valid),
    .miss1_ready      (miss1_ready),
    .miss1_line       (miss1_line),
    .miss1_tid        (miss1_tid),
    .miss1_type       (miss1_type),
    .pf0_valid        (pf0_valid),
    .pf0_line         (pf0_line),
    .pf0_tid          (pf0_tid),
    .pf0_credit       (pf0_credit),
    .pf0_credit_ready (pf0_credit_ready),
    .pf1_valid        (pf1_valid),
    .pf1_line         (pf1_line),
    .pf1_tid          (pf1_tid),
    .pf1_credit       (pf1_credit),
    .pf1_credit_ready (pf1_credit_ready),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RECEIVERS AND REGISTER MASTER
  ipf_receiver u_rx0 (
    .clk          (core_clk),
    .valid        (pf0_valid),
    .line         (pf0_line),
    .credit_ready (pf0_credit_ready),
    .credit       (pf0_credit)
  );

  ipf_receiver u_rx1 (
    .clk          (core_clk),
    .valid        (pf1_valid),
    .line         (pf1_line),
    .credit_ready (pf1_credit_ready),
    .credit       (pf1_credit)
  );

  ipf_reg_master u_reg (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .req   (reg_req),
    .we    (reg_we),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .ack   (reg_ack),
    .rdata (reg_rdata)
  );

  // BENCH STATE
  typedef struct {
    logic [39:0] line;
    int          tid;       // -1 for an idle cycle
    bit          kind;      // 1 for a first use
  } record_t;

  typedef struct {
    logic [39:0] line;
    int          tid;
    int          due;
  } use_t;

  typedef struct {
    int          cycle;
    int          channel;
    logic [39:0] line;
    int          tid;
  } send_t;

  typedef struct {
    int          cycle;
    logic [39:0] line;
    int          tid;
    bit          kind;
  } accept_t;

  ipf_ref_model model;
  string        test_name;
  int           seed;
  int           errors;
  int           cycle;
  logic [63:0]  random_state;

  record_t      lane_q0[$];
  record_t      lane_q1[$];
  use_t         use_q[$];
  bit           respond[8];
  int           respond_slot[8];  // -1 answers every stream of the thread
  int           use_delay;
  int           use_jitter;
  send_t        sent_log[$];
  logic [39:0]  sent_queue[8][$];  // lines sent to each thread, oldest first
  bit           log_accepts;
  accept_t      accept_log[$];     // records accepted while log_accepts is set
  logic [39:0]  recent_sends[$];
  bit           unused_line[logic [42:0]];
  int           quiet_cycles;
  int           flush_count;
  int           filler_count;
  bit           test_ready;        // set-up done, the named test may start

  // records accepted by the model, by time
  typedef struct {
    realtime at;
    longint  count;
  } count_at_t;

  count_at_t    accept_history[$];

  // counters for the figures
  longint       accepted_total;
  longint       sent_total;
  int           both_sent_cycles;

  // lines ahead of one watched thread, whose only stream it is
  int           sends_of[8];
  int           uses_of[8];
  int           watch_tid;         // -1 for none
  int           watch_max;
  int           watch_from;        // first entry of sent_log for the watched stream

  // Stop of one watched thread, whose only stream it is: after its lines sent and not used reach 16,
  // it must send nothing until they fall below 8.
  int           stop_tid;          // -1 for none
  bit           stop_seen;         // 16 reached, not yet below 8
  bit           use_at_stop;       // one first use in the cycle after 16 is reached
  int           stop_count;
  int           stop_breaks;

  // reset tracking
  int           core_reset_edges;
  int           core_release_cycle;
  bit           core_closed;       // the core ports must be closed
  bit           open_after_reset;  // the next opening follows a reset pin release
  bit           monitor_on;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR bench cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic int random(int span);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return span <= 0 ? 0 : int'(random_state[31:0] % span);
  endfunction

  // Idle lanes carry changing data with valid low, from a generator of their own.
  logic [63:0] junk_state;

  function automatic logic [63:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  // CYCLE COUNT AND EDGE MONITORS
  realtime last_core_edge;

  always @(posedge core_clk) begin
    cycle++;
    last_core_edge = $realtime;
    if (core_rst_n === 1'b0)
      core_reset_edges++;
    else
      core_reset_edges = 0;
  end

  always @(miss0_ready or miss1_ready or pf0_valid or pf1_valid or pf0_credit_ready or pf1_credit_ready) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (monitor_on && changed != last_core_edge)
      fail("a core-domain port output changed between core_clk edges");
  end

  // reg_ack can rise during a core reset only for an access performed before the reset, whose
  // request was raised before core_rst_n fell. An access requested during the reset waits for it.
  realtime core_reset_fell;

  always @(negedge core_rst_n)
    core_reset_fell = $realtime;

  always @(posedge reg_ack)
    if (monitor_on && core_rst_n === 1'b0 && u_reg.request_time >= core_reset_fell)
      fail("reg_ack rose during a core reset for a request raised during it");

  // Credit pulses sampled at the edge, where the block counts them
  int credit_early[2];

  always @(posedge core_clk) begin
    if (pf0_credit === 1'b1 && pf0_credit_ready !== 1'b1)
      credit_early[0]++;
    if (pf1_credit === 1'b1 && pf1_credit_ready !== 1'b1)
      credit_early[1]++;
  end

  // DRIVER AND MONITOR, ONE CYCLE AT EACH FALLING EDGE
  always @(negedge core_clk) begin
    bit          valid[2];
    bit          accepted[2];
    logic [39:0] line[2];
    int          tid[2];
    bit          kind[2];
    bit          ready[2];
    bit          any_activity;
    record_t     record;
    logic [63:0] junk_value;

    if (model != null && monitor_on) begin
      model.tick(cycle);
      ready[0] = miss0_ready === 1'b1;
      ready[1] = miss1_ready === 1'b1;
      any_activity = 0;

      // ports closed in reset, clear and BIST
      if (core_closed && core_rst_n === 1'b1 && miss0_ready === 1'b1) begin
        if (open_after_reset && cycle - core_release_cycle < CLEAR_CYCLES)
          fail($sformatf("missK_ready rose %0d cycles after the reset pin, before the %0d-cycle clear pass",
                         cycle - core_release_cycle, CLEAR_CYCLES));
        if (miss1_ready !== 1'b1 || pf0_credit_ready !== 1'b1 || pf1_credit_ready !== 1'b1)
          fail("the core ports did not open together");
        core_closed = 0;
        open_after_reset = 0;
      end
      if (core_closed && (miss0_ready !== 1'b0 || miss1_ready !== 1'b0 || pf0_valid !== 1'b0 || pf1_valid !== 1'b0
                          || pf0_credit_ready !== 1'b0 || pf1_credit_ready !== 1'b0))
        fail($sformatf("a core port is open while the core domain is in reset, clearing or in BIST (%0d edges into reset): ready %b%b valid %b%b credit_ready %b%b",
                       core_reset_edges, miss0_ready, miss1_ready, pf0_valid, pf1_valid, pf0_credit_ready, pf1_credit_ready));
      if (monitor_on && $isunknown({miss0_ready, miss1_ready, pf0_valid, pf1_valid, pf0_credit_ready, pf1_credit_ready,
                                    pf0_line, pf1_line, pf0_tid, pf1_tid, scan_out}))
        fail("unknown value at a core output after reset");

      // requests at the east port
      if (pf0_valid === 1'b1 && pf1_valid === 1'b1 && pf0_line == pf1_line)
        fail($sformatf("both channels sent line %h in one cycle", pf0_line));
      for (int channel = 0; channel < 2; channel++) begin
        logic        sent;
        logic [39:0] sent_line;
        int          sent_tid;
        sent = channel == 0 ? pf0_valid : pf1_valid;
        sent_line = channel == 0 ? pf0_line : pf1_line;
        sent_tid = channel == 0 ? pf0_tid : pf1_tid;
        if (sent !== 1'b1)
          continue;
        any_activity = 1;
        sent_total++;
        foreach (recent_sends[i])
          if (recent_sends[i] == sent_line)
            fail($sformatf("channel %0d sent line %h, which is among the last %0d requests", channel, sent_line,
                           SEND_WINDOW));
        recent_sends.push_back(sent_line);
        if (recent_sends.size() > SEND_WINDOW)
          void'(recent_sends.pop_front());
        sent_log.push_back('{cycle, channel, sent_line, sent_tid});
        if (sent_tid == stop_tid && stop_seen) begin
          stop_breaks++;
          fail($sformatf("thread %0d sent line %h with %0d lines ahead, after its stream reached %0d lines ahead and before it fell below %0d",
                         sent_tid, sent_line, sends_of[sent_tid] - uses_of[sent_tid], DIST_LIMIT, DIST_RESUME));
        end
        sends_of[sent_tid]++;
        unused_line[{3'(sent_tid), sent_line}] = 1;
        sent_queue[sent_tid].push_back(sent_line);
        model.observe_send(channel, sent_line, sent_tid);
        if (respond[sent_tid] && (respond_slot[sent_tid] < 0 || model.last_send_slot == respond_slot[sent_tid]))
          use_q.push_back('{sent_line, sent_tid, cycle + use_delay + random(use_jitter + 1)});
      end
      if (pf0_valid === 1'b1 && pf1_valid === 1'b1)
        both_sent_cycles++;

      // Uses count from the edge that accepted them, sends from the cycle they are seen.
      if (watch_tid >= 0) begin
        if (sends_of[watch_tid] - uses_of[watch_tid] > watch_max)
          watch_max = sends_of[watch_tid] - uses_of[watch_tid];
        if (sends_of[watch_tid] - uses_of[watch_tid] > DIST_LIMIT)
          fail($sformatf("thread %0d has %0d lines sent and not used, over %0d", watch_tid,
                         sends_of[watch_tid] - uses_of[watch_tid], DIST_LIMIT));
      end

      // The first use at the stop goes out in this cycle, ahead of lane 0's queue.
      if (stop_tid >= 0 && !stop_seen && sends_of[stop_tid] - uses_of[stop_tid] >= DIST_LIMIT) begin
        logic [39:0] oldest;
        stop_seen = 1;
        stop_count++;
        if (use_at_stop) begin
          use_at_stop = 0;
          if (oldest_unused(stop_tid, oldest))
            lane_q0.push_front('{oldest, stop_tid, 1});
          else
            fail($sformatf("bench: thread %0d has no unused line for its first use at the stop", stop_tid));
        end
      end

      // records at the west port
      for (int k = 0; k < 2; k++) begin
        valid[k] = 0;
        junk_value = junk();
        line[k] = junk_value[39:0];
        tid[k] = int'(junk_value[42:40]);
        kind[k] = junk_value[43];
        if (k == 0 ? lane_q0.size() > 0 : lane_q1.size() > 0) begin
          record = k == 0 ? lane_q0[0] : lane_q1[0];
          any_activity = 1;
          if (record.tid < 0) begin
            if (k == 0)
              void'(lane_q0.pop_front());
            else
              void'(lane_q1.pop_front());
          end else begin
            valid[k] = 1;
            line[k] = record.line;
            tid[k] = record.tid;
            kind[k] = record.kind;
          end
        end else if (use_q.size() > 0 && use_q[0].due <= cycle) begin
          valid[k] = 1;
          line[k] = use_q[0].line;
          tid[k] = use_q[0].tid;
          kind[k] = 1;
          void'(use_q.pop_front());
          any_activity = 1;
        end
        accepted[k] = valid[k] && ready[k];
        if (accepted[k] && (k == 0 ? lane_q0.size() > 0 : lane_q1.size() > 0)
            && (k == 0 ? lane_q0[0].tid >= 0 : lane_q1[0].tid >= 0)) begin
          if (k == 0)
            void'(lane_q0.pop_front());
          else
            void'(lane_q1.pop_front());
        end else if (valid[k] && !ready[k] && kind[k] && !(k == 0 ? lane_q0.size() > 0 : lane_q1.size() > 0))
          use_q.push_front('{line[k], tid[k], cycle});
        if (accepted[k]) begin
          accepted_total++;
          if (kind[k]) begin
            unused_line.delete({3'(tid[k]), line[k]});
            uses_of[tid[k]]++;
          end
          if (log_accepts)
            accept_log.push_back('{cycle, line[k], tid[k], kind[k]});
        end
      end
      if (stop_tid >= 0 && stop_seen && sends_of[stop_tid] - uses_of[stop_tid] < DIST_RESUME)
        stop_seen = 0;
      miss0_valid = valid[0];
      miss0_line = line[0];
      miss0_tid = tid[0];
      miss0_type = kind[0];
      miss1_valid = valid[1];
      miss1_line = line[1];
      miss1_tid = tid[1];
      miss1_type = kind[1];
      model.accept_cycle(accepted, line, tid, kind);
      accept_history.push_back('{$realtime, model.st_accepted});
      if (accept_history.size() > 256)
        void'(accept_history.pop_front());

      if (any_activity || use_q.size() > 0)
        quiet_cycles = 0;
      else
        quiet_cycles++;
    end
  end

  // Records the model had accepted at a given time, taken at the last falling edge before it
  function automatic longint accepted_by(realtime at);
    for (int i = accept_history.size() - 1; i >= 0; i--)
      if (accept_history[i].at <= at)
        return accept_history[i].count;
    return 0;
  endfunction

  // LANE AND TIME HELPERS
  task automatic cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  function automatic void push(int lane, logic [39:0] line, int tid, bit kind = 0);
    if (lane == 0)
      lane_q0.push_back('{line, tid, kind});
    else
      lane_q1.push_back('{line, tid, kind});
  endfunction

  function automatic void idle(int lane, int count);
    for (int i = 0; i < count; i++)
      push(lane, 40'h0, -1, 0);
  endfunction

  // Oldest line sent to a thread and not yet used. It leaves the thread's queue, so the caller uses it.
  function automatic bit oldest_unused(int tid, output logic [39:0] line);
    line = '0;
    while (sent_queue[tid].size() > 0) begin
      line = sent_queue[tid].pop_front();
      if (unused_line.exists({3'(tid), line}))
        return 1;
    end
    return 0;
  endfunction

  task automatic wait_lanes();
    while (lane_q0.size() > 0 || lane_q1.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic wait_quiet(int quiet = 40, int limit = 20000);
    int waited;
    waited = 0;
    while (quiet_cycles < quiet && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail("the block did not go quiet");
  endtask

  task automatic wait_sent(int tid, logic [39:0] line, int limit = 2000);
    int from;
    from = sent_log.size();
    for (int waited = 0; waited < limit; waited++) begin
      for (int i = from; i < sent_log.size(); i++)
        if (sent_log[i].tid == tid && sent_log[i].line == line)
          return;
      from = sent_log.size();
      @(negedge core_clk);
    end
    fail($sformatf("line %h for thread %0d was never sent", line, tid));
  endtask

  // ADDRESSES
  function automatic logic [39:0] line_at(int region, int page, int offset);
    return {8'(region), 26'(page), 6'(offset)};
  endfunction

  // Fillers are single-line records in index set 0xFF, which no directed record uses.
  localparam logic [7:0] FILLER_SET = 8'hFF;

  function automatic logic [39:0] filler_line();
    logic [39:0] line;
    filler_count++;
    line = {8'hE1, 24'(filler_count), 8'h00};
    line[7:0] = FILLER_SET ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
    return line;
  endfunction

  function automatic void check_set(logic [39:0] line);
    if (hash_set(line) == FILLER_SET)
      fail($sformatf("bench: directed line %h falls in the filler index set", line));
  endfunction

  // LEADER AND TRAILER TRAFFIC
  function automatic void leader_record(int tid, logic [39:0] base, logic [7:0] footprint, int gap = 1, int lane = 0);
    check_set(base);
    push(lane, base, tid);
    idle(lane, gap);
    for (int i = 0; i < 8; i++)
      if (footprint[i]) begin
        push(lane, base + 1 + i, tid);
        idle(lane, gap);
      end
  endfunction

  function automatic void fillers(int tid, int count, int gap = 2, int lane = 0);
    for (int i = 0; i < count; i++) begin
      push(lane, filler_line(), tid);
      idle(lane, gap);
    end
  endfunction

  // Type-0 misses of the flush thread to fresh lines push earlier lines out of the miss filter.
  task automatic flush_filter(int count = 50, int tid = FLUSH_TID);
    for (int i = 0; i < count; i++) begin
      flush_count++;
      push(0, {8'hF7, 24'(flush_count), 8'h00}, tid);
    end
    wait_lanes();
  endtask

  task automatic trailer_miss(int tid, logic [39:0] line, int lane = 0);
    push(lane, line, tid);
    wait_lanes();
  endtask

  task automatic use_lines(int tid, logic [39:0] lines[$], int lane = 0);
    foreach (lines[i])
      push(lane, lines[i], tid, 1);
    wait_lanes();
  endtask

  function automatic void lines_of_record(logic [39:0] base, logic [7:0] footprint, ref logic [39:0] lines[$]);
    lines.push_back(base);
    for (int i = 0; i < 8; i++)
      if (footprint[i])
        lines.push_back(base + 1 + i);
  endfunction

  // REGISTER HELPERS
  task automatic reg_read(logic [7:0] address, output logic [31:0] value, input int hold = 0);
    u_reg.read(address, value, hold);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value, int hold = 0);
    u_reg.write(address, value, hold);
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic set_leader(int leader0, int leader1, bit leader1_en);
    wait_quiet(20);
    reg_write(REG_LEADER, {23'd0, leader1_en, 1'b0, 3'(leader1), 1'b0, 3'(leader0)});
    model.restart(leader0, leader1, leader1_en);
  endtask

  // STATISTICS AGAINST THE MODEL
  logic [31:0] stat_value[int];

  task automatic read_stats();
    for (int address = REG_ACCEPTED; address <= REG_FREED; address++)
      reg_read(8'(address), stat_value[address]);
  endtask

  task automatic check_stats(string where, bit exact_counts);
    logic [31:0] value[int];
    read_stats();
    value = stat_value;
    $display("STATS %s: accepted %0d filtered %0d logged %0d log_drops %0d hits %0d lookup_drops %0d insert_drops %0d",
             where, value[REG_ACCEPTED], value[REG_FILTERED], value[REG_LOGGED], value[REG_LOG_DROPS],
             value[REG_INDEX_HITS], value[REG_LOOKUP_DROPS], value[REG_INSERT_DROPS]);
    $display("STATS %s: starts %0d start_drops %0d start_fails %0d sent %0d/%0d duplicates %0d uses %0d lost %0d freed %0d",
             where, value[REG_STARTS], value[REG_START_DROPS], value[REG_START_FAILS], value[REG_SENT0],
             value[REG_SENT1], value[REG_DUPLICATES], value[REG_USES], value[REG_USES_LOST], value[REG_FREED]);
    compare_stat(where, "STAT_ACCEPTED", value[REG_ACCEPTED], model.st_accepted);
    compare_stat(where, "STAT_FILTERED", value[REG_FILTERED], model.st_filtered);
    compare_stat(where, "STAT_SENT0", value[REG_SENT0], model.st_sent[0]);
    compare_stat(where, "STAT_SENT1", value[REG_SENT1], model.st_sent[1]);
    compare_stat(where, "STAT_USES + STAT_USES_LOST", value[REG_USES] + value[REG_USES_LOST], model.st_use_records);
    compare_stat(where, "STAT_LOGGED + STAT_LOG_DROPS", value[REG_LOGGED] + value[REG_LOG_DROPS], model.st_closed);
    compare_stat(where, "STAT_STARTS + STAT_START_DROPS + STAT_START_FAILS",
                 value[REG_STARTS] + value[REG_START_DROPS] + value[REG_START_FAILS], value[REG_INDEX_HITS]);
    if (exact_counts) begin
      compare_stat(where, "STAT_LOGGED", value[REG_LOGGED], model.st_closed);
      compare_stat(where, "STAT_INDEX_HITS", value[REG_INDEX_HITS], model.st_hits);
      compare_stat(where, "STAT_STARTS", value[REG_STARTS], model.st_starts);
      compare_stat(where, "STAT_START_DROPS", value[REG_START_DROPS], model.st_start_drops);
      compare_stat(where, "STAT_START_FAILS", value[REG_START_FAILS], model.st_start_fails);
      compare_stat(where, "STAT_DUPLICATES", value[REG_DUPLICATES], model.st_duplicates);
      compare_stat(where, "STAT_USES", value[REG_USES], model.st_uses);
      compare_stat(where, "STAT_USES_LOST", value[REG_USES_LOST], model.st_uses_lost);
      compare_stat(where, "STAT_FREED", value[REG_FREED], model.st_freed);
      compare_stat(where, "STAT_LOOKUP_DROPS", value[REG_LOOKUP_DROPS], 0);
      if (!model.drops_unknown) begin
        compare_stat(where, "STAT_LOG_DROPS", value[REG_LOG_DROPS], 0);
        compare_stat(where, "STAT_INSERT_DROPS", value[REG_INSERT_DROPS], 0);
      end
    end
  endtask

  function automatic void compare_stat(string where, string name, longint value, longint expected);
    if (value != expected)
      fail($sformatf("%s: %s is %0d, expected %0d", where, name, value, expected));
  endfunction

  // RESETS
  task automatic boot();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    monitor_on = 0;
    u_reg.monitor_on = 0;
    repeat (4)
      @(posedge core_clk);
    repeat (4)
      @(posedge reg_clk);
    monitor_on = 1;
    u_rx0.checking = 1;
    u_rx1.checking = 1;
    core_closed = 1;
    #(core_period * 0.3);
    open_after_reset = 1;
    core_release_cycle = cycle;
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_reg.monitor_on = 1;
    wait_open();
  endtask

  // ports open after the clear pass
  task automatic wait_open();
    int waited;
    waited = 0;
    while (core_closed && waited < 12000) begin
      @(negedge core_clk);
      waited++;
    end
    if (core_closed)
      fail("the core ports did not open");
  endtask

  // Both edges of core_rst_n fall between clock edges. The model restarts while the ports are closed.
  task automatic core_reset(int low_edges = 5);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #(core_period * 0.1);
    core_closed = 1;
    repeat (low_edges - 2)
      @(posedge core_clk);
    #(core_period * 0.3);
    model.reset();
    use_q.delete();
    recent_sends.delete();
    unused_line.delete();
    foreach (sent_queue[t])
      sent_queue[t].delete();
    open_after_reset = 1;
    core_release_cycle = cycle;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int low_edges = 4);
    @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b0;
    u_reg.lower();
    repeat (low_edges)
      @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b1;
  endtask

  // BIST
  task automatic run_bist(output logic [31:0] status, input bit check_running);
    int waited;
    logic [31:0] value;
    reg_write(REG_BIST_CTRL, 32'h1);
    waited = 0;
    while (miss0_ready === 1'b1 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (miss0_ready === 1'b1)
      fail("missK_ready stayed high after BIST was started");
    core_closed = 1;
    cycles(4);
    model.bist();
    use_q.delete();

    // status while BIST runs
    if (check_running) begin
      cycles(400);
      reg_read(REG_STATUS, value);
      if (value[1] !== 1'b1)
        fail($sformatf("STATUS.bist_active is 0 while BIST runs (STATUS %h)", value));
      reg_read(REG_BIST_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("BIST_STATUS.active is 0 while BIST runs (BIST_STATUS %h)", value));
      reg_write(REG_BIST_CTRL, 32'h1);
    end

    status = 0;
    waited = 0;
    do begin
      cycles(200);
      waited += 200;
      reg_read(REG_BIST_STATUS, status);
    end while (status[0] && waited < 9000);
    if (status[0] || !status[1])
      fail($sformatf("BIST did not finish: BIST_STATUS %h after %0d cycles", status, waited));
    wait_open();
  endtask

  // CHECKS AT THE END OF A RUN
  task automatic finish_run();
    int total;
    wait_quiet(40);
    model.check_quiet("end of run");
    total = errors + model.errors + u_rx0.errors + u_rx1.errors + u_reg.errors;
    $display("RUN %s: %0d cycles, %0d records accepted, %0d requests sent, worst register response %.1f ns",
             test_name, cycle, accepted_total, sent_total, u_reg.worst_response);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_CYCLES * 1.176);
    $display("ERROR watchdog: the run did not finish within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // TESTS
  `include "osimo_ipf_tests.svh"

  initial begin
    test_ready = 0;
    errors = 0;
    cycle = 0;
    core_reset_edges = 0;
    core_release_cycle = 0;
    core_closed = 0;
    open_after_reset = 0;
    monitor_on = 0;
    quiet_cycles = 0;
    flush_count = 0;
    filler_count = 0;
    accepted_total = 0;
    sent_total = 0;
    both_sent_cycles = 0;
    foreach (sends_of[t]) begin
      sends_of[t] = 0;
      uses_of[t] = 0;
    end
    watch_tid = -1;
    watch_max = 0;
    watch_from = 0;
    stop_tid = -1;
    stop_seen = 0;
    use_at_stop = 0;
    stop_count = 0;
    stop_breaks = 0;
    log_accepts = 0;
    credit_early = '{0, 0};
    use_delay = 4;
    use_jitter = 0;
    foreach (respond[t]) begin
      respond[t] = 0;
      respond_slot[t] = -1;
    end
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    miss0_valid = 1'b0;
    miss1_valid = 1'b0;
    miss0_line = '0;
    miss1_line = '0;
    miss0_tid = '0;
    miss1_tid = '0;
    miss0_type = 1'b0;
    miss1_type = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    junk_state = 64'h0123_4567_89AB_CDEF;
    u_rx0.channel = 0;
    u_rx1.channel = 1;
    u_rx0.random_state = random_state ^ 64'h1111;
    u_rx1.random_state = random_state ^ 64'h2222;
    u_reg.core_period = core_period;
    model = new();
    $display("RUN %s seed %0d core period %.3f ns", test_name, seed, core_period);
    if (!(test_name inside {"smoke", "latency", "workload", "virus", "distance", "contexts", "contention", "regport",
                            "resets", "mbist", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_ready = 1;
  end

  // ONE PROCESS PER TEST
  // The simulator inlines every task into the process that calls it. With all tests in one
  // process that process became one C++ function of 226,000 lines, which took 11 minutes to build.
  initial begin
    wait (test_ready);
    if (test_name == "smoke") begin
      test_smoke();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "virus") begin
      test_virus();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "distance") begin
      test_distance();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "contexts") begin
      test_contexts();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "contention") begin
      test_contention();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "regport") begin
      test_regport();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
