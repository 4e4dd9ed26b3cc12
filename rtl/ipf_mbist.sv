// Memory BIST (March C-, solid and checkerboard backgrounds) and clear pass of all 12 macros.
module ipf_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             start,
  output logic             active,
  output logic             clear_done,
  output logic             done,
  output logic [11:0]      fail,
  output logic             test_sel,
  output logic             test_ce,
  output logic             test_we,
  output logic [7:0]       test_addr,
  output logic [63:0]      test_wdata,
  input  logic [9:0][63:0] sp_rdata,
  output logic             test2_ren,
  output logic [5:0]       test2_raddr,
  output logic             test2_wen,
  output logic [5:0]       test2_waddr,
  output logic [63:0]      test2_wdata,
  input  logic [1:0][63:0] tp_rdata
);

  // March C- elements in order, each over all 256 rows.
  typedef enum logic [2:0] {
    IDLE,
    CLEAR,       // up (w0) with zeros
    UP_W0,       // up (w0)
    UP_R0_W1,    // up (r0, w1)
    UP_R1_W0,    // up (r1, w0)
    DOWN_R0_W1,  // down (r0, w1)
    DOWN_R1_W0,  // down (r1, w0)
    UP_R0        // up (r0)
  } step_t;

  localparam logic [63:0] CHECKER_EVEN = {32{2'b01}};  // 0x5555... on even rows
  localparam logic [63:0] CHECKER_ODD  = {32{2'b10}};  // 0xAAAA... on odd rows
  localparam int          SMALL_ROWS   = 64;           // rows of the 64x64 macros

  step_t      step;
  logic [7:0] addr;
  logic       second_op;     // write half of a read-then-write element
  logic       checkerboard;  // second background

  // CONTROLLER CLOCK GATE
  logic ctrl_clk;

  ipf_clkgate u_clkgate (
    .clk     (clk),
    .enable  (active | start | ~rst_n),
    .test_en (test_en),
    .gclk    (ctrl_clk)
  );

  // STEP DECODE
  logic two_op;
  logic down;
  logic last_row;
  logic step_end;
  logic turn;              // the next element runs the other way from the same row
  logic read_op;
  logic read_value;        // data value expected by this element's read
  logic write_value;       // data value written by this element

  assign two_op      = (step == UP_R0_W1) | (step == UP_R1_W0) | (step == DOWN_R0_W1) | (step == DOWN_R1_W0);
  assign down        = (step == DOWN_R0_W1) | (step == DOWN_R1_W0);
  assign last_row    = down ? (addr == 8'd0) : (addr == 8'd255);
  assign step_end    = last_row & (second_op | ~two_op);
  assign turn        = step_end & ((step == UP_R1_W0) | (step == DOWN_R1_W0));
  assign read_op     = (two_op & ~second_op) | (step == UP_R0);
  assign read_value  = (step == UP_R1_W0) | (step == DOWN_R1_W0);
  assign write_value = (step == UP_R0_W1) | (step == DOWN_R0_W1);

  // SEQUENCER
  // The address steps with wrap-around between elements, except where the direction turns.
  // The clear pass runs after reset and after every BIST run. A clear pass that follows
  // BIST finds the checkerboard background still selected, which marks the run done.
  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      step         <= CLEAR;
      addr         <= '0;
      second_op    <= 1'b0;
      checkerboard <= 1'b0;
      done         <= 1'b0;
    end else if (step == IDLE) begin
      if (start) begin
        step         <= UP_W0;
        checkerboard <= 1'b0;
        done         <= 1'b0;
      end
    end else if (two_op && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!turn) begin
        addr <= down ? addr - 8'd1 : addr + 8'd1;
      end
      if (step_end) begin
        case (step)
          CLEAR: begin
            step <= IDLE;
            done <= checkerboard;
          end
          UP_W0:      step <= UP_R0_W1;
          UP_R0_W1:   step <= UP_R1_W0;
          UP_R1_W0:   step <= DOWN_R0_W1;
          DOWN_R0_W1: step <= DOWN_R1_W0;
          DOWN_R1_W0: step <= UP_R0;
          default: begin  // UP_R0
            if (checkerboard) begin
              step <= CLEAR;
            end else begin
              step <= UP_W0;
            end
            checkerboard <= 1'b1;
          end
        endcase
      end
    end
  end

  assign active     = (step != IDLE);
  assign clear_done = ~active;

  // MACRO ACCESS
  logic [63:0] pattern;

  assign pattern = ~checkerboard ? '0 : (addr[0] ? CHECKER_ODD : CHECKER_EVEN);

  assign test_sel    = active;
  assign test_ce     = active;
  assign test_we     = ~read_op;
  assign test_addr   = addr;
  assign test_wdata  = (step == CLEAR) ? '0 : pattern ^ {64{write_value}};
  assign test2_ren   = active & read_op & (addr < 8'(SMALL_ROWS));
  assign test2_raddr = addr[5:0];
  assign test2_wen   = active & ~read_op & (addr < 8'(SMALL_ROWS));
  assign test2_waddr = addr[5:0];
  assign test2_wdata = test_wdata;

  // READ COMPARE
  logic        check;
  logic        check_small;
  logic [63:0] expected;

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= active & read_op;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (read_op) begin
      expected    <= pattern ^ {64{read_value}};
      check_small <= (addr < 8'(SMALL_ROWS));
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && step == IDLE) begin
      fail <= '0;
    end else if (check) begin
      for (int m = 0; m < 10; m++) begin
        if (sp_rdata[m] != expected) begin
          fail[m] <= 1'b1;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (check_small && tp_rdata[m] != expected) begin
          fail[10 + m] <= 1'b1;
        end
      end
    end
  end

endmodule
