// Single-port 256x64 history or index macro with its BIST and clear multiplexer.
module ipf_sram_sp (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        test_sel,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [7:0]  test_addr,
  input  logic [63:0] test_wdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // BIST AND CLEAR MULTIPLEXER
  assign ram_ce    = test_sel ? test_ce    : ce;
  assign ram_we    = test_sel ? test_we    : we;
  assign ram_addr  = test_sel ? test_addr  : addr;
  assign ram_wdata = test_sel ? test_wdata : wdata;

  // MACRO
  fakeram_256x64 u_ram (
    .clk     (clk),
    .rd_out  (rdata),
    .we_in   (ram_we),
    .ce_in   (ram_ce),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata)
  );

endmodule
