// Fill-arbiter model of one prefetch channel with an 8-entry queue and credit return.
`timescale 1ns/1ps
module ipf_receiver (
  input  logic        clk,
  input  logic        valid,
  input  logic [39:0] line,
  input  logic        credit_ready,
  output logic        credit
);

  localparam int ENTRIES = 8;

  int     errors;
  int     channel;
  bit     checking;         // the block's reset has acted
  int     latency_min;      // cycles an entry stays queued
  int     latency_span;     // random extra cycles
  bit     hold;             // keep entries queued
  bit     inject_extra;     // one credit too many
  bit     in_reset;         // the receiver's own reset
  bit     stray;            // one credit pulse while credit_ready is low
  int     returned;         // credit pulses while credit_ready is high
  longint cycle;
  int     occupancy;
  int     pending;          // free entries not yet returned as credits
  int     held_credits;     // credits the block holds, as the receiver sees them
  bit     pulse_prev;
  longint free_at[$];
  longint last_free_at;
  logic [63:0] random_state;

  initial begin
    errors = 0;
    channel = 0;
    checking = 0;
    latency_min = 2;
    latency_span = 0;
    hold = 0;
    inject_extra = 0;
    in_reset = 0;
    stray = 0;
    returned = 0;
    cycle = 0;
    occupancy = 0;
    pending = ENTRIES;
    held_credits = 0;
    pulse_prev = 0;
    last_free_at = 0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    credit = 1'b0;
  end

  function automatic int next_random(int span);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return span <= 0 ? 0 : int'(random_state[31:0] % span);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR receiver %0d cycle %0d: %s", channel, cycle, message);
  endfunction

  // CREDIT PROTOCOL
  always @(negedge clk) begin
    longint leave;
    cycle++;

    // The receiver's own reset empties its queue, so every entry is free when it ends.
    if (in_reset) begin
      if (valid === 1'b1)
        fail($sformatf("request for line %h while the receiver is in reset", line));
      free_at.delete();
      occupancy = 0;
      pending = ENTRIES;
      held_credits = 0;
      pulse_prev = 0;
      credit = 1'b0;
    end else if (checking) begin
      if (pulse_prev)
        held_credits++;
      pulse_prev = 0;
      if (credit_ready !== 1'b1)
        held_credits = 0;

      // entries leave the queue
      while (!hold && free_at.size() > 0 && free_at[0] <= cycle) begin
        void'(free_at.pop_front());
        occupancy--;
        pending++;
      end

      // requests
      if (valid === 1'b1) begin
        if (held_credits <= 0)
          fail($sformatf("request for line %h sent without a credit", line));
        else
          held_credits--;
        if (occupancy >= ENTRIES)
          fail($sformatf("request for line %h overflows the 8-entry queue", line));
        else begin
          occupancy++;
          leave = cycle + latency_min + next_random(latency_span + 1);
          last_free_at = leave > last_free_at + 1 ? leave : last_free_at + 1;
          free_at.push_back(last_free_at);
        end
      end

      // credit return
      if (credit_ready !== 1'b1)
        pending = ENTRIES - occupancy;
      credit = 1'b0;
      if (credit_ready === 1'b1 && inject_extra && held_credits == ENTRIES) begin
        credit = 1'b1;
        inject_extra = 0;
      end else if (credit_ready === 1'b1 && pending > 0) begin
        credit = 1'b1;
        pending--;
        pulse_prev = 1;
        returned++;
      end else if (credit_ready !== 1'b1 && stray) begin
        credit = 1'b1;
        stray = 0;
      end
      if (held_credits > ENTRIES)
        fail($sformatf("block holds %0d credits, over %0d", held_credits, ENTRIES));
      if (credit_ready === 1'b1 && held_credits + pulse_prev + pending + occupancy != ENTRIES)
        fail("credit bookkeeping lost an entry");
    end
  end

endmodule
