// Four-phase register-port master with protocol and response-time checks.
`timescale 1ns/1ps
module ipf_reg_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  int      errors;
  real     reg_period;
  real     core_period;
  bit      bound_check;     // the core domain is out of reset for this access
  bit      monitor_on;
  realtime request_time;
  realtime ack_time;
  realtime last_edge;
  realtime worst_response;
  bit      previous_ack;
  bit      read_held;
  logic [31:0] read_value;
  int      edges_in_reset;

  initial begin
    errors = 0;
    reg_period = 5.0;
    core_period = 1.176;
    bound_check = 1;
    monitor_on = 0;
    worst_response = 0;
    previous_ack = 0;
    read_held = 0;
    edges_in_reset = 0;
    req = 1'b0;
    we = 1'b0;
    addr = 8'h00;
    wdata = 32'h0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR register port at %0t: %s", $realtime, message);
  endfunction

  // ACCESSES
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result,
                        input int hold_cycles = 0);
    realtime response;
    @(negedge clk);
    we = write;
    addr = address;
    wdata = data;
    req = 1'b1;
    request_time = $realtime;
    do
      @(negedge clk);
    while (ack !== 1'b1);
    response = ack_time - request_time;
    if (bound_check && response > worst_response)
      worst_response = response;
    if (bound_check && response > 8 * reg_period + 4 * core_period + 0.001)
      fail($sformatf("access to %h acknowledged after %.3f ns, bound %.3f ns", address, response,
                     8 * reg_period + 4 * core_period));
    result = rdata;
    repeat (hold_cycles)
      @(negedge clk);
    req = 1'b0;
    do
      @(negedge clk);
    while (ack !== 1'b0);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] result, input int hold_cycles = 0);
    access(1'b0, address, 32'h0, result, hold_cycles);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input int hold_cycles = 0);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, hold_cycles);
  endtask

  // request cut by a reset
  task automatic raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    we = write;
    addr = address;
    wdata = data;
    req = 1'b1;
    request_time = $realtime;
  endtask

  task automatic lower();
    req = 1'b0;
  endtask

  // PROTOCOL MONITOR
  always @(posedge clk)
    last_edge = $realtime;

  always @(posedge ack)
    ack_time = $realtime;

  always @(ack) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (monitor_on && changed != last_edge)
      fail("reg_ack changed between reg_clk edges");
  end

  // Sampled just after each rising edge, where reg_ack changes and the request is stable.
  always @(posedge clk) begin
    #0.1;
    if (!monitor_on) begin
      previous_ack = 0;
      read_held = 0;
    end else if (rst_n !== 1'b1) begin
      if (edges_in_reset >= 2 && ack !== 1'b0)
        fail("reg_ack high two reg_clk edges into the port reset");
      previous_ack = 0;
      read_held = 0;
    end else begin
      if (ack === 1'b1 && !previous_ack && req !== 1'b1)
        fail("reg_ack rose without a request");
      if (ack === 1'b0 && previous_ack && req === 1'b1)
        fail("reg_ack fell while the request was high");
      if (ack === 1'b1 && req === 1'b1 && we === 1'b0) begin
        if (read_held && rdata !== read_value)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack and reg_req were high", read_value, rdata));
        read_value = rdata;
        read_held = 1;
      end else
        read_held = 0;
      if ($isunknown({ack, rdata}))
        fail("reg_ack or reg_rdata unknown after reset");
      previous_ack = ack === 1'b1;
    end
  end

  always @(posedge clk)
    if (rst_n === 1'b1)
      edges_in_reset = 0;
    else
      edges_in_reset++;

endmodule
