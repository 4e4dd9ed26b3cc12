// Leader miss logger with one open record per log part and the history write queue.
module ipf_logger
  import ipf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [1:0]             lead_valid,
  input  logic [1:0][LINE_W-1:0] lead_line,
  input  logic [1:0]             lead_part,
  input  logic [TID_W-1:0]       leader0,
  input  logic [TID_W-1:0]       leader1,
  input  logic                   leader1_en,
  input  logic                   restart,
  output logic [1:0]             wr_valid,
  output logic [1:0][POS_W-1:0]  wr_pos,
  output logic [1:0][REC_W-1:0]  wr_rec,
  output logic [1:0]             ins_valid,
  output logic [1:0][LINE_W-1:0] ins_line,
  output logic [1:0][POS_W-1:0]  ins_pos,
  output logic [SEQ_W-1:0]       count0,
  output logic [SEQ_W-1:0]       count1,
  output logic [1:0]             stat_logged,
  output logic [1:0]             stat_drop
);

  localparam int IDLE_MAX = 63;

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [7:0]        footprint;
    logic              part;
  } closed_t;

  // OPEN RECORDS
  logic [1:0]             open_valid;
  logic [1:0][LINE_W-1:0] open_base;
  logic [1:0][7:0]        open_footprint;
  logic [1:0][5:0]        open_idle;

  // Footprint bit of a miss 1 to 8 lines above the base in the same page, else 0.
  function automatic logic [7:0] fold_mask(input logic [LINE_W-1:0] line, input logic [LINE_W-1:0] base);
    logic       same_page;
    logic [6:0] offset;
    same_page = (line[LINE_W-1:6] == base[LINE_W-1:6]);
    offset    = {1'b0, line[5:0]} - {1'b0, base[5:0]};
    for (int i = 0; i < 8; i++) begin
      fold_mask[i] = same_page & (offset == 7'(i + 1));
    end
  endfunction

  // FOLD COMPARES
  // Both lanes are compared against both open records at once, so the part selects only the results.
  logic [1:0][7:0] mask0_part;
  logic [1:0][7:0] mask1_part;
  logic [1:0]      fold0_part;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      mask0_part[part] = fold_mask(lead_line[0], open_base[part]);
      mask1_part[part] = fold_mask(lead_line[1], open_base[part]);
      fold0_part[part] = open_valid[part] & (|mask0_part[part]);
    end
  end

  // LANE 0
  logic              part0;
  logic              before0_valid;
  logic [LINE_W-1:0] before0_base;
  logic [7:0]        before0_footprint;
  logic [7:0]        mask0;
  logic              fold0;
  logic              close0;
  logic [LINE_W-1:0] after0_base;
  logic [7:0]        after0_footprint;

  assign part0             = lead_part[0];
  assign before0_valid     = open_valid[part0];
  assign before0_base      = open_base[part0];
  assign before0_footprint = open_footprint[part0];
  assign mask0             = mask0_part[part0];
  assign fold0             = fold0_part[part0];
  assign close0            = lead_valid[0] & before0_valid & ~fold0;
  assign after0_base       = fold0 ? before0_base : lead_line[0];
  assign after0_footprint  = fold0 ? (before0_footprint | mask0) : 8'h00;

  // LANE 1
  // Lane 1 sees the record that lane 0 left behind when both misses are in one part.
  logic              part1;
  logic              follows0;
  logic              before1_valid;
  logic [LINE_W-1:0] before1_base;
  logic [7:0]        before1_footprint;
  logic [7:0]        mask1_open;
  logic [7:0]        mask1_lane0;
  logic [7:0]        mask1;
  logic              fold1;
  logic              close1;
  logic [LINE_W-1:0] after1_base;
  logic [7:0]        after1_footprint;

  assign part1             = lead_part[1];
  assign follows0          = lead_valid[0] & (part0 == part1);
  assign before1_valid     = follows0 | open_valid[part1];
  assign before1_base      = follows0 ? after0_base : open_base[part1];
  assign before1_footprint = follows0 ? after0_footprint : open_footprint[part1];
  assign mask1_open        = mask1_part[part1];
  assign mask1_lane0       = fold_mask(lead_line[1], lead_line[0]);
  assign mask1             = (follows0 & ~fold0) ? mask1_lane0 : mask1_open;
  assign fold1             = before1_valid & (|mask1);
  assign close1            = lead_valid[1] & before1_valid & ~fold1;
  assign after1_base       = fold1 ? before1_base : lead_line[1];
  assign after1_footprint  = fold1 ? (before1_footprint | mask1) : 8'h00;

  // IDLE CLOSES
  // An idle record closes only when the misses of this cycle leave room for a second close.
  logic [1:0] part_hit;
  logic [1:0] idle_close;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      part_hit[part]   = (lead_valid[0] & (part0 == 1'(part))) | (lead_valid[1] & (part1 == 1'(part)));
      idle_close[part] = open_valid[part] & (open_idle[part] == 6'(IDLE_MAX)) & ~part_hit[part] & ~(close0 & close1);
    end
  end

  // CLOSED RECORD SLOTS
  // Slot 0 takes lane 0's close and slot 1 lane 1's. An idle close takes the slot of a lane without a miss,
  // or slot 2 when a lane has a miss, so no slot select waits for the fold compares.
  localparam int SLOTS_CLOSED = 3;

  logic                         no_miss;
  logic                         miss_part;
  closed_t [SLOTS_CLOSED-1:0]   slot;
  logic [SLOTS_CLOSED-1:0]      slot_valid;

  assign no_miss   = ~lead_valid[0] & ~lead_valid[1];
  assign miss_part = lead_valid[0] ? part0 : part1;

  assign slot[0] = lead_valid[0] ? '{line: before0_base, footprint: before0_footprint, part: part0}
                                 : '{line: open_base[0], footprint: open_footprint[0], part: 1'b0};
  assign slot[1] = lead_valid[1] ? '{line: before1_base, footprint: before1_footprint, part: part1}
                                 : '{line: open_base[1], footprint: open_footprint[1], part: 1'b1};
  assign slot[2] = '{line: open_base[~miss_part], footprint: open_footprint[~miss_part], part: ~miss_part};

  assign slot_valid[0] = close0 | (no_miss & idle_close[0]);
  assign slot_valid[1] = close1 | (no_miss & idle_close[1]);
  assign slot_valid[2] = ~no_miss & (|idle_close);

  // OPEN RECORD UPDATE
  for (genvar part = 0; part < 2; part++) begin : g_open
    logic              record_clk;
    logic [LINE_W-1:0] base;
    logic [7:0]        footprint;

    ipf_clkgate u_clkgate (
      .clk     (clk),
      .enable  (part_hit[part]),
      .test_en (test_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (lead_valid[1] & (part1 == 1'(part))) begin
        base      <= after1_base;
        footprint <= after1_footprint;
      end else begin
        base      <= after0_base;
        footprint <= after0_footprint;
      end
    end

    assign open_base[part]      = base;
    assign open_footprint[part] = footprint;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_valid[part] <= 1'b0;
      end else if (restart) begin
        open_valid[part] <= 1'b0;
      end else if (part_hit[part]) begin
        open_valid[part] <= 1'b1;
      end else if (idle_close[part]) begin
        open_valid[part] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (part_hit[part]) begin
        open_idle[part] <= '0;
      end else if (open_idle[part] != 6'(IDLE_MAX)) begin
        open_idle[part] <= open_idle[part] + 6'd1;
      end
    end
  end

  // CLOSED RECORD REGISTER
  // Closed records enter the queue one cycle later in slot order, so the fold compares and the queue update sit in separate cycles.
  logic [SLOTS_CLOSED-1:0] held_valid;
  closed_t [SLOTS_CLOSED-1:0] held;
  logic [1:0]              closed_valid;
  closed_t                 closed0;
  closed_t                 closed1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else if (restart) begin
      held_valid <= '0;
    end else begin
      held_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    held <= slot;
  end

  // At most two slots are valid, because an idle close needs fewer than two miss closes.
  assign closed_valid[0] = |held_valid;
  assign closed_valid[1] = (held_valid[0] & held_valid[1]) | ((held_valid[0] | held_valid[1]) & held_valid[2]);
  assign closed0         = held_valid[0] ? held[0] : (held_valid[1] ? held[1] : held[2]);
  assign closed1         = (held_valid[0] & held_valid[1]) ? held[1] : held[2];

  // WRITE QUEUE
  // Entry 0 is the oldest record. The queue shifts by the records written in a cycle.
  closed_t [3:0] queue;
  logic [2:0]    queue_count;
  closed_t       oldest;
  closed_t       second;

  assign oldest = queue[0];
  assign second = queue[1];

  logic [SEQ_W-1:0] seq0;
  logic [SEQ_W-1:0] seq1;
  logic [1:0]             write_valid;
  logic [1:0][POS_W-1:0]  write_pos;
  logic [1:0][REC_W-1:0]  write_rec;

  // POSITIONS AND SEQUENCE TAGS
  // With one leader part 0 spans the whole log. With two each part has 1,024 positions.
  function automatic logic [POS_W-1:0] position(input logic part, input logic [POS_W-1:0] seq, input logic split);
    if (part) begin
      position = {1'b1, seq[POS_W-2:0]};
    end else if (split) begin
      position = {1'b0, seq[POS_W-2:0]};
    end else begin
      position = seq[POS_W-1:0];
    end
  endfunction

  logic [SEQ_W-1:0] seq0_plus1;
  logic [SEQ_W-1:0] seq1_plus1;
  logic [SEQ_W-1:0] seq0_plus2;
  logic [SEQ_W-1:0] seq1_plus2;
  logic [SEQ_W-1:0] oldest_seq;
  logic [SEQ_W-1:0] second_seq;
  logic             same_part;
  logic [1:0]       part_writes0;
  logic [1:0]       part_writes1;

  assign seq0_plus1 = seq0 + SEQ_W'(1);
  assign seq1_plus1 = seq1 + SEQ_W'(1);
  assign seq0_plus2 = {seq0[SEQ_W-1:1] + (SEQ_W-1)'(1), seq0[0]};
  assign seq1_plus2 = {seq1[SEQ_W-1:1] + (SEQ_W-1)'(1), seq1[0]};
  assign same_part    = (oldest.part == second.part);
  assign oldest_seq   = oldest.part ? seq1 : seq0;

  always_comb begin
    if (same_part) begin
      second_seq = oldest.part ? seq1_plus1 : seq0_plus1;
    end else begin
      second_seq = second.part ? seq1 : seq0;
    end
  end

  // HISTORY WRITES AND INDEX INSERTS
  // Records of one part take consecutive positions, so only records of different parts can meet on a bank.
  assign write_valid[0] = (queue_count != 3'd0);
  assign write_valid[1] = (queue_count >= 3'd2) & (same_part | (second_seq[2:0] != oldest_seq[2:0]));
  assign write_pos[0]   = position(oldest.part, oldest_seq[POS_W-1:0], leader1_en);
  assign write_pos[1]   = position(second.part, second_seq[POS_W-1:0], leader1_en);
  assign write_rec[0]   = {oldest.line, oldest.footprint, oldest.part ? leader1 : leader0, oldest_seq};
  assign write_rec[1]   = {second.line, second.footprint, second.part ? leader1 : leader0, second_seq};


  assign part_writes0 = {1'b0, write_valid[0] & ~oldest.part} + {1'b0, write_valid[1] & ~second.part};
  assign part_writes1 = {1'b0, write_valid[0] & oldest.part} + {1'b0, write_valid[1] & second.part};

  // ENQUEUE
  // The queue writes at least one record in every cycle in which it holds one, so the first closed record always finds room.
  logic [2:0] dequeued;
  logic [2:0] kept;
  logic       accept1;

  assign dequeued  = {2'b00, write_valid[0]} + {2'b00, write_valid[1]};
  assign kept      = queue_count - dequeued;
  assign accept1   = closed_valid[1] & (kept <= 3'd2);
  assign stat_drop = {closed_valid[1] & ~accept1, 1'b0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < kept) begin
        queue[i] <= queue[2'(i) + dequeued[1:0]];
      end else if (3'(i) == kept) begin
        queue[i] <= closed0;
      end else begin
        queue[i] <= closed1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      seq0        <= '0;
      seq1        <= '0;
    end else if (restart) begin
      queue_count <= '0;
      seq0        <= '0;
      seq1        <= '0;
    end else begin
      queue_count <= kept + {2'b00, closed_valid[0]} + {2'b00, accept1};
      seq0        <= part_writes0[1] ? seq0_plus2 : (part_writes0[0] ? seq0_plus1 : seq0);
      seq1        <= part_writes1[1] ? seq1_plus2 : (part_writes1[0] ? seq1_plus1 : seq1);
    end
  end

  // WRITE STAGE
  // Writes and the counts seen by readers leave through registers, so the bank
  // arbiter and the written checks of the replay scheduler see flop outputs only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      count0   <= '0;
      count1   <= '0;
    end else if (restart) begin
      wr_valid <= '0;
      count0   <= '0;
      count1   <= '0;
    end else begin
      wr_valid <= write_valid;
      count0   <= seq0;
      count1   <= seq1;
    end
  end

  always_ff @(posedge clk) begin
    wr_pos      <= write_pos;
    wr_rec      <= write_rec;
    ins_line[0] <= oldest.line;
    ins_line[1] <= second.line;
  end

  assign ins_valid   = wr_valid;
  assign ins_pos     = wr_pos;
  assign stat_logged = wr_valid;

endmodule
