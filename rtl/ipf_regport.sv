// Register-port front end on reg_clk with the four-phase handshake to the core domain.
module ipf_regport (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  // REQUEST
  // The fields are captured as the request rises and stay fixed while req_level is high,
  // so they cross to the core domain without synchronisers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
    end else begin
      req_level <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req & ~req_level) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  logic ack_sync;

  ipf_sync2 u_ack_sync (
    .clk (clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // The acknowledge is gated by the port reset, so it falls two edges after the reset pin.
  logic ack_q;

  always_ff @(posedge clk) begin
    ack_q <= ack_sync;
  end

  assign reg_ack = ack_q & port_rst_n;

  // READ DATA
  // core_rdata is held by the core domain while its acknowledge level is high.
  always_ff @(posedge clk) begin
    if (ack_sync & ~ack_q) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
