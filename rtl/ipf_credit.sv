// Credit counter and output register of one east prefetch channel.
module ipf_credit
  import ipf_pkg::*;
(
  input  logic              clk,
  input  logic              port_rst_n,
  input  logic              rst_n,
  input  logic              open,
  input  logic              line_valid,
  input  logic [LINE_W-1:0] line_addr,
  input  logic [CTX_W-1:0]  line_ctx,
  input  logic [GEN_W-1:0]  line_gen,
  input  logic              dup,
  output logic              line_take,
  output logic              sent,
  output logic              pf_valid,
  output logic [LINE_W-1:0] pf_line,
  output logic [TID_W-1:0]  pf_tid,
  input  logic              pf_credit,
  output logic              pf_credit_ready,
  output logic              fill_valid,
  output logic [CTX_W-1:0]  fill_ctx,
  output logic [GEN_W-1:0]  fill_gen,
  output logic [LINE_W-1:0] fill_line,
  output logic              drop_valid,
  output logic [CTX_W-1:0]  drop_ctx,
  output logic [GEN_W-1:0]  drop_gen,
  output logic              error
);

  localparam logic [3:0] CREDITS = 4'd8;  // receiver entries

  logic [3:0] count;
  logic       has_credit;
  logic       credit_in;
  logic       overflow;

  // SEND DECISION
  // pfK_credit_ready and pfK_valid are loaded at the same edge, so a line is sent and taken only
  // while the port stays open at that edge: no request leaves in the first cycle with the port closed.
  logic stay_open;

  assign stay_open  = rst_n & open;
  assign has_credit = (count != 4'd0);
  assign sent       = stay_open & line_valid & ~dup & has_credit;
  assign line_take  = stay_open & line_valid & (dup | has_credit);

  // CREDIT COUNTER
  // The port flops are gated by the port reset, so the port closes two edges after the reset pin.
  logic ready_q;

  always_ff @(posedge clk) begin
    ready_q <= stay_open;
  end

  assign pf_credit_ready = ready_q & port_rst_n;
  assign credit_in       = pf_credit & pf_credit_ready;
  assign overflow        = credit_in & ~sent & (count == CREDITS);

  always_ff @(posedge clk) begin
    if (!pf_credit_ready) begin
      count <= 4'd0;
    end else if (!overflow) begin
      count <= count + {3'd0, credit_in} - {3'd0, sent};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (overflow) begin
      error <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  logic valid_q;

  always_ff @(posedge clk) begin
    valid_q <= sent;
  end

  assign pf_valid = valid_q & port_rst_n;

  always_ff @(posedge clk) begin
    if (sent) begin
      pf_line  <= line_addr;
      fill_ctx <= line_ctx;
      fill_gen <= line_gen;
    end
  end

  // The context id is {thread, slot}, so the trailer thread is its upper half.
  assign pf_tid     = fill_ctx[CTX_W-1:CTX_W-TID_W];
  assign fill_valid = pf_valid;
  assign fill_line  = pf_line;

  // DUPLICATE RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= stay_open & line_valid & dup;
    end
  end

  always_ff @(posedge clk) begin
    if (stay_open & line_valid & dup) begin
      drop_ctx <= line_ctx;
      drop_gen <= line_gen;
    end
  end

  // CHECKS
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) count <= CREDITS);

endmodule
