// Line-to-position index with look-up and insert queues over two single-port macros.
module ipf_index
  import ipf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             lu_valid,
  input  logic [1:0][LINE_W-1:0] lu_line,
  input  logic [1:0][TID_W-1:0]  lu_tid,
  input  logic [1:0]             ins_valid,
  input  logic [1:0][LINE_W-1:0] ins_line,
  input  logic [1:0][POS_W-1:0]  ins_pos,
  output logic                   m0_ce,
  output logic                   m0_we,
  output logic [SET_W-1:0]       m0_addr,
  output logic [REC_W-1:0]       m0_wdata,
  input  logic [REC_W-1:0]       m0_rdata,
  output logic                   m1_ce,
  output logic                   m1_we,
  output logic [SET_W-1:0]       m1_addr,
  output logic [REC_W-1:0]       m1_wdata,
  input  logic [REC_W-1:0]       m1_rdata,
  output logic                   hit_valid,
  output logic [LINE_W-1:0]      hit_line,
  output logic [TID_W-1:0]       hit_tid,
  output logic [POS_W-1:0]       hit_pos,
  output logic [1:0]             stat_lookup_drop,
  output logic [1:0]             stat_insert_drop,
  output logic                   stat_hit
);

  localparam int LOOKUP_DEPTH = 4;
  localparam int INSERT_DEPTH = 8;
  localparam int SETS         = 1 << SET_W;

  // LOOK-UP QUEUE
  logic [LOOKUP_DEPTH-1:0][LINE_W-1:0] lookup_line;
  logic [LOOKUP_DEPTH-1:0][TID_W-1:0]  lookup_tid;
  logic [1:0]                          lookup_head;
  logic [2:0]                          lookup_count;

  // INSERT QUEUE, hashed at entry
  logic [INSERT_DEPTH-1:0][SET_W-1:0]  insert_set;
  logic [INSERT_DEPTH-1:0][TAG_W-1:0]  insert_tag;
  logic [INSERT_DEPTH-1:0][POS_W-1:0]  insert_pos;
  logic [2:0]                          insert_head;
  logic [3:0]                          insert_count;

  // ROUND-ROBIN VICTIM COUNTERS
  logic [SETS-1:0][1:0] victim;

  // STAGE B REGISTERS
  logic              b_lookup;
  logic              b_insert;                  // write cycle of an insert
  logic [SET_W-1:0]  b_set;
  logic [TAG_W-1:0]  b_tag;
  logic [POS_W-1:0]  b_pos;
  logic [1:0]        b_victim;
  logic [LINE_W-1:0] b_line;
  logic [TID_W-1:0]  b_tid;

  // STAGE A SCHEDULE
  // An insert goes first when more than half of its queue is full, else a waiting look-up does.
  logic lookup_waiting;
  logic insert_urgent;
  logic do_insert;
  logic do_lookup;

  assign lookup_waiting = (lookup_count != 3'd0) | (|lu_valid);
  assign insert_urgent  = (insert_count > 4'd4);
  assign do_insert      = ~b_insert & (insert_count != 4'd0) & (insert_urgent | ~lookup_waiting);
  assign do_lookup      = ~b_insert & lookup_waiting & ~insert_urgent;

  // LOOK-UP SOURCE
  // With the queue empty the oldest arriving request goes to the macros in its own cycle.
  logic              queue_empty;
  logic [LINE_W-1:0] source_line;
  logic [TID_W-1:0]  source_tid;

  assign queue_empty = (lookup_count == 3'd0);

  always_comb begin
    if (!queue_empty) begin
      source_line = lookup_line[lookup_head];
      source_tid  = lookup_tid[lookup_head];
    end else if (lu_valid[0]) begin
      source_line = lu_line[0];
      source_tid  = lu_tid[0];
    end else begin
      source_line = lu_line[1];
      source_tid  = lu_tid[1];
    end
  end

  // LOOK-UP QUEUE UPDATE
  logic [1:0] lookup_arrive;
  logic       lookup_pop;
  logic [2:0] lookup_room;
  logic [1:0] lookup_take;
  logic [1:0] lookup_tail;

  assign lookup_arrive[0] = lu_valid[0] & ~(do_lookup & queue_empty);
  assign lookup_arrive[1] = lu_valid[1] & ~(do_lookup & queue_empty & ~lu_valid[0]);
  assign lookup_pop       = do_lookup & ~queue_empty;
  assign lookup_room      = 3'(LOOKUP_DEPTH) - lookup_count + {2'b00, lookup_pop};
  assign lookup_take[0]   = lookup_arrive[0] & (lookup_room != 3'd0);
  assign lookup_take[1]   = lookup_arrive[1] & (lookup_room > {2'b00, lookup_arrive[0]});
  assign lookup_tail      = lookup_head + lookup_count[1:0];
  assign stat_lookup_drop = lookup_arrive & ~lookup_take;

  always_ff @(posedge clk) begin
    if (lookup_take[0]) begin
      lookup_line[lookup_tail] <= lu_line[0];
      lookup_tid[lookup_tail]  <= lu_tid[0];
    end
    if (lookup_take[1]) begin
      lookup_line[lookup_tail + 2'(lookup_take[0])] <= lu_line[1];
      lookup_tid[lookup_tail + 2'(lookup_take[0])]  <= lu_tid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_head  <= '0;
      lookup_count <= '0;
    end else begin
      lookup_head  <= lookup_head + 2'(lookup_pop);
      lookup_count <= lookup_count - 3'(lookup_pop) + 3'(lookup_take[0]) + 3'(lookup_take[1]);
    end
  end

  // INSERT QUEUE UPDATE
  logic [4:0] insert_room;
  logic [1:0] insert_take;
  logic [2:0] insert_tail;

  assign insert_room      = 5'(INSERT_DEPTH) - {1'b0, insert_count} + {4'b0000, do_insert};
  assign insert_take[0]   = ins_valid[0] & (insert_room != 5'd0);
  assign insert_take[1]   = ins_valid[1] & (insert_room > {4'b0000, ins_valid[0]});
  assign insert_tail      = insert_head + insert_count[2:0];
  assign stat_insert_drop = ins_valid & ~insert_take;

  always_ff @(posedge clk) begin
    if (insert_take[0]) begin
      insert_set[insert_tail] <= hash_set(ins_line[0]);
      insert_tag[insert_tail] <= hash_tag(ins_line[0]);
      insert_pos[insert_tail] <= ins_pos[0];
    end
    if (insert_take[1]) begin
      insert_set[insert_tail + 3'(insert_take[0])] <= hash_set(ins_line[1]);
      insert_tag[insert_tail + 3'(insert_take[0])] <= hash_tag(ins_line[1]);
      insert_pos[insert_tail + 3'(insert_take[0])] <= ins_pos[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_head  <= '0;
      insert_count <= '0;
    end else begin
      insert_head  <= insert_head + 3'(do_insert);
      insert_count <= insert_count - 4'(do_insert) + 4'(insert_take[0]) + 4'(insert_take[1]);
    end
  end

  // STAGE A REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_lookup <= 1'b0;
      b_insert <= 1'b0;
    end else begin
      b_lookup <= do_lookup;
      b_insert <= do_insert;
    end
  end

  always_ff @(posedge clk) begin
    b_set    <= insert_set[insert_head];
    b_tag    <= do_insert ? insert_tag[insert_head] : hash_tag(source_line);
    b_pos    <= insert_pos[insert_head];
    b_victim <= victim[insert_set[insert_head]];
    b_line   <= source_line;
    b_tid    <= source_tid;
  end

  // STAGE B WAY COMPARE
  index_entry_t [3:0] way;
  logic [3:0]         match;
  logic               any_match;
  logic [1:0]         match_way;
  logic [1:0]         chosen_way;
  index_entry_t       new_entry;

  assign way[0] = m0_rdata[31:0];
  assign way[1] = m0_rdata[63:32];
  assign way[2] = m1_rdata[31:0];
  assign way[3] = m1_rdata[63:32];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      match[w] = way[w].valid & (way[w].tag == b_tag);
    end
  end

  always_comb begin
    if (match[0]) begin
      match_way = 2'd0;
    end else if (match[1]) begin
      match_way = 2'd1;
    end else if (match[2]) begin
      match_way = 2'd2;
    end else begin
      match_way = 2'd3;
    end
  end

  assign any_match  = |match;
  assign chosen_way = any_match ? match_way : b_victim;
  assign new_entry  = '{valid: 1'b1, tag: b_tag, pos: b_pos};

  // HIT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= b_lookup & any_match;
    end
  end

  always_ff @(posedge clk) begin
    hit_line <= b_line;
    hit_tid  <= b_tid;
    hit_pos  <= way[match_way].pos;
  end

  assign stat_hit = hit_valid;

  // VICTIM COUNTER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (b_insert & ~any_match) begin
      victim[b_set] <= b_victim + 2'd1;
    end
  end

  // MACRO PORTS
  // An insert writes back the whole word of the macro that holds its way, the neighbour way as read.
  logic [SET_W-1:0] read_addr;

  assign read_addr = do_insert ? insert_set[insert_head] : hash_set(source_line);

  assign m0_ce    = b_insert ? ~chosen_way[1] : (do_insert | do_lookup);
  assign m1_ce    = b_insert ? chosen_way[1] : (do_insert | do_lookup);
  assign m0_we    = b_insert;
  assign m1_we    = b_insert;
  assign m0_addr  = b_insert ? b_set : read_addr;
  assign m1_addr  = b_insert ? b_set : read_addr;
  assign m0_wdata = chosen_way[0] ? {new_entry, way[0]} : {way[1], new_entry};
  assign m1_wdata = chosen_way[0] ? {new_entry, way[2]} : {way[3], new_entry};

endmodule
