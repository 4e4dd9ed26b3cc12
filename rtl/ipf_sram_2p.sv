// Two-port 64x64 context macro with its BIST and clear multiplexer on both ports.
module ipf_sram_2p (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        test_sel,
  input  logic        test_ren,
  input  logic [5:0]  test_raddr,
  input  logic        test_wen,
  input  logic [5:0]  test_waddr,
  input  logic [63:0] test_wdata
);

  logic        ram_ren;
  logic [5:0]  ram_raddr;
  logic        ram_wen;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;

  // BIST AND CLEAR MULTIPLEXER
  assign ram_ren   = test_sel ? test_ren   : ren;
  assign ram_raddr = test_sel ? test_raddr : raddr;
  assign ram_wen   = test_sel ? test_wen   : wen;
  assign ram_waddr = test_sel ? test_waddr : waddr;
  assign ram_wdata = test_sel ? test_wdata : wdata;

  // MACRO
  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (rdata),
    .wen_in    (ram_wen),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
