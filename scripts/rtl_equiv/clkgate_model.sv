// Proof model of the clock-gate wrapper for scripts/rtl_equiv.sh: the gated flops load in every
// cycle, and the gate's enable is kept and compared by name between the two designs instead.
module ipf_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
