// Osimo-IPF top: shared-L2 temporal instruction-stream prefetcher of one core cluster.
module osimo_ipf
  import ipf_pkg::*;
#(
  parameter int FILTER_DEPTH = FILTER_ENTRIES
) (
  // CLOCKS AND RESETS
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,

  // WEST: MISS INTAKE
  input  logic              miss0_valid,
  output logic              miss0_ready,
  input  logic [39:0]       miss0_line,
  input  logic [2:0]        miss0_tid,
  input  logic              miss0_type,
  input  logic              miss1_valid,
  output logic              miss1_ready,
  input  logic [39:0]       miss1_line,
  input  logic [2:0]        miss1_tid,
  input  logic              miss1_type,

  // EAST: PREFETCH CHANNELS
  output logic              pf0_valid,
  output logic [39:0]       pf0_line,
  output logic [2:0]        pf0_tid,
  input  logic              pf0_credit,
  output logic              pf0_credit_ready,
  output logic              pf1_valid,
  output logic [39:0]       pf1_line,
  output logic [2:0]        pf1_tid,
  input  logic              pf1_credit,
  output logic              pf1_credit_ready,

  // SOUTH: REGISTER PORT
  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  // SOUTH: TEST
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  // Chains are stitched by the flow; the RTL only reserves the pins.
  assign scan_out = '0;

  // RESETS
  logic core_port_rst_n;
  logic core_sync_rst_n;
  logic reg_port_rst_n;
  logic reg_sync_rst_n;
  logic unit_rst_n;
  logic bist_active;

  ipf_rst_sync u_core_rst (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_sync_rst_n)
  );

  ipf_rst_sync u_reg_rst (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .scan_mode  (scan_mode),
    .port_rst_n (reg_port_rst_n),
    .rst_n      (reg_sync_rst_n)
  );

  // BIST and the clear pass hold every functional unit in reset.
  assign unit_rst_n = core_sync_rst_n & ~bist_active;

  // CONFIGURATION
  logic [2:0] leader0;
  logic [2:0] leader1;
  logic       leader1_en;
  logic       restart;
  logic       enable;
  logic       intake_open;
  logic       clear_done;

  assign intake_open = clear_done & ~bist_active;

  // INTAKE
  logic [1:0]        in_valid;
  logic [1:0][39:0]  in_line;
  logic [1:0][2:0]   in_tid;
  logic [1:0]        in_type;
  logic [1:0]        in_leader;
  logic [1:0]        in_part;

  ipf_intake u_intake0 (
    .clk         (core_clk),
    .port_rst_n  (core_port_rst_n),
    .open        (intake_open),
    .miss_valid  (miss0_valid),
    .miss_ready  (miss0_ready),
    .miss_line   (miss0_line),
    .miss_tid    (miss0_tid),
    .miss_type   (miss0_type),
    .leader0     (leader0),
    .leader1     (leader1),
    .leader1_en  (leader1_en),
    .rec_valid   (in_valid[0]),
    .rec_line    (in_line[0]),
    .rec_tid     (in_tid[0]),
    .rec_type    (in_type[0]),
    .rec_leader  (in_leader[0]),
    .rec_part    (in_part[0])
  );

  ipf_intake u_intake1 (
    .clk         (core_clk),
    .port_rst_n  (core_port_rst_n),
    .open        (intake_open),
    .miss_valid  (miss1_valid),
    .miss_ready  (miss1_ready),
    .miss_line   (miss1_line),
    .miss_tid    (miss1_tid),
    .miss_type   (miss1_type),
    .leader0     (leader0),
    .leader1     (leader1),
    .leader1_en  (leader1_en),
    .rec_valid   (in_valid[1]),
    .rec_line    (in_line[1]),
    .rec_tid     (in_tid[1]),
    .rec_type    (in_type[1]),
    .rec_leader  (in_leader[1]),
    .rec_part    (in_part[1])
  );

  // MISS FILTER, STAGE 1
  logic [1:0]        lead_valid;
  logic [1:0]        trail_valid;
  logic [1:0]        use_valid;
  logic [1:0][39:0]  s1_line;
  logic [1:0][2:0]   s1_tid;
  logic [1:0]        s1_part;
  logic [1:0]        stat_filter_hit;
  logic              stat_filter_pair;

  ipf_miss_filter #(
    .DEPTH (FILTER_DEPTH)
  ) u_miss_filter (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .test_en      (scan_en),
    .in_valid     (in_valid),
    .in_line      (in_line),
    .in_tid       (in_tid),
    .in_type      (in_type),
    .in_leader    (in_leader),
    .in_part      (in_part),
    .lead_valid   (lead_valid),
    .trail_valid  (trail_valid),
    .use_valid    (use_valid),
    .out_line     (s1_line),
    .out_tid      (s1_tid),
    .out_part     (s1_part),
    .stat_hit     (stat_filter_hit),
    .stat_pair    (stat_filter_pair)
  );

  // LOGGER
  logic [1:0]        hist_wr_valid;
  logic [1:0][10:0]  hist_wr_pos;
  logic [1:0][63:0]  hist_wr_rec;
  logic [1:0]        ins_valid;
  logic [1:0][39:0]  ins_line;
  logic [1:0][10:0]  ins_pos;
  logic [12:0]       count0;
  logic [12:0]       count1;
  logic [1:0]        stat_logged;
  logic [1:0]        stat_log_drop;

  ipf_logger u_logger (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .test_en      (scan_en),
    .lead_valid   (lead_valid),
    .lead_line    (s1_line),
    .lead_part    (s1_part),
    .leader0      (leader0),
    .leader1      (leader1),
    .leader1_en   (leader1_en),
    .restart      (restart),
    .wr_valid     (hist_wr_valid),
    .wr_pos       (hist_wr_pos),
    .wr_rec       (hist_wr_rec),
    .ins_valid    (ins_valid),
    .ins_line     (ins_line),
    .ins_pos      (ins_pos),
    .count0       (count0),
    .count1       (count1),
    .stat_logged  (stat_logged),
    .stat_drop    (stat_log_drop)
  );

  // INDEX
  logic              idx0_ce;
  logic              idx0_we;
  logic [7:0]        idx0_addr;
  logic [63:0]       idx0_wdata;
  logic [63:0]       idx0_rdata;
  logic              idx1_ce;
  logic              idx1_we;
  logic [7:0]        idx1_addr;
  logic [63:0]       idx1_wdata;
  logic [63:0]       idx1_rdata;
  logic              hit_valid;
  logic [39:0]       hit_line;
  logic [2:0]        hit_tid;
  logic [10:0]       hit_pos;
  logic [1:0]        stat_lookup_drop;
  logic [1:0]        stat_insert_drop;
  logic              stat_index_hit;

  ipf_index u_index (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .lu_valid     (trail_valid),
    .lu_line      (s1_line),
    .lu_tid       (s1_tid),
    .ins_valid    (ins_valid),
    .ins_line     (ins_line),
    .ins_pos      (ins_pos),
    .m0_ce        (idx0_ce),
    .m0_we        (idx0_we),
    .m0_addr      (idx0_addr),
    .m0_wdata     (idx0_wdata),
    .m0_rdata     (idx0_rdata),
    .m1_ce        (idx1_ce),
    .m1_we        (idx1_we),
    .m1_addr      (idx1_addr),
    .m1_wdata     (idx1_wdata),
    .m1_rdata     (idx1_rdata),
    .hit_valid    (hit_valid),
    .hit_line     (hit_line),
    .hit_tid      (hit_tid),
    .hit_pos      (hit_pos),
    .stat_lookup_drop (stat_lookup_drop),
    .stat_insert_drop (stat_insert_drop),
    .stat_hit     (stat_index_hit)
  );

  // HISTORY BANK ARBITERS
  logic              st_valid;
  logic [10:0]       st_pos0;
  logic [10:0]       st_pos1;
  logic              st_two;
  logic              st_grant;
  logic              rp_valid;
  logic [10:0]       rp_pos;
  logic              rp_grant;
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][63:0]  bank_wdata;
  logic [7:0][63:0]  bank_rdata;

  ipf_history u_history (
    .wr_valid     (hist_wr_valid),
    .wr_pos       (hist_wr_pos),
    .wr_rec       (hist_wr_rec),
    .st_valid     (st_valid),
    .st_pos0      (st_pos0),
    .st_pos1      (st_pos1),
    .st_two       (st_two),
    .st_grant     (st_grant),
    .rp_valid     (rp_valid),
    .rp_pos       (rp_pos),
    .rp_grant     (rp_grant),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata)
  );

  // REPLAY SCHEDULER
  logic [63:0]       runnable;
  logic              pick_valid;
  logic [5:0]        pick_ctx;
  logic [7:0][2:0]   victim_slot;
  logic              free_valid;
  logic [5:0]        free_ctx;
  logic [63:0]       ctx_valid;
  logic [63:0][2:0]  ctx_gen;
  logic [7:0]        cur_valid;
  logic [7:0][2:0]   cur_slot;
  logic              ctxa_ren;
  logic [5:0]        ctxa_raddr;
  logic [63:0]       ctxa_rdata;
  logic              ctxa_wen;
  logic [5:0]        ctxa_waddr;
  logic [63:0]       ctxa_wdata;
  logic [1:0]        tag_valid;
  logic [1:0][1:0]   tag_kind;
  logic [1:0][5:0]   tag_ctx;
  logic [1:0][2:0]   tag_gen;
  logic [1:0][12:0]  tag_seq;
  logic [1:0][2:0]   tag_leader;
  logic [1:0][39:0]  tag_line;
  logic [1:0][7:0]   tag_bank;
  logic              step_again;
  logic              res_block;
  logic [3:0]        fetch_skip;
  logic [4:0]        fetch_room;
  logic [1:0][2:0]   lane_free;
  logic [1:0]        first_valid;
  logic [1:0]        first_ok;
  logic              open_valid;
  logic [5:0]        open_ctx;
  logic [2:0]        open_gen;
  logic [12:0]       open_ptr;
  logic              open_part;
  logic              open_two;
  logic              open_ready;
  logic              res_valid;
  logic [5:0]        res_ctx;
  logic [1:0]        recover_valid;
  logic [1:0][5:0]   recover_ctx;
  logic              stat_start;
  logic              stat_start_drop;
  logic              stat_start_fail;

  ipf_replay u_replay (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .enable       (enable),
    .hit_valid    (hit_valid),
    .hit_line     (hit_line),
    .hit_tid      (hit_tid),
    .hit_pos      (hit_pos),
    .leader0      (leader0),
    .leader1      (leader1),
    .leader1_en   (leader1_en),
    .restart      (restart),
    .count0       (count0),
    .count1       (count1),
    .trail_valid  (trail_valid),
    .trail_tid    (s1_tid),
    .runnable     (runnable),
    .step_again   (step_again),
    .res_block    (res_block),
    .pick_valid   (pick_valid),
    .pick_ctx     (pick_ctx),
    .victim_slot  (victim_slot),
    .free_valid   (free_valid),
    .free_ctx     (free_ctx),
    .ctx_valid    (ctx_valid),
    .ctx_gen      (ctx_gen),
    .cur_valid    (cur_valid),
    .cur_slot     (cur_slot),
    .ctxa_ren     (ctxa_ren),
    .ctxa_raddr   (ctxa_raddr),
    .ctxa_rdata   (ctxa_rdata),
    .ctxa_wen     (ctxa_wen),
    .ctxa_waddr   (ctxa_waddr),
    .ctxa_wdata   (ctxa_wdata),
    .st_valid     (st_valid),
    .st_pos0      (st_pos0),
    .st_pos1      (st_pos1),
    .st_two       (st_two),
    .st_grant     (st_grant),
    .rp_valid     (rp_valid),
    .rp_pos       (rp_pos),
    .rp_grant     (rp_grant),
    .tag_valid    (tag_valid),
    .tag_kind     (tag_kind),
    .tag_ctx      (tag_ctx),
    .tag_gen      (tag_gen),
    .tag_seq      (tag_seq),
    .tag_leader   (tag_leader),
    .tag_line     (tag_line),
    .tag_bank     (tag_bank),
    .lane_free    (lane_free),
    .first_valid  (first_valid),
    .first_ok     (first_ok),
    .open_valid   (open_valid),
    .open_ctx     (open_ctx),
    .open_gen     (open_gen),
    .open_ptr     (open_ptr),
    .open_part    (open_part),
    .open_two     (open_two),
    .open_ready   (open_ready),
    .res_valid    (res_valid),
    .res_ctx      (res_ctx),
    .recover_valid (recover_valid),
    .recover_ctx  (recover_ctx),
    .stat_start   (stat_start),
    .stat_start_drop (stat_start_drop),
    .stat_start_fail (stat_start_fail)
  );

  // CROSSBAR
  logic [1:0][63:0]  xbar_rec;

  ipf_xbar u_xbar (
    .bank_rdata   (bank_rdata),
    .sel          (tag_bank),
    .rec          (xbar_rec)
  );

  // ISSUE LANES
  logic [1:0]        rel_valid;
  logic [1:0][5:0]   rel_ctx;
  logic [1:0][2:0]   rel_gen;
  logic [1:0][3:0]   rel_amount;
  logic [1:0]        rel_cut;
  logic [1:0]        rel_reached;
  logic [1:0]        line_valid;
  logic [1:0][39:0]  line_addr;
  logic [1:0][5:0]   line_ctx;
  logic [1:0][2:0]   line_gen;
  logic [1:0]        line_take;

  ipf_issue_lane u_lane0 (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .test_en      (scan_en),
    .in_rec       (xbar_rec[0]),
    .tag_valid    (tag_valid[0]),
    .tag_kind     (tag_kind[0]),
    .tag_ctx      (tag_ctx[0]),
    .tag_gen      (tag_gen[0]),
    .tag_seq      (tag_seq[0]),
    .tag_leader   (tag_leader[0]),
    .tag_line     (tag_line[0]),
    .fetch_skip   (fetch_skip),
    .fetch_room   (fetch_room),
    .first_valid  (first_valid[0]),
    .first_ok     (first_ok[0]),
    .other_first_valid (first_valid[1]),
    .other_first_ok    (first_ok[1]),
    .free         (lane_free[0]),
    .rel_valid    (rel_valid[0]),
    .rel_ctx      (rel_ctx[0]),
    .rel_gen      (rel_gen[0]),
    .rel_amount   (rel_amount[0]),
    .rel_cut      (rel_cut[0]),
    .rel_reached  (rel_reached[0]),
    .line_valid   (line_valid[0]),
    .line_addr    (line_addr[0]),
    .line_ctx     (line_ctx[0]),
    .line_gen     (line_gen[0]),
    .line_take    (line_take[0])
  );

  ipf_issue_lane u_lane1 (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .test_en      (scan_en),
    .in_rec       (xbar_rec[1]),
    .tag_valid    (tag_valid[1]),
    .tag_kind     (tag_kind[1]),
    .tag_ctx      (tag_ctx[1]),
    .tag_gen      (tag_gen[1]),
    .tag_seq      (tag_seq[1]),
    .tag_leader   (tag_leader[1]),
    .tag_line     (tag_line[1]),
    .fetch_skip   (fetch_skip),
    .fetch_room   (fetch_room),
    .first_valid  (first_valid[1]),
    .first_ok     (first_ok[1]),
    .other_first_valid (first_valid[0]),
    .other_first_ok    (first_ok[0]),
    .free         (lane_free[1]),
    .rel_valid    (rel_valid[1]),
    .rel_ctx      (rel_ctx[1]),
    .rel_gen      (rel_gen[1]),
    .rel_amount   (rel_amount[1]),
    .rel_cut      (rel_cut[1]),
    .rel_reached  (rel_reached[1]),
    .line_valid   (line_valid[1]),
    .line_addr    (line_addr[1]),
    .line_ctx     (line_ctx[1]),
    .line_gen     (line_gen[1]),
    .line_take    (line_take[1])
  );

  // DUPLICATE FILTER
  logic [1:0]        dup;
  logic [1:0]        sent;

  ipf_dup_filter #(
    .DEPTH (FILTER_DEPTH)
  ) u_dup_filter (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .test_en      (scan_en),
    .look_valid   (line_valid),
    .look_line    (line_addr),
    .sent         (sent),
    .dup          (dup)
  );

  // CREDITS AND OUTPUT REGISTERS
  logic [1:0]        fill_valid;
  logic [1:0][5:0]   fill_ctx;
  logic [1:0][2:0]   fill_gen;
  logic [1:0][39:0]  fill_line;
  logic [1:0]        drop_valid;
  logic [1:0][5:0]   drop_ctx;
  logic [1:0][2:0]   drop_gen;
  logic [1:0]        credit_error;

  ipf_credit u_credit0 (
    .clk          (core_clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (unit_rst_n),
    .open         (intake_open),
    .line_valid   (line_valid[0]),
    .line_addr    (line_addr[0]),
    .line_ctx     (line_ctx[0]),
    .line_gen     (line_gen[0]),
    .dup          (dup[0]),
    .line_take    (line_take[0]),
    .sent         (sent[0]),
    .pf_valid     (pf0_valid),
    .pf_line      (pf0_line),
    .pf_tid       (pf0_tid),
    .pf_credit    (pf0_credit),
    .pf_credit_ready (pf0_credit_ready),
    .fill_valid   (fill_valid[0]),
    .fill_ctx     (fill_ctx[0]),
    .fill_gen     (fill_gen[0]),
    .fill_line    (fill_line[0]),
    .drop_valid   (drop_valid[0]),
    .drop_ctx     (drop_ctx[0]),
    .drop_gen     (drop_gen[0]),
    .error        (credit_error[0])
  );

  ipf_credit u_credit1 (
    .clk          (core_clk),
    .port_rst_n   (core_port_rst_n),
    .rst_n        (unit_rst_n),
    .open         (intake_open),
    .line_valid   (line_valid[1]),
    .line_addr    (line_addr[1]),
    .line_ctx     (line_ctx[1]),
    .line_gen     (line_gen[1]),
    .dup          (dup[1]),
    .line_take    (line_take[1]),
    .sent         (sent[1]),
    .pf_valid     (pf1_valid),
    .pf_line      (pf1_line),
    .pf_tid       (pf1_tid),
    .pf_credit    (pf1_credit),
    .pf_credit_ready (pf1_credit_ready),
    .fill_valid   (fill_valid[1]),
    .fill_ctx     (fill_ctx[1]),
    .fill_gen     (fill_gen[1]),
    .fill_line    (fill_line[1]),
    .drop_valid   (drop_valid[1]),
    .drop_ctx     (drop_ctx[1]),
    .drop_gen     (drop_gen[1]),
    .error        (credit_error[1])
  );

  // LAG ESTIMATOR
  logic              ctxb_ren;
  logic [5:0]        ctxb_raddr;
  logic [63:0]       ctxb_rdata;
  logic              ctxb_wen;
  logic [5:0]        ctxb_waddr;
  logic [63:0]       ctxb_wdata;
  logic [1:0]        stat_use_hit;
  logic [1:0]        stat_use_miss;
  logic              stat_free;

  ipf_lag_est u_lag_est (
    .clk          (core_clk),
    .rst_n        (unit_rst_n),
    .test_en      (scan_en),
    .count0       (count0),
    .count1       (count1),
    .leader1_en   (leader1_en),
    .ctx_valid    (ctx_valid),
    .ctx_gen      (ctx_gen),
    .cur_valid    (cur_valid),
    .cur_slot     (cur_slot),
    .ctxb_ren     (ctxb_ren),
    .ctxb_raddr   (ctxb_raddr),
    .ctxb_rdata   (ctxb_rdata),
    .ctxb_wen     (ctxb_wen),
    .ctxb_waddr   (ctxb_waddr),
    .ctxb_wdata   (ctxb_wdata),
    .res_valid    (res_valid),
    .res_ctx      (res_ctx),
    .open_valid   (open_valid),
    .open_ctx     (open_ctx),
    .open_gen     (open_gen),
    .open_ptr     (open_ptr),
    .open_part    (open_part),
    .open_two     (open_two),
    .open_ready   (open_ready),
    .recover_valid (recover_valid),
    .recover_ctx  (recover_ctx),
    .rel_valid    (rel_valid),
    .rel_ctx      (rel_ctx),
    .rel_gen      (rel_gen),
    .rel_amount   (rel_amount),
    .rel_cut      (rel_cut),
    .rel_reached  (rel_reached),
    .drop_valid   (drop_valid),
    .drop_ctx     (drop_ctx),
    .drop_gen     (drop_gen),
    .fill_valid   (fill_valid),
    .fill_ctx     (fill_ctx),
    .fill_gen     (fill_gen),
    .fill_line    (fill_line),
    .use_valid    (use_valid),
    .use_tid      (s1_tid),
    .use_line     (s1_line),
    .runnable     (runnable),
    .step_again   (step_again),
    .res_block    (res_block),
    .fetch_skip   (fetch_skip),
    .fetch_room   (fetch_room),
    .pick_valid   (pick_valid),
    .pick_ctx     (pick_ctx),
    .victim_slot  (victim_slot),
    .free_valid   (free_valid),
    .free_ctx     (free_ctx),
    .stat_use_hit  (stat_use_hit),
    .stat_use_miss (stat_use_miss),
    .stat_free    (stat_free)
  );

  // MEMORY BIST AND CLEAR PASS
  logic              bist_start;
  logic              bist_done;
  logic [11:0]       bist_fail;
  logic              test_sel;
  logic              test_ce;
  logic              test_we;
  logic [7:0]        test_addr;
  logic [63:0]       test_wdata;
  logic [9:0][63:0]  sp_rdata;
  logic              test2_ren;
  logic [5:0]        test2_raddr;
  logic              test2_wen;
  logic [5:0]        test2_waddr;
  logic [63:0]       test2_wdata;
  logic [1:0][63:0]  tp_rdata;

  ipf_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .test_en      (scan_en),
    .start        (bist_start),
    .active       (bist_active),
    .clear_done   (clear_done),
    .done         (bist_done),
    .fail         (bist_fail),
    .test_sel     (test_sel),
    .test_ce      (test_ce),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_wdata   (test_wdata),
    .sp_rdata     (sp_rdata),
    .test2_ren    (test2_ren),
    .test2_raddr  (test2_raddr),
    .test2_wen    (test2_wen),
    .test2_waddr  (test2_waddr),
    .test2_wdata  (test2_wdata),
    .tp_rdata     (tp_rdata)
  );

  // MACROS: HISTORY BANKS
  ipf_sram_sp u_hist_b0 (
    .clk (core_clk), .ce (bank_ce[0]), .we (bank_we[0]), .addr (bank_addr[0]), .wdata (bank_wdata[0]), .rdata (bank_rdata[0]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_hist_b1 (
    .clk (core_clk), .ce (bank_ce[1]), .we (bank_we[1]), .addr (bank_addr[1]), .wdata (bank_wdata[1]), .rdata (bank_rdata[1]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_hist_b2 (
    .clk (core_clk), .ce (bank_ce[2]), .we (bank_we[2]), .addr (bank_addr[2]), .wdata (bank_wdata[2]), .rdata (bank_rdata[2]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_hist_b3 (
    .clk (core_clk), .ce (bank_ce[3]), .we (bank_we[3]), .addr (bank_addr[3]), .wdata (bank_wdata[3]), .rdata (bank_rdata[3]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_hist_b4 (
    .clk (core_clk), .ce (bank_ce[4]), .we (bank_we[4]), .addr (bank_addr[4]), .wdata (bank_wdata[4]), .rdata (bank_rdata[4]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_hist_b5 (
    .clk (core_clk), .ce (bank_ce[5]), .we (bank_we[5]), .addr (bank_addr[5]), .wdata (bank_wdata[5]), .rdata (bank_rdata[5]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_hist_b6 (
    .clk (core_clk), .ce (bank_ce[6]), .we (bank_we[6]), .addr (bank_addr[6]), .wdata (bank_wdata[6]), .rdata (bank_rdata[6]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_hist_b7 (
    .clk (core_clk), .ce (bank_ce[7]), .we (bank_we[7]), .addr (bank_addr[7]), .wdata (bank_wdata[7]), .rdata (bank_rdata[7]),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );

  assign sp_rdata[0] = bank_rdata[0];
  assign sp_rdata[1] = bank_rdata[1];
  assign sp_rdata[2] = bank_rdata[2];
  assign sp_rdata[3] = bank_rdata[3];
  assign sp_rdata[4] = bank_rdata[4];
  assign sp_rdata[5] = bank_rdata[5];
  assign sp_rdata[6] = bank_rdata[6];
  assign sp_rdata[7] = bank_rdata[7];

  // MACROS: INDEX
  ipf_sram_sp u_idx_m0 (
    .clk (core_clk), .ce (idx0_ce), .we (idx0_we), .addr (idx0_addr), .wdata (idx0_wdata), .rdata (idx0_rdata),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );
  ipf_sram_sp u_idx_m1 (
    .clk (core_clk), .ce (idx1_ce), .we (idx1_we), .addr (idx1_addr), .wdata (idx1_wdata), .rdata (idx1_rdata),
    .test_sel (test_sel), .test_ce (test_ce), .test_we (test_we), .test_addr (test_addr), .test_wdata (test_wdata)
  );

  assign sp_rdata[8] = idx0_rdata;
  assign sp_rdata[9] = idx1_rdata;

  // MACROS: CONTEXTS
  ipf_sram_2p u_ctx_a (
    .clk (core_clk),
    .ren (ctxa_ren), .raddr (ctxa_raddr), .rdata (ctxa_rdata),
    .wen (ctxa_wen), .waddr (ctxa_waddr), .wdata (ctxa_wdata),
    .test_sel (test_sel), .test_ren (test2_ren), .test_raddr (test2_raddr),
    .test_wen (test2_wen), .test_waddr (test2_waddr), .test_wdata (test2_wdata)
  );
  ipf_sram_2p u_ctx_b (
    .clk (core_clk),
    .ren (ctxb_ren), .raddr (ctxb_raddr), .rdata (ctxb_rdata),
    .wen (ctxb_wen), .waddr (ctxb_waddr), .wdata (ctxb_wdata),
    .test_sel (test_sel), .test_ren (test2_ren), .test_raddr (test2_raddr),
    .test_wen (test2_wen), .test_waddr (test2_waddr), .test_wdata (test2_wdata)
  );

  assign tp_rdata[0] = ctxa_rdata;
  assign tp_rdata[1] = ctxb_rdata;

  // REGISTER PORT AND REGISTER FILE
  logic              req_level;
  logic              hold_we;
  logic [7:0]        hold_addr;
  logic [31:0]       hold_wdata;
  logic              ack_level;
  logic [31:0]       core_rdata;

  ipf_regport u_regport (
    .clk          (reg_clk),
    .port_rst_n   (reg_port_rst_n),
    .rst_n        (reg_sync_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .req_level    (req_level),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .ack_level    (ack_level),
    .core_rdata   (core_rdata)
  );

  ipf_regfile u_regfile (
    .clk          (core_clk),
    .rst_n        (core_sync_rst_n),
    .test_en      (scan_en),
    .req_level    (req_level),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .ack_level    (ack_level),
    .core_rdata   (core_rdata),
    .enable       (enable),
    .leader0      (leader0),
    .leader1      (leader1),
    .leader1_en   (leader1_en),
    .restart      (restart),
    .clear_done   (clear_done),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .credit_error (credit_error),
    .stat_accept  (in_valid),
    .stat_filter_hit  (stat_filter_hit),
    .stat_filter_pair (stat_filter_pair),
    .stat_logged  (stat_logged),
    .stat_log_drop (stat_log_drop),
    .stat_index_hit   (stat_index_hit),
    .stat_lookup_drop (stat_lookup_drop),
    .stat_insert_drop (stat_insert_drop),
    .stat_start   (stat_start),
    .stat_start_drop (stat_start_drop),
    .stat_start_fail (stat_start_fail),
    .stat_sent    (sent),
    .stat_dup     (drop_valid),
    .stat_use_hit  (stat_use_hit),
    .stat_use_miss (stat_use_miss),
    .stat_free    (stat_free)
  );

endmodule
