// Simulation model of the fakeregfile_64x64 two-port macro with a true masked write.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  string       own_path;

  initial begin
    own_path = $sformatf("%m");
  end

  // READ PORT
  // On a shared clock a read of the row being written returns its old contents.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ipf_fault_pkg::stored_word(own_path, int'(waddr_in),
                                                  (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in));
    end
  end

endmodule
