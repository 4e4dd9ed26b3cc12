// Sizes, record formats and functions shared by the prefetcher units.
package ipf_pkg;

  // SIZES
  localparam int FILTER_ENTRIES = 16; // depth of the miss and duplicate filters, set from the first synthesis
  localparam int LINE_W     = 40;
  localparam int TID_W      = 3;
  localparam int THREADS    = 8;
  localparam int SLOTS      = 8;      // contexts per thread
  localparam int CTX        = 64;
  localparam int CTX_W      = 6;      // context id = {thread, slot}
  localparam int GEN_W      = 3;
  localparam int SEQ_W      = 13;
  localparam int POS_W      = 11;
  localparam int LOG_DEPTH  = 2048;
  localparam int BANKS      = 8;
  localparam int ROW_W      = 8;
  localparam int REC_W      = 64;
  localparam int SET_W      = 8;
  localparam int TAG_W      = 20;
  localparam int PAGE_W     = 12;     // page tag: low 12 bits of the 4 KB page number
  localparam int DIST_W     = 5;
  localparam int QUEUE_DEPTH = 4;     // records per issue lane
  localparam int STAT_W     = 32;

  // DISTANCE COUNTER
  localparam int RESERVE_LINES = 9;   // own line and 8 footprint lines
  localparam int START_LINES   = 8;   // lines allowed per stream-start record
  localparam int DIST_LIMIT    = 16;
  localparam int DIST_RESUME   = 8;

  // HISTORY RECORD
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [7:0]        footprint;
    logic [TID_W-1:0]  tid;
    logic [SEQ_W-1:0]  seq;
  } record_t;

  // INDEX ENTRY, two per macro word
  typedef struct packed {
    logic             valid;
    logic [TAG_W-1:0] tag;
    logic [POS_W-1:0] pos;
  } index_entry_t;

  // CONTEXT WORD A, written only by ipf_replay
  typedef struct packed {
    logic [26:0]      zero;
    logic [SEQ_W-1:0] last;     // sequence number of the record read last
    logic             valid;
    logic [GEN_W-1:0] gen;
    logic [TID_W-1:0] tid;
    logic             part;
    logic [TID_W-1:0] leader;
    logic [SEQ_W-1:0] ptr;
  } ctx_word_a_t;

  // CONTEXT WORD B, written only by ipf_lag_est
  typedef struct packed {
    logic [14:0]       zero;
    logic [3:0]        skip;    // lines of the last fetched record covered by its reads so far
    logic              short;   // the record in flight was fetched with room for at most 9 lines
    logic [1:0]        flight;  // records fetched and not yet expanded
    logic [11:0]       lag;
    logic [DIST_W-1:0] distance;
    logic              stop;
    logic [7:0]        useful;
    logic [2:0]        epoch;
    logic [SEQ_W-1:0]  shadow;
  } ctx_word_b_t;

  // LINE HASH
  function automatic logic [SET_W-1:0] hash_set(input logic [LINE_W-1:0] line);
    hash_set = line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32];
  endfunction

  function automatic logic [TAG_W-1:0] hash_tag(input logic [LINE_W-1:0] line);
    hash_tag = line[39:20] ^ line[19:0];
  endfunction

  // PAGE TAG
  function automatic logic [PAGE_W-1:0] page_tag(input logic [LINE_W-1:0] line);
    page_tag = line[17:6];
  endfunction

  // LANE TAG KINDS
  localparam logic [1:0] KIND_REPLAY       = 2'd0;
  localparam logic [1:0] KIND_START_FIRST  = 2'd1;  // record p of a stream start
  localparam logic [1:0] KIND_START_SECOND = 2'd2;  // record p + 1 of a stream start

  // ROUND-ROBIN PICK
  function automatic logic [2:0] lowest_one8(input logic [7:0] bits);
    lowest_one8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_one8 = 3'(i);
      end
    end
  endfunction

  // Two levels of eight keep the 64-bit search shallow.
  function automatic logic [5:0] lowest_one64(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_low;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      group_low[g] = lowest_one8(bits[g*8 +: 8]);
    end
    group = lowest_one8(group_any);
    lowest_one64 = {group, group_low[group]};
  endfunction

  // Lowest request at or above start, else the lowest request
  function automatic logic [5:0] pick_round_robin(input logic [63:0] request,
                                                   input logic [5:0]  start);
    logic [63:0] upper;
    for (int i = 0; i < 64; i++) begin
      upper[i] = request[i] & (6'(i) >= start);
    end
    if (|upper) begin
      pick_round_robin = lowest_one64(upper);
    end else begin
      pick_round_robin = lowest_one64(request);
    end
  endfunction

endpackage
