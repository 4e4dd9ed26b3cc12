// History bank arbiter that serves log writes, then stream-start reads, then replay reads.
module ipf_history
  import ipf_pkg::*;
(
  input  logic [1:0]                  wr_valid,
  input  logic [1:0][POS_W-1:0]       wr_pos,
  input  logic [1:0][REC_W-1:0]       wr_rec,
  input  logic                        st_valid,
  input  logic [POS_W-1:0]            st_pos0,
  input  logic [POS_W-1:0]            st_pos1,
  input  logic                        st_two,
  output logic                        st_grant,
  input  logic                        rp_valid,
  input  logic [POS_W-1:0]            rp_pos,
  output logic                        rp_grant,
  output logic [BANKS-1:0]            bank_ce,
  output logic [BANKS-1:0]            bank_we,
  output logic [BANKS-1:0][ROW_W-1:0] bank_addr,
  output logic [BANKS-1:0][REC_W-1:0] bank_wdata
);

  // BANK SELECTS
  function automatic logic [BANKS-1:0] bank_of(input logic [2:0] bank);
    bank_of = BANKS'(1) << bank;
  endfunction

  logic [BANKS-1:0] write0;
  logic [BANKS-1:0] write1;
  logic [BANKS-1:0] written;
  logic [BANKS-1:0] start0;
  logic [BANKS-1:0] start1;
  logic [BANKS-1:0] replay;

  assign write0  = wr_valid[0] ? bank_of(wr_pos[0][2:0]) : '0;
  assign write1  = wr_valid[1] ? bank_of(wr_pos[1][2:0]) : '0;
  assign written = write0 | write1;
  assign start0  = bank_of(st_pos0[2:0]);
  assign start1  = st_two ? bank_of(st_pos1[2:0]) : '0;
  assign replay  = bank_of(rp_pos[2:0]);

  // GRANTS
  // A granted start takes both crossbar outputs, so no replay read goes in that cycle.
  assign st_grant = st_valid & ~(|(written & (start0 | start1)));
  assign rp_grant = rp_valid & ~st_grant & ~(|(written & replay));

  // BANK PORTS
  // The logger never sends two writes to one bank.
  logic [BANKS-1:0] read_start0;
  logic [BANKS-1:0] read_start1;
  logic [BANKS-1:0] read_replay;

  assign read_start0 = st_grant ? start0 : '0;
  assign read_start1 = st_grant ? start1 : '0;
  assign read_replay = rp_grant ? replay : '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b]    = written[b] | read_start0[b] | read_start1[b] | read_replay[b];
      bank_we[b]    = written[b];
      bank_addr[b]  = ({ROW_W{write0[b]}} & wr_pos[0][POS_W-1:3])
                    | ({ROW_W{write1[b]}} & wr_pos[1][POS_W-1:3])
                    | ({ROW_W{read_start0[b]}} & st_pos0[POS_W-1:3])
                    | ({ROW_W{read_start1[b]}} & st_pos1[POS_W-1:3])
                    | ({ROW_W{read_replay[b]}} & rp_pos[POS_W-1:3]);
      bank_wdata[b] = write1[b] ? wr_rec[1] : wr_rec[0];
    end
  end

endmodule
