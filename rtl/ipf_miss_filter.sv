// Recent-miss filter and stage-1 record classification for both lanes.
module ipf_miss_filter
  import ipf_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [1:0]             in_valid,
  input  logic [1:0][LINE_W-1:0] in_line,
  input  logic [1:0][TID_W-1:0]  in_tid,
  input  logic [1:0]             in_type,
  input  logic [1:0]             in_leader,
  input  logic [1:0]             in_part,
  output logic [1:0]             lead_valid,
  output logic [1:0]             trail_valid,
  output logic [1:0]             use_valid,
  output logic [1:0][LINE_W-1:0] out_line,
  output logic [1:0][TID_W-1:0]  out_tid,
  output logic [1:0]             out_part,
  output logic [1:0]             stat_hit,
  output logic                   stat_pair
);

  localparam int GROUPS = DEPTH / 8;
  localparam int PTR_W  = $clog2(DEPTH);

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [PTR_W-1:0]             write_ptr;      // oldest entry, replaced next

  // LOOK-UP
  // Lane 1 follows lane 0, so it hits on lane 0's line and misses the oldest entry when lane 0 replaces it.
  logic [DEPTH-1:0]       at_ptr;
  logic [1:0]             miss;                 // valid type-0 record
  logic [1:0][DEPTH-1:0]  entry_match;
  logic                   lane1_hit_kept;
  logic                   lane1_hit_oldest;
  logic [1:0]             hit;
  logic                   pair;
  logic [1:0]             pass;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      at_ptr[i] = (write_ptr == PTR_W'(i));
    end
    for (int lane = 0; lane < 2; lane++) begin
      miss[lane] = in_valid[lane] & ~in_type[lane];
      for (int i = 0; i < DEPTH; i++) begin
        entry_match[lane][i] = entry_valid[i] & (entry_line[i] == in_line[lane]);
      end
    end
  end

  assign lane1_hit_kept   = |(entry_match[1] & ~at_ptr);
  assign lane1_hit_oldest = |(entry_match[1] & at_ptr);
  assign hit[0]           = miss[0] & (|entry_match[0]);
  assign pass[0]          = miss[0] & ~hit[0];
  assign hit[1]           = miss[1] & (lane1_hit_kept | (lane1_hit_oldest & ~pass[0]));
  assign pair             = miss[0] & miss[1] & (in_line[0] == in_line[1]);
  assign pass[1]          = miss[1] & ~hit[1] & ~pair;

  // INSERT POSITIONS
  // Lane 0 takes the oldest entry and lane 1 the one after it when both insert.
  logic [PTR_W-1:0] ptr_next1;
  logic [PTR_W-1:0] ptr_next2;
  logic [DEPTH-1:0] at_ptr_next1;
  logic [DEPTH-1:0] write0;
  logic [DEPTH-1:0] write1;

  assign ptr_next1 = (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
  assign ptr_next2 = (ptr_next1 == PTR_W'(DEPTH - 1)) ? '0 : ptr_next1 + PTR_W'(1);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      at_ptr_next1[i] = (ptr_next1 == PTR_W'(i));
      write0[i]       = pass[0] & at_ptr[i];
      write1[i]       = pass[1] & (pass[0] ? at_ptr_next1[i] : at_ptr[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (pass[1]) begin
      write_ptr <= pass[0] ? ptr_next2 : ptr_next1;
    end else if (pass[0]) begin
      write_ptr <= ptr_next1;
    end
  end

  // ENTRY GROUPS
  // Each group of 8 entries runs on its own gated clock, open in reset and when an entry of the group is written.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                   group_enable;
    logic                   group_clk;
    logic [7:0]             group_valid;
    logic [7:0][LINE_W-1:0] group_line;

    assign group_enable = ~rst_n | (|write0[g*8 +: 8]) | (|write1[g*8 +: 8]);

    ipf_clkgate u_clkgate (
      .clk     (clk),
      .enable  (group_enable),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_valid <= '0;
      end else begin
        group_valid <= group_valid | write0[g*8 +: 8] | write1[g*8 +: 8];
      end
    end

    always_ff @(posedge group_clk) begin
      for (int e = 0; e < 8; e++) begin
        if (write0[g*8 + e]) begin
          group_line[e] <= in_line[0];
        end else if (write1[g*8 + e]) begin
          group_line[e] <= in_line[1];
        end
      end
    end

    assign entry_valid[g*8 +: 8] = group_valid;
    assign entry_line[g*8 +: 8]  = group_line;
  end

  // STAGE-1 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid  <= '0;
      trail_valid <= '0;
      use_valid   <= '0;
      stat_hit    <= '0;
      stat_pair   <= 1'b0;
    end else begin
      lead_valid  <= pass & in_leader;
      trail_valid <= pass & ~in_leader;
      use_valid   <= in_valid & in_type;
      stat_hit    <= hit;
      stat_pair   <= pair & ~hit[1];
    end
  end

  always_ff @(posedge clk) begin
    out_line <= in_line;
    out_tid  <= in_tid;
    out_part <= in_part;
  end

endmodule
