// ==========================================================================
// host_regs.sv  Register port, configuration and status crossings
// ==========================================================================

module host_regs
  import wbsd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  host_clk,
  input  logic                  host_rst_n,
  input  logic                  core_rst_host_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  host_rst_core_n,
  input  logic                  core_rst_edge_n,
  input  logic                  core_rst_seen_n,
  input  logic                  host_rst_seen_n,
  input  logic                  scan_en,

  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic [REG_DATA_W-1:0] reg_rdata,
  output logic                  reg_irq,

  output logic                  run,
  output logic [7:0]            thresh,
  output logic [5:0]            flag_share,
  output logic [15:0]           floor_init,
  output logic [3:0]            kp,
  output logic [3:0]            ki,
  output logic [3:0]            kt,
  output logic [3:0]            kp_acq,
  output logic [3:0]            ki_acq,
  output logic [3:0]            rel_shift,
  output logic [3:0]            flag_max_err,
  output logic [10:0]           lock_min,
  output logic [7:0]            lock_start,

  input  logic [SLOTS-1:0]      slot_busy,
  input  logic                  ev_segment,
  input  logic                  ev_early_end,
  input  logic                  ev_cand_queued,
  input  logic                  ev_cand_drop,
  input  logic                  ev_rec_sent,
  input  logic                  ev_rec_flag,
  input  logic                  ev_rec_lock,
  input  logic [BUBBLE_W-1:0]   ev_bubble,
  input  logic [LANES*(LANES+1)-1:0] byp_hit
);

  // Both ends of the configuration crossing are cleared by either reset.
  // The core's outgoing values are held by registers that either reset
  // clears at a core_clk edge.
  logic host_cross_rst_n;
  logic core_cross_rst_n;
  logic core_send_rst_n;

  assign host_cross_rst_n = host_rst_n & core_rst_host_n;
  assign core_cross_rst_n = core_rst_n & host_rst_core_n;
  assign core_send_rst_n  = core_rst_edge_n & host_rst_core_n;

  logic                  cfg_req;
  logic                  cfg_ack;
  logic                  cfg_enable;
  logic [REG_DATA_W-1:0] cfg_corr;
  logic [REG_DATA_W-1:0] cfg_lane;
  logic [REG_DATA_W-1:0] cfg_lock;
  logic                  cfg_clear;
  logic                  snap_req;
  logic [4:0]            snap_index;
  logic                  snap_ack;
  logic [REG_DATA_W-1:0] snap_data;
  logic                  irq_req;
  logic [IRQ_W-1:0]      irq_bits;
  logic                  irq_ack;

  reg_bus u_bus (
    .clk         (host_clk),
    .rst_n       (host_rst_n),
    .cross_rst_n (host_cross_rst_n),
    .core_ready  (core_rst_host_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_enable  (cfg_enable),
    .cfg_corr    (cfg_corr),
    .cfg_lane    (cfg_lane),
    .cfg_lock    (cfg_lock),
    .cfg_clear   (cfg_clear),
    .snap_req    (snap_req),
    .snap_index  (snap_index),
    .snap_ack    (snap_ack),
    .snap_data   (snap_data),
    .irq_req     (irq_req),
    .irq_bits    (irq_bits),
    .irq_ack     (irq_ack)
  );

  reg_core #(
    .LANES (LANES)
  ) u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .host_rst_n     (host_rst_core_n),
    .cross_rst_n    (core_cross_rst_n),
    .send_rst_n     (core_send_rst_n),
    .core_seen_n    (core_rst_seen_n),
    .host_seen_n    (host_rst_seen_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_enable     (cfg_enable),
    .cfg_corr       (cfg_corr),
    .cfg_lane       (cfg_lane),
    .cfg_lock       (cfg_lock),
    .cfg_clear      (cfg_clear),
    .cfg_ack        (cfg_ack),
    .snap_req       (snap_req),
    .snap_index     (snap_index),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data),
    .irq_req        (irq_req),
    .irq_bits       (irq_bits),
    .irq_ack        (irq_ack),
    .run            (run),
    .thresh         (thresh),
    .flag_share     (flag_share),
    .floor_init     (floor_init),
    .kp             (kp),
    .ki             (ki),
    .kt             (kt),
    .kp_acq         (kp_acq),
    .ki_acq         (ki_acq),
    .rel_shift      (rel_shift),
    .flag_max_err   (flag_max_err),
    .lock_min       (lock_min),
    .lock_start     (lock_start),
    .slot_busy      (slot_busy),
    .ev_segment     (ev_segment),
    .ev_early_end   (ev_early_end),
    .ev_cand_queued (ev_cand_queued),
    .ev_cand_drop   (ev_cand_drop),
    .ev_rec_sent    (ev_rec_sent),
    .ev_rec_flag    (ev_rec_flag),
    .ev_rec_lock    (ev_rec_lock),
    .ev_bubble      (ev_bubble),
    .byp_hit        (byp_hit)
  );

endmodule
