// ==========================================================================
// det_lane.sv  GMSK detector lane, nine-cycle issue loop
// ==========================================================================

module det_lane
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                iss_valid,
  input  logic [ENTRY_W-1:0]  iss_entry,
  input  logic [CTX_W-1:0]    ctx,
  input  logic [WIN_W-1:0]    win,

  input  logic [3:0]          kp,
  input  logic [3:0]          ki,
  input  logic [3:0]          kt,
  input  logic [3:0]          kp_acq,
  input  logic [3:0]          ki_acq,
  input  logic [3:0]          rel_shift,
  input  logic [3:0]          flag_max_err,
  input  logic [10:0]         lock_min,
  input  logic [7:0]          lock_start,

  output logic                wb_valid,
  output logic [ENTRY_W-1:0]  wb_entry,
  output logic [CTX_W-1:0]    wb_data,
  output logic                wb_done,
  output logic [1:0]          wb_status,

  output logic                dec_valid,
  output logic [ENTRY_W-1:0]  dec_entry,
  output logic [7:0]          dec_j,
  output logic                dec_bit,
  output logic [1:0]          dec_rel
);

  // ==========================================================================
  // Context fields, cycle R + 1
  // ==========================================================================

  logic [15:0]  ctx_phi;
  logic [15:0]  ctx_omega;
  logic [11:0]  ctx_delta;
  logic [55:0]  ctx_pm;
  logic [15:0]  ctx_path;
  logic [6:0]   ctx_yp_re;
  logic [6:0]   ctx_yp_im;
  logic [1:0]   ctx_qp;
  logic         ctx_dirp;
  logic [7:0]   ctx_issue;
  logic [10:0]  ctx_lock;
  logic [3:0]   ctx_ferr;
  logic [2:0]   ctx_r;

  assign ctx_phi   = ctx[CTX_PHI_LSB +: CTX_PHI_W];
  assign ctx_omega = ctx[CTX_OMEGA_LSB +: CTX_OMEGA_W];
  assign ctx_delta = ctx[CTX_DELTA_LSB +: CTX_DELTA_W];
  assign ctx_pm    = ctx[CTX_PM_LSB +: CTX_PM_W];
  assign ctx_path  = ctx[CTX_PATH_LSB +: CTX_PATH_W];
  assign ctx_yp_re = ctx[CTX_YP_RE_LSB +: CTX_YP_W];
  assign ctx_yp_im = ctx[CTX_YP_IM_LSB +: CTX_YP_W];
  assign ctx_qp    = ctx[CTX_QP_LSB +: CTX_QP_W];
  assign ctx_dirp  = ctx[CTX_DIRP_BIT];
  assign ctx_issue = ctx[CTX_ISSUE_LSB +: CTX_ISSUE_W];
  assign ctx_lock  = ctx[CTX_LOCK_LSB +: CTX_LOCK_W];
  assign ctx_ferr  = ctx[CTX_FERR_LSB +: CTX_FERR_W];
  assign ctx_r     = ctx[CTX_R_LSB +: CTX_R_W];

  // ==========================================================================
  // Issue and field pipeline
  // ==========================================================================

  // Element k of each array is valid in cycle R + k.
  logic                valid_pipe [1:8];
  logic [ENTRY_W-1:0]  entry_pipe [1:8];
  logic [15:0]         phi_pipe   [2:7];
  logic [15:0]         omega_pipe [2:7];
  logic [11:0]         delta_pipe [2:7];
  logic [7:0]          issue_pipe [2:7];
  logic [2:0]          r_pipe     [2:8];
  logic [55:0]         pm_pipe    [2:4];
  logic [15:0]         path_pipe  [2:5];
  logic [6:0]          yp_re_pipe [2:6];
  logic [6:0]          yp_im_pipe [2:6];
  logic [1:0]          qp_pipe    [2:6];
  logic                dirp_pipe  [2:6];
  logic [10:0]         lock_pipe  [2:6];
  logic [3:0]          ferr_pipe  [2:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 8; k++) begin
        valid_pipe[k] <= 1'b0;
        entry_pipe[k] <= '0;
      end
    end else begin
      valid_pipe[1] <= iss_valid;
      entry_pipe[1] <= iss_entry;
      for (int k = 2; k <= 8; k++) begin
        valid_pipe[k] <= valid_pipe[k-1];
        entry_pipe[k] <= entry_pipe[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 7; k++) begin
        phi_pipe[k]   <= '0;
        omega_pipe[k] <= '0;
        delta_pipe[k] <= '0;
        issue_pipe[k] <= '0;
      end
      for (int k = 2; k <= 8; k++) begin
        r_pipe[k] <= '0;
      end
      for (int k = 2; k <= 4; k++) begin
        pm_pipe[k] <= '0;
      end
      for (int k = 2; k <= 5; k++) begin
        path_pipe[k] <= '0;
      end
      for (int k = 2; k <= 6; k++) begin
        yp_re_pipe[k] <= '0;
        yp_im_pipe[k] <= '0;
        qp_pipe[k]    <= '0;
        dirp_pipe[k]  <= 1'b0;
        lock_pipe[k]  <= '0;
        ferr_pipe[k]  <= '0;
      end
    end else begin
      phi_pipe[2]   <= ctx_phi;
      omega_pipe[2] <= ctx_omega;
      delta_pipe[2] <= ctx_delta;
      issue_pipe[2] <= ctx_issue;
      r_pipe[2]     <= ctx_r;
      pm_pipe[2]    <= ctx_pm;
      path_pipe[2]  <= ctx_path;
      yp_re_pipe[2] <= ctx_yp_re;
      yp_im_pipe[2] <= ctx_yp_im;
      qp_pipe[2]    <= ctx_qp;
      dirp_pipe[2]  <= ctx_dirp;
      lock_pipe[2]  <= ctx_lock;
      ferr_pipe[2]  <= ctx_ferr;
      for (int k = 3; k <= 7; k++) begin
        phi_pipe[k]   <= phi_pipe[k-1];
        omega_pipe[k] <= omega_pipe[k-1];
        delta_pipe[k] <= delta_pipe[k-1];
        issue_pipe[k] <= issue_pipe[k-1];
      end
      for (int k = 3; k <= 8; k++) begin
        r_pipe[k] <= r_pipe[k-1];
      end
      for (int k = 3; k <= 4; k++) begin
        pm_pipe[k] <= pm_pipe[k-1];
      end
      for (int k = 3; k <= 5; k++) begin
        path_pipe[k] <= path_pipe[k-1];
      end
      for (int k = 3; k <= 6; k++) begin
        yp_re_pipe[k] <= yp_re_pipe[k-1];
        yp_im_pipe[k] <= yp_im_pipe[k-1];
        qp_pipe[k]    <= qp_pipe[k-1];
        dirp_pipe[k]  <= dirp_pipe[k-1];
        lock_pipe[k]  <= lock_pipe[k-1];
        ferr_pipe[k]  <= ferr_pipe[k-1];
      end
    end
  end

  // ==========================================================================
  // Align and derotate, cycles R + 1 and R + 2
  // ==========================================================================

  logic [8*9-1:0] xd_re;
  logic [8*9-1:0] xd_im;

  lane_derotate u_derotate (
    .clk   (clk),
    .rst_n (rst_n),
    .win   (win),
    .r     (ctx_r),
    .delta (ctx_delta),
    .phi   (ctx_phi),
    .omega (ctx_omega),
    .xd_re (xd_re),
    .xd_im (xd_im)
  );

  // ==========================================================================
  // Matched filter, cycles R + 3 and R + 4
  // ==========================================================================

  logic [9:0] y_re;
  logic [9:0] y_im;

  // The filter registers its coefficients, so it takes the phase of the
  // cycle before its taps.
  lane_filter u_filter (
    .clk   (clk),
    .rst_n (rst_n),
    .xd_re (xd_re),
    .xd_im (xd_im),
    .phase (delta_pipe[2][7:5]),
    .y_re  (y_re),
    .y_im  (y_im)
  );

  logic [9:0] loop_y_re;
  logic [9:0] loop_y_im;
  logic [6:0] yp_re_next [7:8];
  logic [6:0] yp_im_next [7:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_y_re     <= '0;
      loop_y_im     <= '0;
      yp_re_next[7] <= '0;
      yp_im_next[7] <= '0;
      yp_re_next[8] <= '0;
      yp_im_next[8] <= '0;
    end else begin
      loop_y_re     <= y_re;
      loop_y_im     <= y_im;
      yp_re_next[7] <= loop_y_re[9:3];
      yp_im_next[7] <= loop_y_im[9:3];
      yp_re_next[8] <= yp_re_next[7];
      yp_im_next[8] <= yp_im_next[7];
    end
  end

  // ==========================================================================
  // Trellis, cycles R + 4 to R + 6
  // ==========================================================================

  logic [1:0]  best;
  logic        best_dir;
  logic [55:0] pm_next;
  logic [15:0] path_next;
  logic [1:0]  rel;

  lane_trellis u_trellis (
    .clk       (clk),
    .rst_n     (rst_n),
    .pm        (pm_pipe[4]),
    .path      (path_pipe[5]),
    .y_re      (y_re),
    .y_im      (y_im),
    .rel_shift (rel_shift),
    .best      (best),
    .best_dir  (best_dir),
    .pm_next   (pm_next),
    .path_next (path_next),
    .rel       (rel)
  );

  // ==========================================================================
  // Loops and completion, cycles R + 6 and R + 7
  // ==========================================================================

  logic [15:0] phi_next;
  logic [15:0] omega_next;
  logic [11:0] delta_next;
  logic [10:0] lock_next;
  logic [3:0]  ferr_next;
  logic        dirp_next;
  logic        bit_next;
  logic        done_next;
  logic [1:0]  status_next;

  lane_loops u_loops (
    .clk          (clk),
    .rst_n        (rst_n),
    .y_re         (loop_y_re),
    .y_im         (loop_y_im),
    .best         (best),
    .best_dir     (best_dir),
    .qp           (qp_pipe[6]),
    .yp_re        (yp_re_pipe[6]),
    .yp_im        (yp_im_pipe[6]),
    .lock         (lock_pipe[6]),
    .ferr         (ferr_pipe[6]),
    .dirp         (dirp_pipe[6]),
    .issue_error  (issue_pipe[6]),
    .phi          (phi_pipe[7]),
    .omega        (omega_pipe[7]),
    .delta        (delta_pipe[7]),
    .issue_update (issue_pipe[7]),
    .kp           (kp),
    .ki           (ki),
    .kt           (kt),
    .kp_acq       (kp_acq),
    .ki_acq       (ki_acq),
    .flag_max_err (flag_max_err),
    .lock_min     (lock_min),
    .lock_start   (lock_start),
    .phi_next     (phi_next),
    .omega_next   (omega_next),
    .delta_next   (delta_next),
    .lock_next    (lock_next),
    .ferr_next    (ferr_next),
    .dirp_next    (dirp_next),
    .dec_bit      (bit_next),
    .done         (done_next),
    .status       (status_next)
  );

  // ==========================================================================
  // Write-back and decision, cycle R + 8
  // ==========================================================================

  logic [1:0]  best_q;
  logic [55:0] pm_q;
  logic [15:0] path_q;
  logic [1:0]  rel_q;
  logic [7:0]  issue_q;
  logic [7:0]  dec_j_q;
  logic        dec_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_q      <= '0;
      pm_q        <= '0;
      path_q      <= '0;
      rel_q       <= '0;
      issue_q     <= '0;
      dec_j_q     <= '0;
      dec_valid_q <= 1'b0;
    end else begin
      best_q      <= best;
      pm_q        <= pm_next;
      path_q      <= path_next;
      rel_q       <= rel;
      issue_q     <= issue_pipe[7] + 8'd1;
      dec_j_q     <= issue_pipe[7] - 8'(DEC_DELAY);
      dec_valid_q <= valid_pipe[7] && (issue_pipe[7] >= 8'(DEC_DELAY));
    end
  end

  logic [1:0] qp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qp_q <= '0;
    end else begin
      qp_q <= best_q;
    end
  end

  assign wb_valid  = valid_pipe[8];
  assign wb_entry  = entry_pipe[8];
  assign wb_done   = done_next;
  assign wb_status = status_next;

  assign wb_data[CTX_PHI_LSB +: CTX_PHI_W]     = phi_next;
  assign wb_data[CTX_OMEGA_LSB +: CTX_OMEGA_W] = omega_next;
  assign wb_data[CTX_DELTA_LSB +: CTX_DELTA_W] = delta_next;
  assign wb_data[CTX_PM_LSB +: CTX_PM_W]       = pm_q;
  assign wb_data[CTX_PATH_LSB +: CTX_PATH_W]   = path_q;
  assign wb_data[CTX_YP_RE_LSB +: CTX_YP_W]    = yp_re_next[8];
  assign wb_data[CTX_YP_IM_LSB +: CTX_YP_W]    = yp_im_next[8];
  assign wb_data[CTX_QP_LSB +: CTX_QP_W]       = qp_q;
  assign wb_data[CTX_DIRP_BIT]                 = dirp_next;
  assign wb_data[CTX_ISSUE_LSB +: CTX_ISSUE_W] = issue_q;
  assign wb_data[CTX_LOCK_LSB +: CTX_LOCK_W]   = lock_next;
  assign wb_data[CTX_FERR_LSB +: CTX_FERR_W]   = ferr_next;
  assign wb_data[CTX_R_LSB +: CTX_R_W]         = r_pipe[8];
  assign wb_data[CTX_DONE_BIT]                 = done_next;

  assign dec_valid = dec_valid_q;
  assign dec_entry = entry_pipe[8];
  assign dec_j     = dec_j_q;
  assign dec_bit   = bit_next;
  assign dec_rel   = rel_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Nine-cycle loop: every write-back answers the issue of eight cycles
  // before, for the same entry, and every issue is written back.
  loop_back : assert property (@(posedge clk) disable iff (!rst_n)
    wb_valid |-> $past(iss_valid, 8) && ($past(iss_entry, 8) == wb_entry));
  loop_issue : assert property (@(posedge clk) disable iff (!rst_n)
    valid_pipe[7] |=> wb_valid);
  decision_valid : assert property (@(posedge clk) disable iff (!rst_n)
    dec_valid |-> wb_valid);

  // The scheduler issues only open, legal contexts.
  issue_open : assert property (@(posedge clk) disable iff (!rst_n)
    valid_pipe[1] |-> !ctx[CTX_DONE_BIT]);
  issue_offset : assert property (@(posedge clk) disable iff (!rst_n)
    valid_pipe[1] |-> (ctx_r >= 3'd2) && (ctx_r <= 3'd5));
  issue_timing : assert property (@(posedge clk) disable iff (!rst_n)
    valid_pipe[1] |-> ($signed(ctx_delta) >= -12'(DELTA_LIMIT)) && ($signed(ctx_delta) <= 12'(DELTA_LIMIT)));
  issue_count : assert property (@(posedge clk) disable iff (!rst_n)
    valid_pipe[1] |-> (ctx_issue <= 8'(LAST_ISSUE)));

endmodule
