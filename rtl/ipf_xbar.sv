// Record crossbar from the eight history banks to the two issue lanes.
module ipf_xbar
  import ipf_pkg::*;
(
  input  logic [BANKS-1:0][REC_W-1:0] bank_rdata,
  input  logic [1:0][BANKS-1:0]       sel,
  output logic [1:0][REC_W-1:0]       rec
);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rec[lane] = '0;
      for (int b = 0; b < BANKS; b++) begin
        rec[lane] = rec[lane] | ({REC_W{sel[lane][b]}} & bank_rdata[b]);
      end
    end
  end

endmodule
