// Core-domain register file: configuration, status, BIST control and statistics counters.
module ipf_regfile
  import ipf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              req_level,
  input  logic              hold_we,
  input  logic [7:0]        hold_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       hold_wdata,     // only the bits of defined fields are stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              ack_level,
  output logic [31:0]       core_rdata,
  output logic              enable,
  output logic [TID_W-1:0]  leader0,
  output logic [TID_W-1:0]  leader1,
  output logic              leader1_en,
  output logic              restart,
  input  logic              clear_done,
  input  logic              bist_active,
  output logic              bist_start,
  input  logic              bist_done,
  input  logic [11:0]       bist_fail,
  input  logic [1:0]        credit_error,
  input  logic [1:0]        stat_accept,
  input  logic [1:0]        stat_filter_hit,
  input  logic              stat_filter_pair,
  input  logic [1:0]        stat_logged,
  input  logic [1:0]        stat_log_drop,
  input  logic              stat_index_hit,
  input  logic [1:0]        stat_lookup_drop,
  input  logic [1:0]        stat_insert_drop,
  input  logic              stat_start,
  input  logic              stat_start_drop,
  input  logic              stat_start_fail,
  input  logic [1:0]        stat_sent,
  input  logic [1:0]        stat_dup,
  input  logic [1:0]        stat_use_hit,
  input  logic [1:0]        stat_use_miss,
  input  logic              stat_free
);

  // REGISTER NUMBERS
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h01;
  localparam logic [7:0] ADDR_LEADER      = 8'h02;
  localparam logic [7:0] ADDR_STATUS      = 8'h03;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h05;
  localparam logic [7:0] ADDR_STAT_FIRST  = 8'h08;
  localparam logic [7:0] ADDR_STAT_LAST   = 8'h17;

  localparam logic [31:0] BLOCK_ID = 32'h4F49_5046;
  localparam int          STATS    = 16;

  // REQUEST SYNCHRONISER
  // The access is made on the edge at which the synchronised request is first high,
  // and the acknowledge level follows the request level from then on.
  // The register port is not reset by a core reset, so the synchroniser has no reset.
  // A core reset keeps a high acknowledge level while the request is still high: the access
  // it acknowledges was made before the reset and is not made again after it.
  logic req_sync;
  logic access;
  logic write;

  ipf_sync2 u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= ack_level & req_sync;
    end else begin
      ack_level <= req_sync;
    end
  end

  assign access = req_sync & ~ack_level;
  assign write  = access & hold_we;

  // CONFIGURATION REGISTERS
  logic config_clk;

  ipf_clkgate u_config_gate (
    .clk     (clk),
    .enable  (write | ~rst_n),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable     <= 1'b1;
      leader0    <= '0;
      leader1    <= '0;
      leader1_en <= 1'b0;
    end else if (hold_addr == ADDR_CTRL) begin
      enable     <= hold_wdata[0];
    end else if (hold_addr == ADDR_LEADER) begin
      leader0    <= hold_wdata[2:0];
      leader1    <= hold_wdata[6:4];
      leader1_en <= hold_wdata[8];
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart    <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      restart    <= write & (hold_addr == ADDR_LEADER);
      bist_start <= write & (hold_addr == ADDR_BIST_CTRL) & hold_wdata[0];
    end
  end

  // STATISTICS EVENTS
  // Events are registered first so that no counter adds behind a late unit output.
  logic [1:0] accept_q;
  logic [1:0] filter_hit_q;
  logic       filter_pair_q;
  logic [1:0] logged_q;
  logic [1:0] log_drop_q;
  logic       index_hit_q;
  logic [1:0] lookup_drop_q;
  logic [1:0] insert_drop_q;
  logic       start_q;
  logic       start_drop_q;
  logic       start_fail_q;
  logic [1:0] sent_q;
  logic [1:0] dup_q;
  logic [1:0] use_hit_q;
  logic [1:0] use_miss_q;
  logic       free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q      <= '0;
      filter_hit_q  <= '0;
      filter_pair_q <= 1'b0;
      logged_q      <= '0;
      log_drop_q    <= '0;
      index_hit_q   <= 1'b0;
      lookup_drop_q <= '0;
      insert_drop_q <= '0;
      start_q       <= 1'b0;
      start_drop_q  <= 1'b0;
      start_fail_q  <= 1'b0;
      sent_q        <= '0;
      dup_q         <= '0;
      use_hit_q     <= '0;
      use_miss_q    <= '0;
      free_q        <= 1'b0;
    end else begin
      accept_q      <= stat_accept;
      filter_hit_q  <= stat_filter_hit;
      filter_pair_q <= stat_filter_pair;
      logged_q      <= stat_logged;
      log_drop_q    <= stat_log_drop;
      index_hit_q   <= stat_index_hit;
      lookup_drop_q <= stat_lookup_drop;
      insert_drop_q <= stat_insert_drop;
      start_q       <= stat_start;
      start_drop_q  <= stat_start_drop;
      start_fail_q  <= stat_start_fail;
      sent_q        <= stat_sent;
      dup_q         <= stat_dup;
      use_hit_q     <= stat_use_hit;
      use_miss_q    <= stat_use_miss;
      free_q        <= stat_free;
    end
  end

  // STATISTICS COUNTERS
  // Counter k is register ADDR_STAT_FIRST + k.
  logic [STATS-1:0][1:0]        increment;
  logic [STATS-1:0][STAT_W-1:0] stat;
  logic                         stat_clk;

  assign increment[0]  = {1'b0, accept_q[0]} + {1'b0, accept_q[1]};
  assign increment[1]  = {1'b0, filter_hit_q[0]} + {1'b0, filter_hit_q[1]} + {1'b0, filter_pair_q};
  assign increment[2]  = {1'b0, logged_q[0]} + {1'b0, logged_q[1]};
  assign increment[3]  = {1'b0, log_drop_q[0]} + {1'b0, log_drop_q[1]};
  assign increment[4]  = {1'b0, index_hit_q};
  assign increment[5]  = {1'b0, lookup_drop_q[0]} + {1'b0, lookup_drop_q[1]};
  assign increment[6]  = {1'b0, insert_drop_q[0]} + {1'b0, insert_drop_q[1]};
  assign increment[7]  = {1'b0, start_q};
  assign increment[8]  = {1'b0, start_drop_q};
  assign increment[9]  = {1'b0, start_fail_q};
  assign increment[10] = {1'b0, sent_q[0]};
  assign increment[11] = {1'b0, sent_q[1]};
  assign increment[12] = {1'b0, dup_q[0]} + {1'b0, dup_q[1]};
  assign increment[13] = {1'b0, use_hit_q[0]} + {1'b0, use_hit_q[1]};
  assign increment[14] = {1'b0, use_miss_q[0]} + {1'b0, use_miss_q[1]};
  assign increment[15] = {1'b0, free_q};

  ipf_clkgate u_stat_gate (
    .clk     (clk),
    .enable  ((|increment) | ~rst_n),
    .test_en (test_en),
    .gclk    (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    for (int k = 0; k < STATS; k++) begin
      if (!rst_n) begin
        stat[k] <= '0;
      end else begin
        stat[k] <= stat[k] + STAT_W'(increment[k]);
      end
    end
  end

  // READ DATA
  // Loaded at the access and held while the acknowledge level is high.
  logic [31:0] read_value;
  logic [3:0]  stat_index;

  assign stat_index = 4'(hold_addr - ADDR_STAT_FIRST);

  // The statistics register is selected with an AND-OR on the index's one-hot decode.
  logic [15:0]       stat_hit;
  logic [STAT_W-1:0] stat_value;

  assign stat_hit = 16'(1) << stat_index;

  always_comb begin
    stat_value = '0;
    for (int i = 0; i < 16; i++) begin
      stat_value = stat_value | (stat[i] & {STAT_W{stat_hit[i]}});
    end
  end

  always_comb begin
    read_value = '0;
    if (hold_addr == ADDR_ID) begin
      read_value = BLOCK_ID;
    end else if (hold_addr == ADDR_CTRL) begin
      read_value[0] = enable;
    end else if (hold_addr == ADDR_LEADER) begin
      read_value[2:0] = leader0;
      read_value[6:4] = leader1;
      read_value[8]   = leader1_en;
    end else if (hold_addr == ADDR_STATUS) begin
      read_value[3:0] = {credit_error, bist_active, clear_done};
    end else if (hold_addr == ADDR_BIST_STATUS) begin
      read_value[13:0] = {bist_fail, bist_done, bist_active};
    end else if (hold_addr >= ADDR_STAT_FIRST && hold_addr <= ADDR_STAT_LAST) begin
      read_value = stat_value;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= read_value;
    end
  end

endmodule
