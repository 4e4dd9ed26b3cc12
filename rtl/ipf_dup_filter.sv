// Duplicate filter over the lines most recently sent on both prefetch channels.
module ipf_dup_filter
  import ipf_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic [1:0]             look_valid,
  input  logic [1:0][LINE_W-1:0] look_line,
  input  logic [1:0]             sent,
  output logic [1:0]             dup
);

  localparam int GROUPS = DEPTH / 8;
  localparam int PTR_W  = $clog2(DEPTH);

  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][LINE_W-1:0] entry_line;
  logic [PTR_W-1:0]             write_ptr;
  logic [PTR_W-1:0]             ptr_next1;
  logic [PTR_W-1:0]             ptr_next2;

  // LOOK-UP
  // Both look-ups see the entries as they were at the start of the cycle.
  logic [1:0][DEPTH-1:0] match;
  logic                  pair;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[0][i] = entry_valid[i] & (entry_line[i] == look_line[0]);
      match[1][i] = entry_valid[i] & (entry_line[i] == look_line[1]);
    end
  end

  assign pair   = look_valid[0] & (look_line[0] == look_line[1]);
  assign dup[0] = look_valid[0] & (|match[0]);
  assign dup[1] = look_valid[1] & ((|match[1]) | pair);

  // WRITE POINTER
  // DEPTH need not be a power of two, so the pointer wraps explicitly.
  assign ptr_next1 = (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
  assign ptr_next2 = (ptr_next1 == PTR_W'(DEPTH - 1)) ? '0 : ptr_next1 + PTR_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (&sent) begin
      write_ptr <= ptr_next2;
    end else if (|sent) begin
      write_ptr <= ptr_next1;
    end
  end

  // INSERT
  logic [LINE_W-1:0] first_line;
  logic [DEPTH-1:0]  write_first;
  logic [DEPTH-1:0]  write_second;

  assign first_line = sent[0] ? look_line[0] : look_line[1];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_first[i]  = (|sent) & (write_ptr == PTR_W'(i));
      write_second[i] = (&sent) & (ptr_next1 == PTR_W'(i));
    end
  end

  // ENTRY GROUPS
  // A group's clock runs when a lane holds a line and the pointer is in the group,
  // which keeps the late send decision off the gate enable.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_enable;
    logic group_clk;

    assign group_enable = ~rst_n
                        | ((|look_valid) & ((write_ptr[PTR_W-1:3] == (PTR_W-3)'(g))
                                          | (ptr_next1[PTR_W-1:3] == (PTR_W-3)'(g))));

    ipf_clkgate u_clkgate (
      .clk     (clk),
      .enable  (group_enable),
      .test_en (test_en),
      .gclk    (group_clk)
    );

    logic [7:0]             group_valid;
    logic [7:0][LINE_W-1:0] group_line;

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_valid <= '0;
      end else begin
        group_valid <= group_valid | write_first[g*8 +: 8] | write_second[g*8 +: 8];
      end
    end

    always_ff @(posedge group_clk) begin
      for (int e = 0; e < 8; e++) begin
        if (write_second[g*8 + e]) begin
          group_line[e] <= look_line[1];
        end else if (write_first[g*8 + e]) begin
          group_line[e] <= first_line;
        end
      end
    end

    assign entry_valid[g*8 +: 8] = group_valid;
    assign entry_line[g*8 +: 8]  = group_line;
  end

endmodule
