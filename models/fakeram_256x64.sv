// Simulation model of the fakeram_256x64 single-port macro with a true write.
module fakeram_256x64 (
  input  logic        clk,
  output logic [63:0] rd_out,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in
);

  logic [63:0] mem [256];
  string       own_path;

  initial begin
    own_path = $sformatf("%m");
  end

  // A write cycle also reads, and returns the row's old contents.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= ipf_fault_pkg::stored_word(own_path, int'(addr_in), wd_in);
      end
    end
  end

endmodule
