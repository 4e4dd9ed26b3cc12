// Lag estimator: event accumulators, context word B, distance counters and the runnable vector.
module ipf_lag_est
  import ipf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,
  input  logic [SEQ_W-1:0]          count0,
  input  logic [SEQ_W-1:0]          count1,
  input  logic                      leader1_en,
  input  logic [CTX-1:0]            ctx_valid,
  input  logic [CTX-1:0][GEN_W-1:0] ctx_gen,
  input  logic [THREADS-1:0]        cur_valid,
  input  logic [THREADS-1:0][2:0]   cur_slot,
  output logic                      ctxb_ren,
  output logic [CTX_W-1:0]          ctxb_raddr,
  input  logic [63:0]               ctxb_rdata,
  output logic                      ctxb_wen,
  output logic [CTX_W-1:0]          ctxb_waddr,
  output logic [63:0]               ctxb_wdata,
  input  logic                      res_valid,
  input  logic [CTX_W-1:0]          res_ctx,
  input  logic                      open_valid,
  input  logic [CTX_W-1:0]          open_ctx,
  input  logic [GEN_W-1:0]          open_gen,
  input  logic [SEQ_W-1:0]          open_ptr,
  input  logic                      open_part,
  input  logic                      open_two,
  output logic                      open_ready,
  input  logic [1:0]                recover_valid,
  input  logic [1:0][CTX_W-1:0]     recover_ctx,
  input  logic [1:0]                rel_valid,
  input  logic [1:0][CTX_W-1:0]     rel_ctx,
  input  logic [1:0][GEN_W-1:0]     rel_gen,
  input  logic [1:0][3:0]           rel_amount,
  input  logic [1:0]                rel_cut,
  input  logic [1:0]                rel_reached,
  input  logic [1:0]                drop_valid,
  input  logic [1:0][CTX_W-1:0]     drop_ctx,
  input  logic [1:0][GEN_W-1:0]     drop_gen,
  input  logic [1:0]                fill_valid,
  input  logic [1:0][CTX_W-1:0]     fill_ctx,
  input  logic [1:0][GEN_W-1:0]     fill_gen,
  input  logic [1:0][LINE_W-1:0]    fill_line,
  input  logic [1:0]                use_valid,
  input  logic [1:0][TID_W-1:0]     use_tid,
  input  logic [1:0][LINE_W-1:0]    use_line,
  output logic [CTX-1:0]            runnable,
  output logic                      step_again,
  output logic                      res_block,
  output logic [3:0]                fetch_skip,
  output logic [4:0]                fetch_room,
  input  logic                      pick_valid,
  input  logic [CTX_W-1:0]          pick_ctx,
  output logic [THREADS-1:0][2:0]   victim_slot,
  output logic                      free_valid,
  output logic [CTX_W-1:0]          free_ctx,
  output logic [1:0]                stat_use_hit,
  output logic [1:0]                stat_use_miss,
  output logic                      stat_free
);

  localparam int OPEN_DEPTH = 4;  // open queue entries
  localparam int KEY_W      = 9;  // victim key {~stop, useful}

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [SEQ_W-1:0] ptr;
    logic             two;
  } open_entry_t;

  // ACCUMULATOR STATE
  logic [CTX-1:0][1:0] acc_end;
  logic [CTX-1:0]      acc_reached;
  logic [CTX-1:0]      acc_rec;
  logic [CTX-1:0][4:0] acc_rel;
  logic [CTX-1:0][4:0] acc_use;
  logic [CTX-1:0]      wake;

  // CONTEXT STATE IN FLOPS
  logic [CTX-1:0]                again;
  logic [CTX-1:0][PAGE_W-1:0]    page;
  logic [CTX-1:0]                page_valid;
  logic [CTX-1:0]                ctx_part;
  logic [THREADS-1:0][2:0]       epoch;
  logic [THREADS-1:0][KEY_W-1:0] victim_key;

  // OPEN QUEUE STATE
  logic        open_q_valid;
  open_entry_t open_q;
  logic        open_q_part;
  open_entry_t queue [OPEN_DEPTH];
  logic [2:0]  queue_count;

  // FIRST-USE REGISTER
  logic [1:0]            use_q_valid;
  logic [1:0][CTX_W-1:0] use_q_ctx;
  logic [1:0]            use_q_miss;

  // VISIT STATE
  logic             v1_valid;
  logic [CTX_W-1:0] v1_ctx;
  logic             v1_open;
  logic             v1_res;
  logic             v1_again;
  logic [SEQ_W-1:0] v1_ptr;
  logic             v1_two;
  logic             take;
  logic             v1_lap;
  logic             lap_check;

  // EVENT ACCEPTANCE
  // Events of a replaced stream carry an older generation and are dropped.
  // Each generation is read with a one-hot decode of its context, an AND-OR select.
  logic [1:0] rel_ok;
  logic [1:0] drop_ok;
  logic [1:0] fill_ok;
  logic [1:0][CTX-1:0]   rel_dec;
  logic [1:0][CTX-1:0]   drop_dec;
  logic [1:0][CTX-1:0]   fill_dec;
  logic [1:0][GEN_W-1:0] rel_ctx_gen;
  logic [1:0][GEN_W-1:0] drop_ctx_gen;
  logic [1:0][GEN_W-1:0] fill_ctx_gen;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rel_dec[k]      = CTX'(1) << rel_ctx[k];
      drop_dec[k]     = CTX'(1) << drop_ctx[k];
      fill_dec[k]     = CTX'(1) << fill_ctx[k];
      rel_ctx_gen[k]  = '0;
      drop_ctx_gen[k] = '0;
      fill_ctx_gen[k] = '0;
      for (int c = 0; c < CTX; c++) begin
        rel_ctx_gen[k]  = rel_ctx_gen[k] | (ctx_gen[c] & {GEN_W{rel_dec[k][c]}});
        drop_ctx_gen[k] = drop_ctx_gen[k] | (ctx_gen[c] & {GEN_W{drop_dec[k][c]}});
        fill_ctx_gen[k] = fill_ctx_gen[k] | (ctx_gen[c] & {GEN_W{fill_dec[k][c]}});
      end
      rel_ok[k]  = rel_valid[k] & (rel_gen[k] == rel_ctx_gen[k]);
      drop_ok[k] = drop_valid[k] & (drop_gen[k] == drop_ctx_gen[k]);
      fill_ok[k] = fill_valid[k] & (fill_gen[k] == fill_ctx_gen[k]);
    end
  end

  // One-hot decodes over the contexts
  logic [1:0][CTX-1:0] fill_hit;
  logic [1:0][CTX-1:0] rec_hit;
  logic [CTX-1:0]      res_hit;
  logic [CTX-1:0]      pick_hit;
  logic [CTX-1:0]      open_hit;
  logic [CTX-1:0]      open_q_hit;
  logic [CTX-1:0]      take_hit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fill_hit[k] = fill_ok[k] ? fill_dec[k] : '0;
      rec_hit[k]  = recover_valid[k] ? (CTX'(1) << recover_ctx[k]) : '0;
    end
  end

  assign res_hit    = res_valid ? (CTX'(1) << res_ctx) : '0;
  assign pick_hit   = pick_valid ? (CTX'(1) << pick_ctx) : '0;
  assign open_hit   = open_valid ? (CTX'(1) << open_ctx) : '0;
  assign open_q_hit = open_q_valid ? (CTX'(1) << open_q.ctx) : '0;
  assign take_hit   = take ? (CTX'(1) << v1_ctx) : '0;

  // RELEASE REGISTER
  // Releases are checked in the cycle they arrive and added one cycle later.
  // Events are kept in the order lane 0, lane 1, duplicate 0, duplicate 1.
  logic [3:0]            rel_event;
  logic [3:0][CTX_W-1:0] rel_event_ctx;
  logic [1:0][3:0]       rel_event_lines;
  logic [3:0][4:0]       rel_event_amount;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_event <= '0;
    end else begin
      rel_event <= {drop_ok, rel_ok};
    end
  end

  logic [1:0]            rel_event_cut;
  logic [1:0]            rel_event_reached;

  always_ff @(posedge clk) begin
    rel_event_ctx   <= {drop_ctx, rel_ctx};
    rel_event_lines <= rel_amount;
    rel_event_cut   <= rel_cut;
    rel_event_reached <= rel_reached;
  end

  assign rel_event_amount = {5'd1, 5'd1, {1'b0, rel_event_lines[1]}, {1'b0, rel_event_lines[0]}};

  // RELEASE MERGE
  // Releases of one cycle that name one context are summed into the first of them,
  // so each context's accumulator needs a single adder.
  logic [3:0][3:0]       rel_same;
  logic [3:0]            rel_lead;
  logic [3:0][4:0]       rel_total;
  logic [3:0][CTX-1:0]   rel_hit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        rel_same[i][j] = rel_event[i] & rel_event[j] & (rel_event_ctx[i] == rel_event_ctx[j]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      rel_lead[i]  = rel_event[i];
      rel_total[i] = 5'd0;
      for (int j = 0; j < 4; j++) begin
        if ((j < i) && rel_same[j][i]) begin
          rel_lead[i] = 1'b0;
        end
        if ((j >= i) && rel_same[i][j]) begin
          rel_total[i] = rel_total[i] + rel_event_amount[j];
        end
      end
      rel_hit[i] = rel_lead[i] ? (CTX'(1) << rel_event_ctx[i]) : '0;
    end
  end

  // FIRST-USE ATTRIBUTION
  // A first use goes to the lowest slot of its thread whose page tag matches, else to the
  // thread's current context. It is applied from a register one cycle later.
  // The thread's eight tags are selected first, so each lane compares eight tags, not 64.
  logic [1:0][THREADS-1:0]           use_thread;
  logic [1:0][SLOTS-1:0][PAGE_W-1:0] use_page;
  logic [1:0][SLOTS-1:0]             use_live;
  logic [1:0][SLOTS-1:0]             use_match;
  logic [1:0]                        use_hit;
  logic [1:0][2:0]                   use_slot;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      use_thread[k] = THREADS'(1) << use_tid[k];
      for (int s = 0; s < SLOTS; s++) begin
        use_page[k][s] = '0;
        use_live[k][s] = 1'b0;
        for (int t = 0; t < THREADS; t++) begin
          use_page[k][s] = use_page[k][s] | (page[t*SLOTS+s] & {PAGE_W{use_thread[k][t]}});
          use_live[k][s] = use_live[k][s] | (ctx_valid[t*SLOTS+s] & page_valid[t*SLOTS+s] & use_thread[k][t]);
        end
        use_match[k][s] = use_live[k][s] & (use_page[k][s] == page_tag(use_line[k]));
      end
      use_hit[k]   = |use_match[k];
      if (use_hit[k]) begin
        use_slot[k] = lowest_one8(use_match[k]);
      end else begin
        use_slot[k] = cur_slot[use_tid[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_q_valid <= '0;
      use_q_miss  <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        use_q_valid[k] <= use_valid[k] & (use_hit[k] | cur_valid[use_tid[k]]);
        use_q_miss[k]  <= use_valid[k] & ~use_hit[k] & ~cur_valid[use_tid[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      use_q_ctx[k] <= {use_tid[k], use_slot[k]};
    end
  end

  assign stat_use_hit  = use_q_valid;
  assign stat_use_miss = use_q_miss;

  // Two first uses of one context in one cycle are counted in the first.
  logic                use_same;
  logic [1:0][CTX-1:0] use_q_hit;

  assign use_same     = use_q_valid[0] & use_q_valid[1] & (use_q_ctx[0] == use_q_ctx[1]);
  assign use_q_hit[0] = use_q_valid[0] ? (CTX'(1) << use_q_ctx[0]) : '0;
  assign use_q_hit[1] = (use_q_valid[1] && !use_same) ? (CTX'(1) << use_q_ctx[1]) : '0;

  // PAGE TAGS
  // Each context's tag has its own clock gate, opened by a fill of that context.
  // Channel 1's line is kept when both channels fill one context in a cycle.
  for (genvar c = 0; c < CTX; c++) begin : g_page
    logic [1:0]        fill_here;
    logic              page_clk;
    logic [PAGE_W-1:0] tag;

    assign fill_here[0] = fill_hit[0][c];
    assign fill_here[1] = fill_hit[1][c];

    ipf_clkgate u_clkgate (
      .clk     (clk),
      .enable  (|fill_here),
      .test_en (test_en),
      .gclk    (page_clk)
    );

    always_ff @(posedge page_clk) begin
      if (fill_here[1]) begin
        tag <= page_tag(fill_line[1]);
      end else begin
        tag <= page_tag(fill_line[0]);
      end
    end

    assign page[c] = tag;
  end

  // ACCUMULATORS
  // A visit takes its context's events and clears them. Events of the same cycle count
  // towards the next visit. An open clears them one cycle after it is confirmed, and
  // drops the registered events of that cycle, which belong to the stream it replaces.
  logic [CTX-1:0]      acc_clear;
  logic [CTX-1:0][4:0] rel_base;
  logic [CTX-1:0][4:0] rel_inc;
  logic [CTX-1:0][4:0] use_base;
  logic [CTX-1:0][1:0] use_inc;
  logic [CTX-1:0][5:0] use_sum;
  logic [CTX-1:0]      rec_set;
  logic [CTX-1:0][1:0] end_base;
  logic [CTX-1:0][1:0] end_inc;
  logic [1:0][CTX-1:0] end_hit;
  logic [CTX-1:0]      reached_set;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      acc_clear[c] = take_hit[c] | open_q_hit[c];
      rec_set[c]   = rec_hit[0][c] | rec_hit[1][c];

      rel_base[c] = take_hit[c] ? 5'd0 : acc_rel[c];
      rel_inc[c]  = 5'd0;
      for (int i = 0; i < 4; i++) begin
        rel_inc[c] = rel_inc[c] | (rel_hit[i][c] ? rel_total[i] : 5'd0);
      end

      use_base[c] = take_hit[c] ? 5'd0 : acc_use[c];
      use_inc[c]  = {use_q_hit[0][c] & use_same, (use_q_hit[0][c] & ~use_same) | use_q_hit[1][c]};
      use_sum[c]  = {1'b0, use_base[c]} + {4'd0, use_inc[c]};

      end_base[c] = take_hit[c] ? 2'd0 : acc_end[c];
      end_inc[c]  = {1'b0, end_hit[0][c]} + {1'b0, end_hit[1][c]};

      // A record end whose lines took the stream to 16 lines ahead
      reached_set[c] = (end_hit[0][c] & rel_event_reached[0]) | (end_hit[1][c] & rel_event_reached[1]);
    end
  end

  // Record ends: the lanes' release events, one for each record read, cut or not.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      end_hit[k] = rel_event[k] ? (CTX'(1) << rel_event_ctx[k]) : '0;
    end
  end

  // The accumulator flops are in PER-CONTEXT STATE below, behind their thread's clock gate.

  // READ AGAIN
  // A record cut at the distance limit is read again by the stream's next fetch, from the
  // first line that the cut read did not keep (context word A keeps the record, word B the
  // lines the cut read covered). A cut record end sets the flag of its context. The fetch that
  // reads the record again clears it, and an open clears it. A record that can be cut is the
  // only one of its stream in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      again <= '0;
    end else begin
      for (int c = 0; c < CTX; c++) begin
        if (open_q_hit[c]) begin
          again[c] <= 1'b0;
        end else if ((end_hit[0][c] && rel_event_cut[0]) || (end_hit[1][c] && rel_event_cut[1])) begin
          again[c] <= 1'b1;
        end else if (res_hit[c]) begin
          again[c] <= 1'b0;
        end
      end
    end
  end

  // The replay step's context reads its flag here.
  logic [CTX-1:0] res_dec;
  logic           res_again;

  assign res_dec    = CTX'(1) << res_ctx;
  assign res_again  = |(again & res_dec);
  assign step_again = res_again;

  // OPEN QUEUE
  // The open register delays a confirmed open by one cycle, in step with the generation vector.
  logic        queue_pop;
  open_entry_t queue_next [OPEN_DEPTH];
  logic [2:0]  queue_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q_valid <= 1'b0;
    end else begin
      open_q_valid <= open_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (open_valid) begin
      open_q.ctx  <= open_ctx;
      open_q.ptr  <= open_ptr;
      open_q.two  <= open_two;
      open_q_part <= open_part;
    end
  end

  always_comb begin
    for (int i = 0; i < OPEN_DEPTH; i++) begin
      queue_next[i] = queue[i];
    end
    queue_count_next = queue_count;
    if (queue_pop) begin
      for (int i = 0; i < OPEN_DEPTH - 1; i++) begin
        queue_next[i] = queue[i+1];
      end
      queue_count_next = queue_count - 3'd1;
    end
    if (open_q_valid) begin
      queue_next[queue_count_next[1:0]] = open_q;
      queue_count_next = queue_count_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_DEPTH; i++) begin
      queue[i] <= queue_next[i];
    end
  end

  // Starts in flight at the replay scheduler can add three more opens.
  assign open_ready = (queue_count == 3'd0) | ((queue_count == 3'd1) & ~open_q_valid);

  // VISIT CHOICE, V0
  // Visits run in frames of four cycles.
  // - Slot 0: the sweep pointer steps once in every frame. When its context is valid, slot 0
  //   is kept from fetches and checks that context for a lap: it reads word B and frees the
  //   context when its lag has reached the part size, and changes nothing else. So each valid
  //   context is checked at least every 256 cycles under any load. An invalid context needs no
  //   check, and its slot 0 may take a fetch.
  // - Slots 2 and 3 take the open queue first.
  // - A granted fetch takes the visit of its cycle in any slot that these leave free, so the
  //   next cycle visits the fetching context.
  // - A slot of 1 to 3 without a fetch or an open visits a context with pending events, else
  //   sweeps. A slot 0 without a fetch sweeps.
  // - A waiting context has pending events and is not runnable, so no fetch of its own visits
  //   it: a stopped, recovered or woken stream, or one whose records have ended. When waiting
  //   contexts exist and no slot has visited a context with pending events for WAIT_MAX
  //   cycles, the next slot of 1 to 3 is kept from fetches and visits a waiting context, in
  //   round-robin order. So waiting contexts are visited under any load.
  // A lap check takes no events: a full visit of a stream just ended would start its next
  // record before its first uses are counted, with a smaller room.
  localparam int WAIT_MAX = 3;

  logic [1:0]       frame;
  logic [CTX_W-1:0] sweep;
  logic [CTX-1:0]   pending;
  logic [CTX-1:0]   waited;
  logic             waited_any;
  logic [1:0]       wait_age;
  logic             wait_force;
  logic [CTX-1:0]   pending_pick;
  logic [CTX-1:0]   sweep_hit;
  logic             sweep_live;
  logic             sweep_slot;
  logic [CTX_W-1:0] pending_start;
  logic [CTX_W-1:0] pending_next;
  logic             use_pending;
  logic             use_sweep;
  logic [CTX_W-1:0] v0_ctx;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      pending[c] = acc_rec[c] | wake[c] | (acc_end[c] != 2'd0) | (acc_rel[c] != 5'd0)
                 | (acc_use[c] != 5'd0);
    end
  end

  assign waited     = pending & ~runnable;
  assign waited_any = |waited;

  // Cycles for which waiting contexts have existed with no visit of a pending context. The
  // count reads only flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_age <= '0;
    end else if (!waited_any || use_pending) begin
      wait_age <= '0;
    end else if (wait_age != 2'(WAIT_MAX)) begin
      wait_age <= wait_age + 2'd1;
    end
  end

  assign wait_force = (wait_age == 2'(WAIT_MAX)) & waited_any;

  // A kept slot picks among the waiting contexts, any other slot among all pending contexts.
  assign pending_pick = wait_force ? waited : pending;
  assign pending_next = pick_round_robin(pending_pick, pending_start);

  assign sweep_hit    = CTX'(1) << sweep;
  assign sweep_live   = |(ctx_valid & sweep_hit);
  assign sweep_slot   = (frame == 2'd0) & sweep_live;

  assign queue_pop    = frame[1] & (queue_count != 3'd0);
  assign res_block    = sweep_slot | ((frame != 2'd0) & wait_force) | queue_pop;
  assign use_pending  = ~res_valid & ~queue_pop & (frame != 2'd0) & (|pending);
  assign use_sweep    = ~res_valid & ~queue_pop & ~use_pending;

  always_comb begin
    if (res_valid) begin
      v0_ctx = res_ctx;
    end else if (queue_pop) begin
      v0_ctx = queue[0].ctx;
    end else if (use_pending) begin
      v0_ctx = pending_next;
    end else begin
      v0_ctx = sweep;
    end
  end

  assign ctxb_ren   = 1'b1;
  assign ctxb_raddr = v0_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame         <= '0;
      sweep         <= '0;
      pending_start <= '0;
    end else begin
      frame <= frame + 2'd1;
      if ((frame == 2'd0) || use_sweep) begin
        sweep <= sweep + 6'd1;
      end
      if (use_pending) begin
        pending_start <= pending_next + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v1_valid <= 1'b0;
      v1_res   <= 1'b0;
    end else begin
      v1_valid <= 1'b1;
      v1_res   <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    v1_ctx   <= v0_ctx;
    v1_open  <= queue_pop;
    v1_lap   <= sweep_slot;
    v1_again <= res_again;
    v1_ptr   <= queue[0].ptr;
    v1_two   <= queue[0].two;
  end

  // VISIT UPDATE, V1
  // A context with an open still queued or registered is left alone until its open visit.
  logic        skip;
  logic        bypass;
  ctx_word_b_t last_word;
  ctx_word_b_t stored;
  ctx_word_b_t word_new;

  always_comb begin
    skip = open_q_valid & (open_q.ctx == v1_ctx);
    for (int i = 0; i < OPEN_DEPTH; i++) begin
      if ((3'(i) < queue_count) && (queue[i].ctx == v1_ctx)) begin
        skip = 1'b1;
      end
    end
  end

  // A full visit takes its events and writes word B. A lap check only frees a lapped context.
  assign take      = v1_valid & ~skip & ~v1_lap;
  assign lap_check = v1_valid & ~skip & v1_lap;

  // Back-to-back visits of one context take the word written in the previous cycle.
  // The choice is registered with the visit, so it adds only a multiplexer after the macro.
  assign stored = bypass ? last_word : ctx_word_b_t'(ctxb_rdata);

  // Events taken by this visit
  logic       take_res;
  logic       take_again;
  logic       take_advance;
  logic [1:0] take_end;
  logic       take_reached;
  logic       take_rec;
  logic [4:0] take_rel;
  logic [4:0] take_use;

  assign take_res     = v1_res;
  assign take_again   = v1_again;
  assign take_advance = take_res & ~take_again;
  // The visited context's accumulators and flags, selected by its one-hot decode
  logic [CTX-1:0] v1_hit;
  logic           v1_part;
  logic           v1_ctx_valid;
  logic           v1_ctx_again;

  assign v1_hit       = CTX'(1) << v1_ctx;
  assign v1_part      = |(ctx_part & v1_hit);
  assign v1_ctx_valid = |(ctx_valid & v1_hit);
  assign v1_ctx_again = |(again & v1_hit);

  always_comb begin
    take_end     = '0;
    take_reached = 1'b0;
    take_rec     = 1'b0;
    take_rel     = '0;
    take_use     = '0;
    for (int c = 0; c < CTX; c++) begin
      take_end     = take_end | (acc_end[c] & {2{v1_hit[c]}});
      take_reached = take_reached | (acc_reached[c] & v1_hit[c]);
      take_rec     = take_rec | (acc_rec[c] & v1_hit[c]);
      take_rel     = take_rel | (acc_rel[c] & {5{v1_hit[c]}});
      take_use     = take_use | (acc_use[c] & {5{v1_hit[c]}});
    end
  end

  // Lag as count - shadow - res in one add
  // The add keeps all 13 bits, so a lag past 4,095 still reads as lapped.
  logic [SEQ_W-1:0] v1_count;
  logic [SEQ_W-1:0] shadow_base;
  logic [SEQ_W-1:0] lag;
  logic             lapped;

  assign v1_count    = v1_part ? count1 : count0;
  assign shadow_base = v1_open ? v1_ptr : stored.shadow;
  assign lag         = v1_count + ~shadow_base + {12'd0, ~take_advance};
  assign lapped      = leader1_en ? (lag[12:10] != 3'd0) : (lag[12:11] != 2'd0);

  // Distance counter max(0, base - rel - use) + 9 * res
  // The releases and first uses taken by a visit came before its reservation, so they are taken off
  // first and the counter never goes below 0 before the reservation adds its 9 lines.
  logic [4:0] dist_base;
  logic [6:0] net;
  logic [4:0] dist_left;
  logic [5:0] dist_sum;
  logic [4:0] dist_new;
  logic       stop_new;

  always_comb begin
    if (v1_open) begin
      dist_base = v1_two ? 5'(DIST_LIMIT) : 5'(DIST_RESUME);
    end else if (take_rec && stored.stop) begin
      dist_base = 5'd0;
    end else begin
      dist_base = stored.distance;
    end
  end

  assign net       = {2'd0, dist_base} - {2'd0, take_rel} - {2'd0, take_use};
  assign dist_left = net[6] ? 5'd0 : net[4:0];
  assign dist_sum  = {1'b0, dist_left} + (take_res ? 6'(RESERVE_LINES) : 6'd0);
  assign dist_new  = dist_sum[4:0];

  // Records in flight: an open has one or two start records, and a fetch adds one.
  // Each record end from a lane takes one off.
  logic [1:0] flight_base;
  logic [2:0] flight_sum;
  logic [1:0] flight_new;
  logic       landed;

  assign flight_base = v1_open ? (v1_two ? 2'd2 : 2'd1) : stored.flight;
  assign flight_sum  = {1'b0, flight_base} + {2'd0, take_res} - {1'b0, take_end};
  assign flight_new  = flight_sum[1:0];
  assign landed      = (flight_new == 2'd0);

  // ROOM OF A FETCH
  // The visit that takes a fetch runs in the cycle before the lane confirms the record. It gives
  // the record its room, 16 minus the lines ahead, counting the releases and first uses of this
  // cycle too. Any other record of the stream is then ended, since fetches of one stream are at
  // least three cycles apart. The room and the lines already covered (skip) go to the lanes.
  logic [1:0]       now_hit;
  logic [4:0]       now_rel;
  logic [1:0]       now_end;
  logic [1:0]       now_use;
  logic signed [7:0] ahead_now;
  logic [4:0]       room_now;
  logic [3:0]       skip_now;
  logic [4:0]       cover_now;

  always_comb begin
    now_rel = '0;
    now_end = '0;
    for (int i = 0; i < 4; i++) begin
      if (rel_lead[i] && (rel_event_ctx[i] == v1_ctx)) begin
        now_rel = now_rel | rel_total[i];
      end
    end
    for (int k = 0; k < 2; k++) begin
      now_hit[k] = rel_event[k] & (rel_event_ctx[k] == v1_ctx);
    end
    now_end = {1'b0, now_hit[0]} + {1'b0, now_hit[1]};
    now_use = {1'b0, use_q_valid[0] & (use_q_ctx[0] == v1_ctx)}
            + {1'b0, use_q_valid[1] & ~use_same & (use_q_ctx[1] == v1_ctx)}
            + {1'b0, use_same & use_q_valid[0] & (use_q_ctx[0] == v1_ctx)};
  end

  // Lines ahead other than the new record's: dist less 9 for each record still in flight.
  assign ahead_now = $signed({3'd0, dist_new}) - $signed({3'd0, now_rel}) - $signed({6'd0, now_use})
                   - $signed(8'(RESERVE_LINES) * {6'd0, flight_new - now_end});
  assign room_now  = (ahead_now < 0) ? 5'(DIST_LIMIT)
                   : (ahead_now >= 8'sd16) ? 5'd0 : 5'(8'sd16 - ahead_now);
  assign skip_now  = take_again ? stored.skip : 4'd0;
  assign cover_now = {1'b0, skip_now} + room_now;

  always_ff @(posedge clk) begin
    if (take_res) begin
      fetch_skip <= skip_now;
      fetch_room <= room_now;
    end
  end

  // A fetch with room for at most 9 lines can be cut or can fill its room and reach 16, so no
  // other fetch of the stream starts while it is in flight.
  logic short_base;
  logic short_new;
  logic [3:0] skip_new;

  assign short_base = v1_open ? 1'b0 : stored.short;
  assign short_new  = landed ? 1'b0 : (take_res ? (room_now <= 5'(RESERVE_LINES)) : short_base);

  // A cut fetch is read again from the first line it did not cover. A cut record keeps fewer
  // lines than it has, so its cover is below 9.
  assign skip_new = v1_open ? 4'd0 : (take_res ? cover_now[3:0] : stored.skip);

  // Stop with hysteresis: a stream stops when its lines ahead reach 16 and resumes below 8.
  // A record end that took the stream to 16 lines ahead (its lines filled its room) stops it,
  // even when first uses after that end have lowered dist since. Such an end leaves no record
  // of the stream in flight.
  logic stop_base;

  assign stop_base = v1_open ? 1'b0 : stored.stop;

  always_comb begin
    if (!landed) begin
      stop_new = stop_base;
    end else if (stop_base) begin
      stop_new = dist_new >= 5'(DIST_RESUME);
    end else begin
      stop_new = take_reached | (dist_new >= 5'(DIST_LIMIT));
    end
  end

  // Usefulness halved once per epoch step of the thread, then first uses added
  logic [TID_W-1:0] v1_thread;
  logic [2:0]       age;
  logic [7:0]       aged;
  logic [8:0]       useful_sum;
  logic             saturate;
  logic [7:0]       useful_new;
  logic [2:0]       epoch_step;
  logic [2:0]       epoch_new;

  assign v1_thread  = v1_ctx[5:3];
  assign age        = epoch[v1_thread] - stored.epoch;
  assign aged       = v1_open ? 8'd0 : (stored.useful >> age);
  assign useful_sum = {1'b0, aged} + {4'd0, take_use};
  assign saturate   = useful_sum >= 9'd255;
  assign useful_new = saturate ? 8'd127 : useful_sum[7:0];
  assign epoch_step = epoch[v1_thread] + 3'd1;
  assign epoch_new  = saturate ? epoch_step : epoch[v1_thread];

  // Runnable and free
  logic v1_live;
  logic run_new;
  logic free_new;

  assign v1_live  = v1_ctx_valid & ~(free_valid & (free_ctx == v1_ctx));
  // A stream fetches with no record in flight, or with one record in flight that cannot be cut
  // and room left beside its 9 reserved lines. A record to read again is fetched only with none
  // in flight, so cut records are read again in order.
  logic pipe_ok;

  assign pipe_ok  = (flight_new == 2'd1) & ~short_new & ~v1_ctx_again & (dist_new < 5'(DIST_LIMIT));
  assign run_new  = v1_live & ~lapped & ((lag != 13'd0) | v1_ctx_again) & ~stop_new & (landed | pipe_ok);
  assign free_new = (take | lap_check) & v1_live & lapped & ~(open_valid & (open_ctx == v1_ctx));

  always_comb begin
    word_new          = '0;
    word_new.lag      = lag[11:0];
    word_new.distance = dist_new;
    word_new.stop     = stop_new;
    word_new.useful   = useful_new;
    word_new.epoch    = epoch_new;
    word_new.shadow   = shadow_base + {12'd0, take_advance};
    word_new.flight   = flight_new;
    word_new.short    = short_new;
    word_new.skip     = skip_new;
  end

  assign ctxb_wen   = take;
  assign ctxb_waddr = v1_ctx;
  assign ctxb_wdata = word_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass <= 1'b0;
    end else begin
      bypass <= take & (v0_ctx == v1_ctx);
    end
  end

  always_ff @(posedge clk) begin
    last_word <= word_new;
  end

  // RUNNABLE VECTOR
  // A pick ends the permission and an open withdraws it. Both win over a visit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runnable <= '0;
    end else begin
      for (int c = 0; c < CTX; c++) begin
        if (pick_hit[c] || open_hit[c]) begin
          runnable[c] <= 1'b0;
        end else if (take_hit[c]) begin
          runnable[c] <= run_new;
        end
      end
    end
  end

  // FREE EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_new;
    end
  end

  always_ff @(posedge clk) begin
    free_ctx <= v1_ctx;
  end

  assign stat_free = free_valid;

  // WAKE ON LOG GROWTH
  // A context that has reached the newest record waits. A new record in its part
  // makes it pending, so it is visited and resumes within a few cycles.
  logic [CTX-1:0]   waiting;
  logic [SEQ_W-1:0] count0_q;
  logic [SEQ_W-1:0] count1_q;
  logic [1:0]       grew;

  always_ff @(posedge clk) begin
    count0_q <= count0;
    count1_q <= count1;
  end

  assign grew[0] = count0 != count0_q;
  assign grew[1] = count1 != count1_q;

  // A visit that finds its stream at the newest record, with nothing to read again, not
  // stopped and no record in flight, marks its context waiting.
  logic wait_new;

  assign wait_new = v1_live & (lag == 13'd0) & ~v1_ctx_again & ~stop_new & landed;

  // STATE CLOCK GATES
  // A context's accumulators, wake, waiting, page-valid and part flops change only on an event
  // of that context. The flops of a thread's 8 contexts share a clock gate, opened by reset and
  // by any event whose context belongs to the thread. Each event is matched on its context's
  // thread bits, before its generation check, so the gate may open for an event that is then
  // dropped. One gate per thread, not per context, keeps the gates few on the clock tree.
  logic [CTX-1:0]     wake_set;
  logic [THREADS-1:0] thread_en;
  logic [THREADS-1:0] thread_clk;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      wake_set[c] = waiting[c] & grew[ctx_part[c]];
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_thread_gate
    logic [3:0] rel_here;
    logic [1:0] use_here;
    logic [1:0] rec_here;
    logic [1:0] fill_here;
    logic       visit_here;
    logic       open_here;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        rel_here[i] = rel_event[i] & (rel_event_ctx[i][5:3] == TID_W'(t));
      end
      for (int k = 0; k < 2; k++) begin
        use_here[k]  = use_q_valid[k] & (use_q_ctx[k][5:3] == TID_W'(t));
        rec_here[k]  = recover_valid[k] & (recover_ctx[k][5:3] == TID_W'(t));
        fill_here[k] = fill_valid[k] & (fill_ctx[k][5:3] == TID_W'(t));
      end
    end

    assign visit_here = take & (v1_ctx[5:3] == TID_W'(t));
    assign open_here  = open_q_valid & (open_q.ctx[5:3] == TID_W'(t));

    assign thread_en[t] = ~rst_n
                        | open_here
                        | visit_here
                        | (|rel_here)
                        | (|use_here)
                        | (|rec_here)
                        | (|fill_here)
                        | (|wake_set[t*SLOTS +: SLOTS]);

    ipf_clkgate u_clkgate (
      .clk     (clk),
      .enable  (thread_en[t]),
      .test_en (test_en),
      .gclk    (thread_clk[t])
    );
  end

  // PER-CONTEXT STATE
  // The next value is formed in full, so a closed gate holds exactly what the flops would load
  // (check state_hold). An open clears the accumulators and drops the events of its cycle. The
  // use count saturates at 31; any count of 25 or more already takes the distance to 0.
  for (genvar c = 0; c < CTX; c++) begin : g_state
    logic [1:0] end_d;
    logic       reached_d;
    logic       rec_d;
    logic [4:0] rel_d;
    logic [4:0] use_d;
    logic       waiting_d;
    logic       wake_d;
    logic       page_valid_d;
    logic       part_d;

    always_comb begin
      if (!rst_n || open_q_hit[c]) begin
        end_d     = '0;
        reached_d = 1'b0;
        rel_d     = '0;
        use_d     = '0;
      end else begin
        end_d     = end_base[c] + end_inc[c];
        reached_d = (acc_reached[c] & ~take_hit[c]) | reached_set[c];
        rel_d     = rel_base[c] + rel_inc[c];
        use_d     = use_sum[c][5] ? 5'd31 : use_sum[c][4:0];
      end
    end

    // A fill sets the page tag valid. An open drops the tag of the stream that held the slot before.
    always_comb begin
      if (!rst_n) begin
        rec_d        = 1'b0;
        waiting_d    = 1'b0;
        wake_d       = 1'b0;
        page_valid_d = 1'b0;
        part_d       = 1'b0;
      end else begin
        rec_d        = (acc_rec[c] & ~acc_clear[c]) | rec_set[c];
        waiting_d    = take_hit[c] ? wait_new : waiting[c];
        wake_d       = (wake[c] & ~acc_clear[c]) | wake_set[c];
        page_valid_d = (fill_hit[0][c] | fill_hit[1][c]) | (page_valid[c] & ~open_q_hit[c]);
        part_d       = open_q_hit[c] ? open_q_part : ctx_part[c];
      end
    end

    always_ff @(posedge thread_clk[c / SLOTS]) begin
      acc_end[c]     <= end_d;
      acc_reached[c] <= reached_d;
      acc_rec[c]     <= rec_d;
      acc_rel[c]     <= rel_d;
      acc_use[c]     <= use_d;
      waiting[c]     <= waiting_d;
      wake[c]        <= wake_d;
      page_valid[c]  <= page_valid_d;
      ctx_part[c]    <= part_d;
    end

    // With the gate closed the flops hold, so their next value must equal their value.
    state_hold: assert property (@(posedge clk) thread_en[c / SLOTS]
                                 || ({end_d, reached_d, rec_d, rel_d, use_d, waiting_d, wake_d, page_valid_d, part_d}
                                     == {acc_end[c], acc_reached[c], acc_rec[c], acc_rel[c], acc_use[c], waiting[c],
                                         wake[c], page_valid[c], ctx_part[c]}));
  end

  // EPOCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (take && saturate) begin
      epoch[v1_thread] <= epoch_new;
    end
  end

  // VICTIM REGISTERS, V2
  // The visit's key is compared one cycle later. An open of the victim slot raises its key
  // to the maximum so that the next visit of another slot takes the register.
  logic             v2_valid;
  logic [CTX_W-1:0] v2_ctx;
  logic [KEY_W-1:0] v2_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v2_valid <= 1'b0;
    end else begin
      v2_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    v2_ctx <= v1_ctx;
    v2_key <= {~stop_new, useful_new};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_slot <= '0;
      victim_key  <= '1;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (open_q_valid && (open_q.ctx == {TID_W'(t), victim_slot[t]})) begin
          victim_key[t] <= '1;
        end else if (v2_valid && (v2_ctx[5:3] == TID_W'(t))) begin
          if (v2_ctx[2:0] == victim_slot[t]) begin
            victim_key[t] <= v2_key;
          end else if (v2_key < victim_key[t]) begin
            victim_slot[t] <= v2_ctx[2:0];
            victim_key[t]  <= v2_key;
          end
        end
      end
    end
  end

  // CHECKS
  // The visit after a fetch takes it: a fetch never takes the sweep's slot, a kept slot 1 or the
  // open queue's slots, and never waits for a queued open.
  res_free: assert property (@(posedge clk) disable iff (!rst_n)
                             !res_valid || !res_block);

  // Slot 0 checks the sweep's context when it is valid.
  sweep_visit: assert property (@(posedge clk) disable iff (!rst_n)
                                !sweep_slot || (use_sweep && (v0_ctx == sweep)));

  // A kept slot of 1 to 3 visits a waiting context unless the open queue takes it.
  wait_visit: assert property (@(posedge clk) disable iff (!rst_n)
                               !(wait_force && (frame != 2'd0) && !queue_pop)
                               || (use_pending && (waited[pending_next])));

  res_visit: assert property (@(posedge clk) disable iff (!rst_n)
                              !v1_res || take);

  // A fetch's room counts every other record of its stream as ended.
  res_alone: assert property (@(posedge clk) disable iff (!rst_n)
                              !(take && take_res) || ((flight_new - now_end) == 2'd1));

  // A record end that reaches 16 leaves no record of the stream in flight.
  reached_landed: assert property (@(posedge clk) disable iff (!rst_n)
                                   !(take && take_reached) || landed);

  for (genvar c = 0; c < CTX; c++) begin : g_check
    rel_bound: assert property (@(posedge clk) disable iff (!rst_n)
                                open_q_hit[c] || ((6'(rel_base[c]) + 6'(rel_inc[c])) <= 6'd25));
  end

  // With no record in flight dist counts lines ahead, at most 16. Each record in flight adds its 9.
  dist_bound: assert property (@(posedge clk) disable iff (!rst_n)
                               !take || (dist_sum <= 6'(DIST_LIMIT))
                               || (!landed && (dist_sum <= 6'(DIST_LIMIT + RESERVE_LINES))));

  // A fetch reserves 9 lines on top of a count that never went below 0.
  res_reserved: assert property (@(posedge clk) disable iff (!rst_n)
                                 !(take && take_res) || (dist_new >= 5'(RESERVE_LINES)));

  flight_bound: assert property (@(posedge clk) disable iff (!rst_n)
                                 !take || (flight_sum <= 3'd2));

  word_b_bypass: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(take && $past(ctxb_wen) && ($past(ctxb_waddr) == v1_ctx))
                                  || (stored == $past(ctxb_wdata)));

  open_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
                                    !open_q_valid || (queue_count < 3'(OPEN_DEPTH)) || queue_pop);

  // The generation check above relies on the vector showing an open one cycle later.
  open_generation: assert property (@(posedge clk) disable iff (!rst_n)
                                    !$past(open_valid)
                                    || (ctx_gen[$past(open_ctx)] == $past(open_gen)));

endmodule
