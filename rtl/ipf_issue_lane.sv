// Issue lane: confirms fetched records, queues them and expands them into one line a cycle.
module ipf_issue_lane
  import ipf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic [REC_W-1:0]  in_rec,
  input  logic              tag_valid,
  input  logic [1:0]        tag_kind,
  input  logic [CTX_W-1:0]  tag_ctx,
  input  logic [GEN_W-1:0]  tag_gen,
  input  logic [SEQ_W-1:0]  tag_seq,
  input  logic [TID_W-1:0]  tag_leader,
  input  logic [LINE_W-1:0] tag_line,
  input  logic [3:0]        fetch_skip,
  input  logic [4:0]        fetch_room,
  output logic              first_valid,
  output logic              first_ok,
  input  logic              other_first_valid,
  input  logic              other_first_ok,
  output logic [2:0]        free,
  output logic              rel_valid,
  output logic [CTX_W-1:0]  rel_ctx,
  output logic [GEN_W-1:0]  rel_gen,
  output logic [3:0]        rel_amount,
  output logic              rel_cut,
  output logic              rel_reached,
  output logic              line_valid,
  output logic [LINE_W-1:0] line_addr,
  output logic [CTX_W-1:0]  line_ctx,
  output logic [GEN_W-1:0]  line_gen,
  input  logic              line_take
);

  localparam int LINES = RESERVE_LINES;  // mask bit j is the line at offset j from the base

  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [LINES-1:0]  mask;
    logic [CTX_W-1:0]  ctx;
    logic [GEN_W-1:0]  gen;
  } entry_t;

  logic              in_valid;
  record_t           in_record;
  logic [1:0]        in_kind;
  logic [CTX_W-1:0]  in_ctx;
  logic [GEN_W-1:0]  in_gen;
  logic [SEQ_W-1:0]  in_seq;
  logic [TID_W-1:0]  in_leader;
  logic [LINE_W-1:0] in_demand;

  entry_t            queue [QUEUE_DEPTH];
  logic [2:0]        count;

  // DATA CLOCK GATE
  logic data_enable;
  logic data_clk;

  assign data_enable = tag_valid | in_valid | (count != 3'd0);

  ipf_clkgate u_clkgate (
    .clk     (clk),
    .enable  (data_enable),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  // INPUT REGISTER, CYCLE 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tag_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (tag_valid) begin
      in_record <= in_rec;
      in_kind   <= tag_kind;
      in_ctx    <= tag_ctx;
      in_gen    <= tag_gen;
      in_seq    <= tag_seq;
      in_leader <= tag_leader;
      in_demand <= tag_line;
    end
  end

  // CONFIRM, CYCLE 6
  logic in_first;
  logic in_second;
  logic in_start;
  logic tag_ok;
  logic in_ok;

  assign in_first  = (in_kind == KIND_START_FIRST);
  assign in_second = (in_kind == KIND_START_SECOND);
  assign in_start  = in_first | in_second;
  assign tag_ok    = (in_record.seq == in_seq) & (in_record.tid == in_leader);

  assign first_valid = in_valid & in_first;
  assign first_ok    = tag_ok & (in_record.line == in_demand);

  always_comb begin
    if (in_first) begin
      in_ok = first_ok;
    end else if (in_second) begin
      in_ok = tag_ok & other_first_valid & other_first_ok;
    end else begin
      in_ok = tag_ok;
    end
  end

  // LINE MASK
  logic [LINES-1:0] mask_full;
  logic [LINES-1:0] mask_raw;
  logic [LINES-1:0] in_mask;

  always_comb begin
    mask_full[0] = ~in_first;
    for (int j = 1; j < LINES; j++) begin
      mask_full[j] = in_record.footprint[j-1] & (in_record.line[5:0] <= 6'(63 - j));
    end
  end

  // A start record keeps at most 8 lines, so a full start-second record drops its ninth.
  always_comb begin
    mask_raw = mask_full;
    if (in_second && (&mask_full)) begin
      mask_raw[LINES-1] = 1'b0;
    end
  end

  // PART OF A REPLAY RECORD
  // A replay record keeps the lines ranked from fetch_skip to fetch_skip + fetch_room - 1 in its
  // mask, where a line's rank is the number of mask lines below it. fetch_skip lines were sent by
  // an earlier read of the record, and fetch_room is the room left under the distance limit in
  // this cycle; the lag estimator sets both in the cycle before for the one fetch that confirms
  // now. Lines ranked above are cut: the stream reads the record again for them.
  // Start records keep every line.
  // A record is cut when it has more lines than skip + room, and it fills its room when it has
  // at least skip + room lines or its room is 0.
  logic [LINES-1:0] mask_part;
  logic [3:0]       rank;
  logic [4:0]       part_end;
  logic [LINES-1:0] mask_sel;
  logic             in_cut;
  logic             in_reached;

  assign part_end = {1'b0, fetch_skip} + fetch_room;

  always_comb begin
    rank = '0;
    for (int j = 0; j < LINES; j++) begin
      mask_part[j] = mask_raw[j] & (rank >= fetch_skip) & ({1'b0, rank} < part_end);
      rank = rank + {3'd0, mask_raw[j]};
    end
  end

  assign mask_sel   = in_start ? mask_raw : mask_part;
  assign in_cut     = ~in_start & in_ok & ({1'b0, rank} > part_end);
  assign in_reached = ~in_start & in_ok & (({2'b0, rank} >= ({2'b0, fetch_skip} + {1'b0, fetch_room})) | (fetch_room == 5'd0));
  assign in_mask    = in_ok ? mask_sel : '0;

  // RELEASE EVENT
  // Lines reserved for the record and not in its mask are released one cycle after the confirm.
  logic [3:0] in_lines;
  logic [3:0] reserved;

  always_comb begin
    in_lines = '0;
    for (int j = 0; j < LINES; j++) begin
      in_lines = in_lines + {3'd0, in_mask[j]};
    end
  end

  assign reserved = in_start ? 4'(START_LINES) : 4'(RESERVE_LINES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (in_valid) begin
      rel_ctx    <= in_ctx;
      rel_gen    <= in_gen;
      rel_amount <= reserved - in_lines;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_cut     <= 1'b0;
      rel_reached <= 1'b0;
    end else begin
      rel_cut     <= in_valid & in_cut;
      rel_reached <= in_valid & in_reached;
    end
  end

  // HEAD SELECT
  // A start record goes ahead of the queue, and a record that meets an empty queue
  // is the head at once, so its first line reaches the line register in cycle 6.
  logic   push;
  logic   push_head;
  logic   head_is_in;
  logic   head_valid;
  entry_t in_entry;
  entry_t head;
  logic   load;
  logic   pop;

  assign push       = in_valid & (in_mask != '0);
  assign push_head  = push & in_start;
  assign head_is_in = push & (in_start | (count == 3'd0));
  assign head_valid = push | (count != 3'd0);

  assign in_entry.line = in_record.line;
  assign in_entry.mask = mask_sel;
  assign in_entry.ctx  = in_ctx;
  assign in_entry.gen  = in_gen;

  assign head = head_is_in ? in_entry : queue[0];
  assign load = ~line_valid | line_take;
  assign pop  = load & head_valid;

  // LOWEST REMAINING LINE
  logic [3:0]       head_offset;
  logic [LINES-1:0] head_rest;

  always_comb begin
    head_offset = '0;
    for (int j = LINES - 1; j >= 0; j--) begin
      if (head.mask[j]) begin
        head_offset = 4'(j);
      end
    end
  end

  assign head_rest = head.mask & (head.mask - LINES'(1));

  // LINE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (load) begin
      line_valid <= head_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (pop) begin
      line_addr <= {head.line[LINE_W-1:6], head.line[5:0] + {2'd0, head_offset}};
      line_ctx  <= head.ctx;
      line_gen  <= head.gen;
    end
  end

  // RECORD QUEUE
  // The queue is built as it stands after this cycle's insert, then the head is
  // updated and removed once its last line has gone to the line register.
  entry_t     staged [QUEUE_DEPTH];
  entry_t     queue_next [QUEUE_DEPTH];
  logic [2:0] staged_count;
  logic [2:0] count_next;
  logic       remove;

  always_comb begin
    staged       = queue;
    staged_count = count;
    if (push_head) begin
      staged[0] = in_entry;
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        staged[i] = queue[i-1];
      end
      staged_count = count + 3'd1;
    end else if (push) begin
      staged[count[1:0]] = in_entry;
      staged_count       = count + 3'd1;
    end
    if (pop) begin
      staged[0].mask = head_rest;
    end
  end

  assign remove = pop & (head_rest == '0);

  always_comb begin
    queue_next = staged;
    count_next = staged_count;
    if (remove) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_next[i] = staged[i+1];
      end
      count_next = staged_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge data_clk) begin
    queue <= queue_next;
  end

  // FREE ENTRIES
  // The record in flight from the macros and the input register are counted as taken.
  assign free = 3'(QUEUE_DEPTH) - count - {2'd0, in_valid} - {2'd0, tag_valid};

  // CHECKS
  // A cut leaves lines of the record, so the next read starts below the record's ninth line.
  cut_skip: assert property (@(posedge clk) disable iff (!rst_n)
                             !(in_valid && in_cut) || (part_end < 5'(LINES)));

  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
                                (32'(count) + 32'(in_valid) + 32'(tag_valid)) <= QUEUE_DEPTH);

endmodule
