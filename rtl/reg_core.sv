// ==========================================================================
// reg_core.sv  Core copy of configuration, counters and crossings
// ==========================================================================

module reg_core
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  host_rst_n,
  input  logic                  cross_rst_n,
  input  logic                  send_rst_n,
  input  logic                  core_seen_n,
  input  logic                  host_seen_n,
  input  logic                  scan_en,

  input  logic                  cfg_req,
  input  logic                  cfg_enable,
  input  logic [REG_DATA_W-1:0] cfg_corr,
  input  logic [REG_DATA_W-1:0] cfg_lane,
  input  logic [REG_DATA_W-1:0] cfg_lock,
  input  logic                  cfg_clear,
  output logic                  cfg_ack,

  input  logic                  snap_req,
  input  logic [4:0]            snap_index,
  output logic                  snap_ack,
  output logic [REG_DATA_W-1:0] snap_data,

  output logic                  irq_req,
  output logic [IRQ_W-1:0]      irq_bits,
  input  logic                  irq_ack,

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

  localparam int P = ports(LANES);

  // ==========================================================================
  // Incoming toggles
  // ==========================================================================

  // The configuration handshake is cleared by either reset. The snapshot
  // and interrupt handshakes are cleared by the host reset alone, so that
  // the core reset, which the host domain sees two host_clk edges late,
  // never changes the data that the host may be taking.
  //
  // A reset changes the registers that it clears at any point of a clock
  // period, so a register that it leaves running never takes them
  // directly. They are taken into a stage first, and passed on two edges
  // later only if the first core edge after the stage has not seen the
  // reset. A stage taken as the pin falls can hold a torn value, which is
  // never passed on.

  logic cfg_req_sync;
  logic snap_req_sync;
  logic irq_ack_sync;

  sync_cell u_cfg_req (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  sync_cell u_snap_req (
    .clk   (clk),
    .rst_n (host_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  sync_cell u_irq_ack (
    .clk   (clk),
    .rst_n (host_rst_n),
    .d     (irq_ack),
    .q     (irq_ack_sync)
  );

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  // The copy is cleared by the core reset only. The host set, the clear
  // request included, is stable from one host_clk cycle before the request
  // toggle until the acknowledge returns, unless the host reset clears it.
  // Two stages follow the set while no transfer is seen, so a load takes
  // the set as it was on the edge before the toggle was synchronized.
  typedef struct packed {
    logic                  enable;
    logic [REG_DATA_W-1:0] corr;
    logic [REG_DATA_W-1:0] lane;
    logic [REG_DATA_W-1:0] lock;
    logic                  clear;
  } cfg_set_t;

  localparam cfg_set_t CFG_SET_RESET = '{
    enable: 1'b0,
    corr:   CORR_CFG_RESET,
    lane:   LANE_CFG_RESET,
    lock:   LOCK_CFG_RESET,
    clear:  1'b0
  };

  logic     cfg_pending;
  logic     cfg_load;
  cfg_set_t cfg_first_q;
  cfg_set_t cfg_stage_q;

  assign cfg_pending = cfg_req_sync ^ cfg_ack;
  assign cfg_load    = cfg_pending & host_seen_n;

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      cfg_first_q <= CFG_SET_RESET;
      cfg_stage_q <= CFG_SET_RESET;
    end else if (!cfg_pending) begin
      cfg_first_q <= '{cfg_enable, cfg_corr, cfg_lane, cfg_lock, cfg_clear};
      cfg_stage_q <= cfg_first_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      thresh       <= CORR_CFG_RESET[7:0];
      flag_share   <= CORR_CFG_RESET[13:8];
      floor_init   <= CORR_CFG_RESET[31:16];
      kp           <= LANE_CFG_RESET[3:0];
      ki           <= LANE_CFG_RESET[7:4];
      kt           <= LANE_CFG_RESET[11:8];
      kp_acq       <= LANE_CFG_RESET[15:12];
      ki_acq       <= LANE_CFG_RESET[19:16];
      rel_shift    <= LANE_CFG_RESET[23:20];
      flag_max_err <= LANE_CFG_RESET[27:24];
      lock_min     <= LOCK_CFG_RESET[10:0];
      lock_start   <= LOCK_CFG_RESET[23:16];
    end else if (cfg_load) begin
      run          <= cfg_stage_q.enable;
      thresh       <= cfg_stage_q.corr[7:0];
      flag_share   <= cfg_stage_q.corr[13:8];
      floor_init   <= cfg_stage_q.corr[31:16];
      kp           <= cfg_stage_q.lane[3:0];
      ki           <= cfg_stage_q.lane[7:4];
      kt           <= cfg_stage_q.lane[11:8];
      kp_acq       <= cfg_stage_q.lane[15:12];
      ki_acq       <= cfg_stage_q.lane[19:16];
      rel_shift    <= cfg_stage_q.lane[23:20];
      flag_max_err <= cfg_stage_q.lane[27:24];
      lock_min     <= cfg_stage_q.lock[10:0];
      lock_start   <= cfg_stage_q.lock[23:16];
    end
  end

  // ==========================================================================
  // Counter clear
  // ==========================================================================

  // The core registers a clear request in the cycle in which it loads the
  // set. The register is cleared by the core reset alone, so a host reset
  // in the load cycle clears every counter or none. In the next cycle
  // every counter is loaded with that cycle's increment.
  logic clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= cfg_load & cfg_stage_q.clear;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  localparam int CNT_SEGMENTS    = 0;
  localparam int CNT_EARLY_ENDS  = 1;
  localparam int CNT_CAND_QUEUED = 2;
  localparam int CNT_CAND_DROP   = 3;
  localparam int CNT_REC_SENT    = 4;
  localparam int CNT_REC_FLAG    = 5;
  localparam int CNT_REC_LOCK    = 6;
  localparam int CNT_BUBBLES     = 7;
  localparam int SNAP_STATUS     = 14;

  logic [COUNTER_W-1:0] count_q [COUNTERS];
  logic [BUBBLE_W-1:0]  count_inc [COUNTERS];

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      count_inc[k] = '0;
    end
    count_inc[CNT_SEGMENTS]    = BUBBLE_W'(ev_segment);
    count_inc[CNT_EARLY_ENDS]  = BUBBLE_W'(ev_early_end);
    count_inc[CNT_CAND_QUEUED] = BUBBLE_W'(ev_cand_queued);
    count_inc[CNT_CAND_DROP]   = BUBBLE_W'(ev_cand_drop);
    count_inc[CNT_REC_SENT]    = BUBBLE_W'(ev_rec_sent);
    count_inc[CNT_REC_FLAG]    = BUBBLE_W'(ev_rec_flag);
    count_inc[CNT_REC_LOCK]    = BUBBLE_W'(ev_rec_lock);
    count_inc[CNT_BUBBLES]     = ev_bubble;
  end

  // A counter of single events runs on a clock gated by its event and the
  // clear, so that it is clocked only in the cycles in which it changes.
  for (genvar k = 0; k < EVENT_COUNTERS; k++) begin : g_event
    logic [COUNTER_W-1:0] value;

    if (k == CNT_BUBBLES) begin : g_free
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= clear_q ? COUNTER_W'(count_inc[k]) : value + COUNTER_W'(count_inc[k]);
        end
      end
    end else begin : g_gated
      logic gclk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (clear_q | count_inc[k][0]),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= clear_q ? COUNTER_W'(count_inc[k][0]) : value + 1'b1;
        end
      end
    end

    assign count_q[k] = value;
  end

  // Bypass counters exist for the lanes and ports that are built
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar p = 0; p < 3; p++) begin : g_port
      localparam int K = EVENT_COUNTERS + 3 * l + p;
      if (l < LANES && p < P) begin : g_count
        logic [COUNTER_W-1:0] value;
        logic                 gclk;

        clock_gate u_gate (
          .clk     (clk),
          .en      (clear_q | byp_hit[l*P + p]),
          .test_en (scan_en),
          .gclk    (gclk)
        );

        always_ff @(posedge gclk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= clear_q ? COUNTER_W'(byp_hit[l*P + p]) : value + 1'b1;
          end
        end

        assign count_q[K] = value;
      end else begin : g_none
        assign count_q[K] = '0;
      end
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  logic [REG_DATA_W-1:0] snap_value;

  always_comb begin
    if (snap_index == 5'(SNAP_STATUS)) begin
      snap_value = {26'd0, slot_busy, run, 1'b0};
    end else if (snap_index < 5'(COUNTERS)) begin
      snap_value = count_q[snap_index[3:0]];
    end else begin
      snap_value = '0;
    end
  end

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      cfg_ack <= 1'b0;
    end else if (cfg_load) begin
      cfg_ack <= cfg_req_sync;
    end
  end

  logic                  snap_take;
  logic [1:0]            snap_wait_q;
  logic [REG_DATA_W-1:0] snap_stage_q;
  logic                  snap_gclk;

  assign snap_take = (snap_req_sync != snap_ack) & ~(|snap_wait_q);

  always_ff @(posedge clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      snap_wait_q <= '0;
    end else begin
      snap_wait_q <= {snap_wait_q[0], snap_take};
    end
  end

  clock_gate u_snap_gate (
    .clk     (clk),
    .en      (snap_take),
    .test_en (scan_en),
    .gclk    (snap_gclk)
  );

  always_ff @(posedge snap_gclk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      snap_stage_q <= '0;
    end else begin
      snap_stage_q <= snap_value;
    end
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      snap_ack  <= 1'b0;
      snap_data <= '0;
    end else if (snap_wait_q[1] && core_seen_n) begin
      snap_ack  <= snap_req_sync;
      snap_data <= snap_stage_q;
    end
  end

  // ==========================================================================
  // Interrupt causes
  // ==========================================================================

  logic [IRQ_W-1:0] irq_event;
  logic [IRQ_W-1:0] irq_pend_q;
  logic [IRQ_W-1:0] irq_pend_next;
  logic             irq_idle;
  logic             irq_take;
  logic [1:0]       irq_wait_q;
  logic [IRQ_W-1:0] irq_stage_q;

  always_comb begin
    irq_event                    = '0;
    irq_event[IRQ_CAND_OVERFLOW] = ev_cand_drop;
    irq_event[IRQ_EARLY_END]     = ev_early_end;
    irq_event[IRQ_DISCARD]       = ev_rec_flag | ev_rec_lock;
  end

  assign irq_pend_next = irq_pend_q | irq_event;
  assign irq_idle      = (irq_req == irq_ack_sync) & ~(|irq_wait_q);
  assign irq_take      = irq_idle & (irq_pend_next != '0);

  // Causes not yet sent are lost in either reset, while a sent set
  // finishes its handshake.
  always_ff @(posedge clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      irq_pend_q  <= '0;
      irq_wait_q  <= '0;
      irq_stage_q <= '0;
    end else begin
      irq_pend_q <= irq_take ? '0 : irq_pend_next;
      irq_wait_q <= {irq_wait_q[0], irq_take};
      if (irq_take) begin
        irq_stage_q <= irq_pend_next;
      end
    end
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      irq_req  <= 1'b0;
      irq_bits <= '0;
    end else if (irq_wait_q[1] && core_seen_n) begin
      irq_req  <= ~irq_req;
      irq_bits <= irq_stage_q;
    end
  end

endmodule
