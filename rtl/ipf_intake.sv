// Miss intake port register of one west lane.
module ipf_intake
  import ipf_pkg::*;
(
  input  logic              clk,
  input  logic              port_rst_n,
  input  logic              open,
  input  logic              miss_valid,
  output logic              miss_ready,
  input  logic [LINE_W-1:0] miss_line,
  input  logic [TID_W-1:0]  miss_tid,
  input  logic              miss_type,
  input  logic [TID_W-1:0]  leader0,
  input  logic [TID_W-1:0]  leader1,
  input  logic              leader1_en,
  output logic              rec_valid,
  output logic [LINE_W-1:0] rec_line,
  output logic [TID_W-1:0]  rec_tid,
  output logic              rec_type,
  output logic              rec_leader,
  output logic              rec_part
);

  // PORT REGISTERS
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q   <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      ready_q   <= open;
      rec_valid <= miss_valid & miss_ready;
    end
  end

  // Ready is gated by the port reset, so it falls two edges after the reset pin, one edge before its flop would.
  assign miss_ready = ready_q & port_rst_n;

  always_ff @(posedge clk) begin
    rec_line <= miss_line;
    rec_tid  <= miss_tid;
    rec_type <= miss_type;
  end

  // LEADER CLASSIFICATION
  logic is_leader0;
  logic is_leader1;

  assign is_leader0 = (rec_tid == leader0);
  assign is_leader1 = leader1_en & (rec_tid == leader1);
  assign rec_leader = ~rec_type & (is_leader0 | is_leader1);
  assign rec_part   = is_leader1 & ~is_leader0;

endmodule
