// Reset synchroniser giving the port reset and, one clock later, the logic reset.
module ipf_rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic port_rst_n,
  output logic rst_n
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_pin_n};
  end

  // The pin drives both resets directly in scan mode so that test can control them.
  assign port_rst_n = scan_mode ? rst_pin_n : stage[1];
  assign rst_n      = scan_mode ? rst_pin_n : stage[2];

endmodule
