// Two-flop synchroniser for a level crossing into the clock domain of clk.
module ipf_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
