// ==========================================================================
// reg_bus.sv  Host register port, host-owned registers and crossings
// ==========================================================================

module reg_bus
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cross_rst_n,
  input  logic                  core_ready,

  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,
  output logic                  reg_irq,

  output logic                  cfg_req,
  input  logic                  cfg_ack,
  output logic                  cfg_enable,
  output logic [REG_DATA_W-1:0] cfg_corr,
  output logic [REG_DATA_W-1:0] cfg_lane,
  output logic [REG_DATA_W-1:0] cfg_lock,
  output logic                  cfg_clear,

  output logic                  snap_req,
  output logic [4:0]            snap_index,
  input  logic                  snap_ack,
  input  logic [REG_DATA_W-1:0] snap_data,

  input  logic                  irq_req,
  input  logic [IRQ_W-1:0]      irq_bits,
  output logic                  irq_ack
);

  // ==========================================================================
  // Returned toggles
  // ==========================================================================

  logic cfg_ack_sync;
  logic snap_ack_sync;
  logic irq_req_sync;

  sync_cell u_cfg_ack (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_cell u_snap_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  sync_cell u_irq_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_req),
    .q     (irq_req_sync)
  );

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic access;
  logic is_cfg;
  logic is_core;
  logic cfg_busy;
  logic cfg_start;
  logic snap_busy_q;
  logic snap_done;
  logic host_go;
  logic core_go;
  logic snap_start;
  logic cfg_write;
  logic cfg_dirty_q;

  assign access  = reg_req & ~reg_ack;
  assign is_cfg  = (reg_addr == ADDR_CTRL) | (reg_addr == ADDR_CORR_CFG) |
                   (reg_addr == ADDR_LANE_CFG) | (reg_addr == ADDR_LOCK_CFG);
  assign is_core = (reg_addr >= ADDR_SEGMENTS) & (reg_addr <= ADDR_STATUS);

  // A configuration write waits for the running transfer, so that the core
  // copies a set that does not change under it.
  assign cfg_busy  = cfg_req ^ cfg_ack_sync;
  assign host_go   = access & ~is_core & ~(is_cfg & reg_write & cfg_busy);
  assign cfg_write = host_go & is_cfg & reg_write;

  // Status and counters are read from a snapshot taken on request. They
  // are not acknowledged while the core is in reset.
  assign snap_done  = snap_busy_q & (snap_ack_sync == snap_req);
  assign snap_start = access & is_core & ~reg_write & core_ready & ~snap_busy_q;
  assign core_go    = access & is_core & core_ready & (reg_write | snap_done);

  // ==========================================================================
  // Host-owned registers
  // ==========================================================================

  logic [IRQ_W-1:0] irq_en_q;
  logic [IRQ_W-1:0] irq_stat_q;
  logic [IRQ_W-1:0] irq_set;
  logic             irq_seen_q;

  assign irq_set = (irq_req_sync != irq_seen_q) ? irq_bits : '0;

  // The held clear request rides on the transfer of the set as one more
  // held bit. It is set by a write of CTRL with bit 1 set and kept until
  // the host has seen the acknowledge of a transfer that carried it: then
  // no transfer runs and none waits. A setting write wins over that end.
  // The host reset alone clears it; a core reset holds a transfer pending,
  // so a request rides on the transfer that follows the release.
  logic cfg_clear_done;

  assign cfg_clear_done = ~cfg_busy & ~cfg_dirty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_clear <= 1'b0;
    end else if (cfg_write && reg_addr == ADDR_CTRL && reg_wdata[1]) begin
      cfg_clear <= 1'b1;
    end else if (cfg_clear_done) begin
      cfg_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_corr   <= CORR_CFG_RESET;
      cfg_lane   <= LANE_CFG_RESET;
      cfg_lock   <= LOCK_CFG_RESET;
      irq_en_q   <= '0;
      irq_stat_q <= '0;
    end else begin
      if (host_go && reg_write) begin
        case (reg_addr)
          ADDR_CTRL:     cfg_enable <= reg_wdata[0];
          ADDR_CORR_CFG: cfg_corr   <= {reg_wdata[31:16], 2'b00, reg_wdata[13:0]};
          ADDR_LANE_CFG: cfg_lane   <= {4'd0, reg_wdata[27:0]};
          ADDR_LOCK_CFG: cfg_lock   <= {8'd0, reg_wdata[23:16], 5'd0, reg_wdata[10:0]};
          ADDR_IRQ_EN:   irq_en_q   <= reg_wdata[IRQ_W-1:0];
          default:       ;
        endcase
      end

      // The event wins over a clearing write in the same cycle
      if (host_go && reg_write && reg_addr == ADDR_IRQ_STAT) begin
        irq_stat_q <= (irq_stat_q & ~reg_wdata[IRQ_W-1:0]) | irq_set;
      end else begin
        irq_stat_q <= irq_stat_q | irq_set;
      end
    end
  end

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================

  logic [REG_DATA_W-1:0] host_rdata;

  always_comb begin
    case (reg_addr)
      ADDR_ID:       host_rdata = BLOCK_ID;
      ADDR_CTRL:     host_rdata = {29'd0, cfg_clear, 1'b0, cfg_enable};
      ADDR_CORR_CFG: host_rdata = cfg_corr;
      ADDR_LANE_CFG: host_rdata = cfg_lane;
      ADDR_LOCK_CFG: host_rdata = cfg_lock;
      ADDR_IRQ_EN:   host_rdata = {29'd0, irq_en_q};
      ADDR_IRQ_STAT: host_rdata = {29'd0, irq_stat_q};
      default:       host_rdata = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_irq   <= 1'b0;
    end else begin
      reg_ack <= host_go | core_go;
      if (host_go) begin
        reg_rdata <= host_rdata;
      end else if (core_go) begin
        reg_rdata <= reg_write ? '0 : snap_data;
      end
      reg_irq <= |(irq_stat_q & irq_en_q);
    end
  end

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // The configuration handshake is cleared by either reset, the snapshot
  // and interrupt handshakes by the host reset alone.
  assign cfg_start = cfg_dirty_q & ~cfg_busy & ~cfg_write;

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      cfg_dirty_q <= 1'b1;
      cfg_req     <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_req     <= ~cfg_req;
        cfg_dirty_q <= 1'b0;
      end else if (cfg_write) begin
        cfg_dirty_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_busy_q <= 1'b0;
      snap_req    <= 1'b0;
      snap_index  <= '0;
      irq_seen_q  <= 1'b0;
    end else begin
      if (snap_start) begin
        snap_busy_q <= 1'b1;
        snap_req    <= ~snap_req;
        snap_index  <= 5'(reg_addr - ADDR_SEGMENTS);
      end else if (snap_done) begin
        snap_busy_q <= 1'b0;
      end

      irq_seen_q <= irq_req_sync;
    end
  end

  assign irq_ack = irq_seen_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_ack : assert property (@(posedge clk) disable iff (!rst_n)
    reg_ack |=> !reg_ack);

  a_cfg_stable : assert property (@(posedge clk) disable iff (!cross_rst_n)
    cfg_busy |-> $stable({cfg_enable, cfg_clear, cfg_corr, cfg_lane, cfg_lock}));

endmodule
