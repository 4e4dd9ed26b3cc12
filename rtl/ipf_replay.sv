// Replay scheduler: stream starts, context word A and the replay reads of the history log.
module ipf_replay
  import ipf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      hit_valid,
  input  logic [LINE_W-1:0]         hit_line,
  input  logic [TID_W-1:0]          hit_tid,
  input  logic [POS_W-1:0]          hit_pos,
  input  logic [TID_W-1:0]          leader0,
  input  logic [TID_W-1:0]          leader1,
  input  logic                      leader1_en,
  input  logic                      restart,
  input  logic [SEQ_W-1:0]          count0,
  input  logic [SEQ_W-1:0]          count1,
  input  logic [1:0]                trail_valid,
  input  logic [1:0][TID_W-1:0]     trail_tid,
  input  logic [CTX-1:0]            runnable,
  input  logic                      step_again,
  input  logic                      res_block,
  output logic                      pick_valid,
  output logic [CTX_W-1:0]          pick_ctx,
  input  logic [THREADS-1:0][2:0]   victim_slot,
  input  logic                      free_valid,
  input  logic [CTX_W-1:0]          free_ctx,
  output logic [CTX-1:0]            ctx_valid,
  output logic [CTX-1:0][GEN_W-1:0] ctx_gen,
  output logic [THREADS-1:0]        cur_valid,
  output logic [THREADS-1:0][2:0]   cur_slot,
  output logic                      ctxa_ren,
  output logic [CTX_W-1:0]          ctxa_raddr,
  input  logic [63:0]               ctxa_rdata,
  output logic                      ctxa_wen,
  output logic [CTX_W-1:0]          ctxa_waddr,
  output logic [63:0]               ctxa_wdata,
  output logic                      st_valid,
  output logic [POS_W-1:0]          st_pos0,
  output logic [POS_W-1:0]          st_pos1,
  output logic                      st_two,
  input  logic                      st_grant,
  output logic                      rp_valid,
  output logic [POS_W-1:0]          rp_pos,
  input  logic                      rp_grant,
  output logic [1:0]                tag_valid,
  output logic [1:0][1:0]           tag_kind,
  output logic [1:0][CTX_W-1:0]     tag_ctx,
  output logic [1:0][GEN_W-1:0]     tag_gen,
  output logic [1:0][SEQ_W-1:0]     tag_seq,
  output logic [1:0][TID_W-1:0]     tag_leader,
  output logic [1:0][LINE_W-1:0]    tag_line,
  output logic [1:0][BANKS-1:0]     tag_bank,
  input  logic [1:0][2:0]           lane_free,
  input  logic [1:0]                first_valid,
  input  logic [1:0]                first_ok,
  output logic                      open_valid,
  output logic [CTX_W-1:0]          open_ctx,
  output logic [GEN_W-1:0]          open_gen,
  output logic [SEQ_W-1:0]          open_ptr,
  output logic                      open_part,
  output logic                      open_two,
  input  logic                      open_ready,
  output logic                      res_valid,
  output logic [CTX_W-1:0]          res_ctx,
  output logic [1:0]                recover_valid,
  output logic [1:0][CTX_W-1:0]     recover_ctx,
  output logic                      stat_start,
  output logic                      stat_start_drop,
  output logic                      stat_start_fail
);

  localparam int WORD_A_W = 37;  // used low bits of context word A

  typedef struct packed {
    logic [CTX_W-1:0]  ctx;
    logic [GEN_W-1:0]  gen;
    logic [SEQ_W-1:0]  seq;     // sequence tag of record p
    logic              two;     // record p + 1 is read too
    logic              part;
    logic [TID_W-1:0]  leader;
    logic [LINE_W-1:0] line;    // demand miss
    logic [POS_W-1:0]  pos;     // position of p
    logic [POS_W-1:0]  next;    // position of p + 1
  } start_t;

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [GEN_W-1:0] gen;
    logic [SEQ_W-1:0] ptr;
    logic             part;
    logic [TID_W-1:0] leader;
    logic             two;
  } open_t;

  // THREAD STATE
  logic [THREADS-1:0][SEQ_W-1:0] cur_ptr;
  logic [THREADS-1:0]            cur_part;

  // START PIPELINE STATE
  logic   s1_start;
  logic   s1_fail;
  open_t  s1_open;
  logic   s2_start;
  logic   s2_fail;
  open_t  s2_open;
  logic   open_fire;

  // LOG FILL STATE
  // Counts wrap at 8,192, so a part remembers that it has once filled all its positions.
  logic [1:0] part_full;
  logic [1:0] count_full;

  assign count_full[0] = leader1_en ? (count0[12:10] != 3'd0) : (count0[12:11] != 2'd0);
  assign count_full[1] = leader1_en ? (count1[12:10] != 3'd0) : (count1[12:11] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_full <= '0;
    end else if (restart) begin
      part_full <= '0;
    end else begin
      part_full <= part_full | count_full;
    end
  end

  // STREAM START, CYCLE 4
  logic             hit_part;
  logic [SEQ_W-1:0] hit_count;
  logic             hit_behind;
  logic             hit_written;
  logic [SEQ_W-1:0] hit_seq_now;   // p written in the count's lap
  logic [SEQ_W-1:0] hit_seq_past;  // p written in the lap before
  logic [SEQ_W-1:0] hit_seq;
  logic [POS_W-1:0] hit_next;
  logic             hit_two;

  assign hit_part  = leader1_en & hit_pos[10];
  assign hit_count = hit_part ? count1 : count0;

  // The newest record at an index below the count's index is from the count's lap.
  always_comb begin
    if (leader1_en) begin
      hit_behind   = hit_pos[9:0] >= hit_count[9:0];
      hit_seq_now  = {hit_count[12:10], hit_pos[9:0]};
      hit_seq_past = {hit_count[12:10] - 3'd1, hit_pos[9:0]};
      hit_next     = {hit_pos[10], hit_pos[9:0] + 10'd1};
      hit_two      = hit_next[9:0] != hit_count[9:0];
    end else begin
      hit_behind   = hit_pos >= hit_count[10:0];
      hit_seq_now  = {hit_count[12:11], hit_pos};
      hit_seq_past = {hit_count[12:11] - 2'd1, hit_pos};
      hit_next     = hit_pos + 11'd1;
      hit_two      = hit_next != hit_count[10:0];
    end
  end

  assign hit_seq     = hit_behind ? hit_seq_past : hit_seq_now;
  assign hit_written = part_full[hit_part] | ~hit_behind;

  // Resync window from 16 records behind to 63 ahead of the current position
  // Both sequence tags are tried, so the window check runs beside the lap compare.
  logic [SEQ_W-1:0] ahead_now;
  logic [SEQ_W-1:0] ahead_past;
  logic             near_now;
  logic             near_past;
  logic             resync;

  assign ahead_now  = hit_seq_now - cur_ptr[hit_tid];
  assign ahead_past = hit_seq_past - cur_ptr[hit_tid];
  assign near_now   = (ahead_now <= 13'd63) | (ahead_now >= 13'h1FF0);
  assign near_past  = (ahead_past <= 13'd63) | (ahead_past >= 13'h1FF0);
  assign resync     = cur_valid[hit_tid] & (cur_part[hit_tid] == hit_part)
                    & (hit_behind ? near_past : near_now);

  // Context choice
  // The next generation of each candidate slot is formed before the choice is known.
  logic [SLOTS-1:0]            thread_free;
  logic [SLOTS-1:0][GEN_W-1:0] thread_gen;
  logic [2:0]                  free_slot;
  logic [2:0]                  hit_slot;
  logic [GEN_W-1:0]            hit_gen;

  assign thread_free = ~ctx_valid[{hit_tid, 3'd0} +: SLOTS];
  assign thread_gen  = ctx_gen[{hit_tid, 3'd0} +: SLOTS];
  assign free_slot   = lowest_one8(thread_free);

  always_comb begin
    if (resync) begin
      hit_slot = cur_slot[hit_tid];
      hit_gen  = thread_gen[cur_slot[hit_tid]] + 3'd1;
    end else if (|thread_free) begin
      hit_slot = free_slot;
      hit_gen  = thread_gen[free_slot] + 3'd1;
    end else begin
      hit_slot = victim_slot[hit_tid];
      hit_gen  = thread_gen[victim_slot[hit_tid]] + 3'd1;
    end
  end

  // Room and admission
  logic   start_lane;
  logic   room_one;
  logic   room_two;
  logic   thread_busy;
  logic   hit_go;
  start_t hit_start;

  assign start_lane  = lane_free[1] > lane_free[0];
  assign room_one    = (lane_free[0] != 3'd0) | (lane_free[1] != 3'd0);
  assign room_two    = (lane_free[0] != 3'd0) & (lane_free[1] != 3'd0);
  assign thread_busy = (s1_start & (s1_open.ctx[5:3] == hit_tid))
                     | (s2_start & (s2_open.ctx[5:3] == hit_tid));
  assign hit_go      = enable & ~thread_busy & open_ready & (hit_two ? room_two : room_one);

  assign hit_start.ctx    = {hit_tid, hit_slot};
  assign hit_start.gen    = hit_gen;
  assign hit_start.seq    = hit_seq;
  assign hit_start.two    = hit_two;
  assign hit_start.part   = hit_part;
  assign hit_start.leader = hit_part ? leader1 : leader0;
  assign hit_start.line   = hit_line;
  assign hit_start.pos    = hit_pos;
  assign hit_start.next   = hit_next;

  // Start buffer
  // A start refused by the bank arbiter keeps its admission and retries the banks alone.
  logic   held_valid;
  start_t held_start;
  start_t start;

  assign start    = held_valid ? held_start : hit_start;
  assign st_valid = held_valid | (hit_valid & hit_written & hit_go);
  assign st_pos0  = start.pos;
  assign st_pos1  = start.next;
  assign st_two   = start.two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (restart) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= st_valid & ~st_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held_start <= hit_start;
    end
  end

  assign stat_start_drop = hit_valid & (held_valid | (hit_written & ~hit_go));

  // START PIPELINE, CYCLES 5 AND 6
  // A hit on a position not yet written fails at once but reports in cycle 6 with the others.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_start <= 1'b0;
      s1_fail  <= 1'b0;
      s2_start <= 1'b0;
      s2_fail  <= 1'b0;
    end else if (restart) begin
      s1_start <= 1'b0;
      s1_fail  <= 1'b0;
      s2_start <= 1'b0;
      s2_fail  <= 1'b0;
    end else begin
      s1_start <= st_grant;
      s1_fail  <= hit_valid & ~held_valid & ~hit_written;
      s2_start <= s1_start;
      s2_fail  <= s1_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (st_grant) begin
      s1_open.ctx    <= start.ctx;
      s1_open.gen    <= start.gen;
      s1_open.ptr    <= start.seq + (start.two ? 13'd2 : 13'd1);
      s1_open.part   <= start.part;
      s1_open.leader <= start.leader;
      s1_open.two    <= start.two;
    end
  end

  always_ff @(posedge clk) begin
    s2_open <= s1_open;
  end

  // CONFIRM AND OPEN, CYCLE 6
  // A restart cancels the starts in flight, whose records still reach the lanes.
  assign open_fire       = s2_start & (|(first_valid & first_ok));
  assign stat_start      = open_fire;
  assign stat_start_fail = s2_fail | (s2_start & (|(first_valid & ~first_ok)));

  assign open_valid = open_fire;
  assign open_ctx   = s2_open.ctx;
  assign open_gen   = s2_open.gen;
  assign open_ptr   = s2_open.ptr;
  assign open_part  = s2_open.part;
  assign open_two   = s2_open.two;

  // REPLAY STEP R0
  logic                r1_valid;
  logic                r1_first;
  logic [CTX_W-1:0]    r1_ctx;
  logic [WORD_A_W-1:0] r1_held;
  logic                r1_done;
  logic [CTX-1:0]      r1_mask;
  logic [CTX-1:0]      pick_request;
  logic                pick_room;
  logic                pick_go;
  logic [CTX_W-1:0]    pick_next;
  logic [CTX_W-1:0]    pick_start;

  // The context in R1 keeps its runnable bit until its step ends, so it is masked here.
  assign r1_mask      = r1_valid ? (CTX'(1) << r1_ctx) : '0;
  assign pick_request = runnable & ctx_valid & ~r1_mask;
  assign pick_room    = (lane_free[0] >= 3'd2) | (lane_free[1] >= 3'd2);
  assign pick_go      = (|pick_request) & pick_room & enable & ~restart & ~s2_start;
  assign pick_next    = pick_round_robin(pick_request, pick_start);

  assign ctxa_ren   = pick_go;
  assign ctxa_raddr = pick_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_start <= '0;
    end else if (pick_go & (~r1_valid | r1_done)) begin
      pick_start <= pick_next + 6'd1;
    end
  end

  // REPLAY STEP R1
  ctx_word_a_t      word_a;
  ctx_word_a_t      step_word;
  logic [SEQ_W-1:0] read_ptr;
  logic             r1_lane;
  logic             r1_room;
  logic             r1_freed;
  logic             r1_opened;

  // The macro is read for every pick, so a waiting step works from its own copy of the word.
  logic [WORD_A_W-1:0] r1_word;

  assign r1_word = r1_first ? ctxa_rdata[WORD_A_W-1:0] : r1_held;
  assign word_a  = ctx_word_a_t'({{(64 - WORD_A_W){1'b0}}, r1_word});

  assign r1_lane  = lane_free[1] > lane_free[0];
  assign r1_room  = lane_free[r1_lane] >= 3'd2;
  assign r1_freed = free_valid & (free_ctx == r1_ctx);

  // A context is made runnable only when its record is written, and counts only grow, so
  // R1 needs no check of the count against the macro's word. A record the log has since
  // overwritten fails its sequence check in the lane, and the next visit frees the context.
  // A stream whose last record was cut by the distance limit reads that record again
  // (step_again from the lag estimator), and its pointer stays.
  assign read_ptr = step_again ? word_a.last : word_a.ptr;

  // A fetch waits while the lag estimator's visit slot belongs to the sweep, to a waiting
  // context or to the open queue (res_block).
  assign rp_valid = r1_valid & r1_room & enable & ~st_valid & ~s2_start & ~r1_freed & ~res_block;
  assign rp_pos   = leader1_en ? {word_a.part, read_ptr[9:0]} : read_ptr[10:0];

  assign r1_done   = r1_valid & (rp_grant | r1_freed);
  assign r1_opened = open_fire & (s2_open.ctx == r1_ctx);

  assign pick_valid = r1_done;
  assign pick_ctx   = r1_ctx;
  assign res_valid  = rp_grant;
  assign res_ctx    = r1_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (restart | r1_opened) begin
      r1_valid <= 1'b0;
    end else if (~r1_valid | r1_done) begin
      r1_valid <= pick_go;
    end
  end

  always_ff @(posedge clk) begin
    if (~r1_valid | r1_done) begin
      r1_ctx   <= pick_next;
      r1_first <= 1'b1;
    end else begin
      r1_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_first) begin
      r1_held <= ctxa_rdata[WORD_A_W-1:0];
    end
  end

  // WORD A WRITE
  // Replay reads wait in cycle 6, so the open has the write port of word A alone.
  ctx_word_a_t open_word;

  always_comb begin
    open_word        = '0;
    open_word.valid  = 1'b1;
    open_word.gen    = s2_open.gen;
    open_word.tid    = s2_open.ctx[5:3];
    open_word.part   = s2_open.part;
    open_word.leader = s2_open.leader;
    open_word.ptr    = s2_open.ptr;
  end

  always_comb begin
    step_word      = word_a;
    step_word.ptr  = step_again ? word_a.ptr : word_a.ptr + 13'd1;
    step_word.last = read_ptr;
  end

  assign ctxa_wen   = open_fire | rp_grant;
  assign ctxa_waddr = s2_start ? s2_open.ctx : r1_ctx;
  assign ctxa_wdata = s2_start ? open_word : step_word;

  // LANE TAGS
  // Record p goes to the lane with more room and record p + 1 to the other.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= (st_grant & (~start_lane | start.two)) | (rp_grant & ~r1_lane);
      tag_valid[1] <= (st_grant & (start_lane | start.two)) | (rp_grant & r1_lane);
    end
  end

  // Context, generation, leader and demand line are the same for both records of a start,
  // and a replay record uses one lane, so both lanes share these registers.
  logic [CTX_W-1:0]  tag_ctx_q;
  logic [GEN_W-1:0]  tag_gen_q;
  logic [TID_W-1:0]  tag_leader_q;
  logic [LINE_W-1:0] tag_line_q;

  always_ff @(posedge clk) begin
    if (st_grant) begin
      tag_ctx_q    <= start.ctx;
      tag_gen_q    <= start.gen;
      tag_leader_q <= start.leader;
      tag_line_q   <= start.line;
    end else begin
      tag_ctx_q    <= r1_ctx;
      tag_gen_q    <= word_a.gen;
      tag_leader_q <= word_a.leader;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (st_grant) begin
        if (1'(k) == start_lane) begin
          tag_kind[k] <= KIND_START_FIRST;
          tag_seq[k]  <= start.seq;
          tag_bank[k] <= BANKS'(1) << start.pos[2:0];
        end else begin
          tag_kind[k] <= KIND_START_SECOND;
          tag_seq[k]  <= start.seq + 13'd1;
          tag_bank[k] <= BANKS'(1) << start.next[2:0];
        end
      end else begin
        tag_kind[k] <= KIND_REPLAY;
        tag_seq[k]  <= read_ptr;
        tag_bank[k] <= BANKS'(1) << read_ptr[2:0];
      end
    end
  end

  assign tag_ctx    = {2{tag_ctx_q}};
  assign tag_gen    = {2{tag_gen_q}};
  assign tag_leader = {2{tag_leader_q}};
  assign tag_line   = {2{tag_line_q}};

  // CONTEXT VALID AND GENERATION
  // An open wins over a free of the same context in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= '0;
    end else if (restart) begin
      ctx_valid <= '0;
    end else begin
      for (int c = 0; c < CTX; c++) begin
        if (open_fire && (s2_open.ctx == CTX_W'(c))) begin
          ctx_valid[c] <= 1'b1;
        end else if (free_valid && (free_ctx == CTX_W'(c))) begin
          ctx_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_gen <= '0;
    end else if (open_fire) begin
      ctx_gen[s2_open.ctx] <= s2_open.gen;
    end
  end

  // CURRENT CONTEXT PER THREAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= '0;
    end else if (restart) begin
      cur_valid <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (open_fire && (s2_open.ctx[5:3] == TID_W'(t))) begin
          cur_valid[t] <= 1'b1;
        end else if (free_valid && (free_ctx == {TID_W'(t), cur_slot[t]})) begin
          cur_valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (open_fire && (s2_open.ctx[5:3] == TID_W'(t))) begin
        cur_slot[t] <= s2_open.ctx[2:0];
        cur_part[t] <= s2_open.part;
        cur_ptr[t]  <= s2_open.ptr;
      end else if (rp_grant && cur_valid[t] && (r1_ctx == {TID_W'(t), cur_slot[t]})) begin
        cur_ptr[t] <= step_word.ptr;
      end
    end
  end

  // RECOVER EVENTS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      recover_valid[k] = trail_valid[k] & cur_valid[trail_tid[k]];
      recover_ctx[k]   = {trail_tid[k], cur_slot[trail_tid[k]]};
    end
  end

  // CHECKS
  one_word_a_writer: assert property (@(posedge clk) disable iff (!rst_n)
                                      !(open_fire && rp_grant));

  confirm_in_cycle_6: assert property (@(posedge clk) disable iff (!rst_n)
                                       (s2_start == (|first_valid))
                                       || $past(restart) || $past(restart, 2));

  // R0 never reads a context written in the same cycle, so R1 needs no bypass of word A.
  word_a_fresh: assert property (@(posedge clk) disable iff (!rst_n)
                                 !(r1_valid && r1_first)
                                 || !($past(ctxa_wen) && ($past(ctxa_waddr) == r1_ctx)));

  record_written: assert property (@(posedge clk) disable iff (!rst_n)
                                   !r1_valid || step_again || ((word_a.part ? count1 : count0) != word_a.ptr));

  word_a_clean: assert property (@(posedge clk) disable iff (!rst_n)
                                 !(r1_valid && r1_first)
                                 || ((ctxa_rdata[63:WORD_A_W] == '0) && word_a.valid
                                     && (word_a.tid == r1_ctx[5:3])));

endmodule
