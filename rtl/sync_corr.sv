// ==========================================================================
// sync_corr.sv  Differential preamble correlator and candidate source
// ==========================================================================

module sync_corr
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    cs_valid,
  input  logic [SMP_W-1:0]        cs_data,
  input  logic                    cs_first,
  input  logic [SLOT_W-1:0]       cs_slot,
  input  logic                    cs_end,
  input  logic [SLOT_W-1:0]       cs_end_slot,

  input  logic [7:0]              thresh,
  input  logic [5:0]              flag_share,
  input  logic [15:0]             floor_init,

  output logic                    cand_valid,
  output logic [SLOT_W-1:0]       cand_slot,
  output logic [CAND_W-1:0]       cand_data,
  output logic                    seg_done,
  output logic [SLOT_W-1:0]       seg_done_slot,
  output logic                    ev_cand_queued,
  output logic                    ev_cand_drop
);

  localparam int N_W     = SAMPLE_IDX_W;
  localparam int D_W     = 10;
  localparam int DI_W    = D_W - 1;
  localparam int TAPS    = 31;
  localparam int SPAN    = 4 * (TAPS - 1) + 1;
  localparam int GROUPS  = 4;
  localparam int GROUP_W = D_W + 3;
  localparam int M_W     = GROUP_W + 1;
  localparam int SIDE_W  = 1 + 1 + SLOT_W + N_W;

  // ==========================================================================
  // Input capture and x history
  // ==========================================================================

  logic                    s1_valid;
  logic                    s1_first;
  logic                    s1_end;
  logic [SLOT_W-1:0]       s1_slot;
  logic [N_W-1:0]          s1_n;
  logic [SMP_W-1:0]        x_line [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_end   <= 1'b0;
    end else begin
      s1_valid <= cs_valid;
      s1_first <= cs_first && cs_valid;
      s1_end   <= cs_end;
    end
  end

  logic                    x_clk;

  clock_gate u_x_gate (
    .clk     (clk),
    .en      (cs_valid),
    .test_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_slot <= '0;
      s1_n    <= '0;
      for (int i = 0; i < 5; i++) begin
        x_line[i] <= '0;
      end
    end else begin
      s1_slot   <= cs_slot;
      s1_n      <= cs_first ? '0 : s1_n + 1'b1;
      x_line[0] <= cs_data;
      for (int i = 1; i < 5; i++) begin
        x_line[i] <= x_line[i-1];
      end
    end
  end

  // An end that comes without the first sample of a new segment belongs to
  // the segment of the last sample taken.
  a_end_slot : assert property (@(posedge clk) disable iff (!rst_n)
    !cs_end || (cs_valid && cs_first) || cs_end_slot == (cs_valid ? cs_slot : s1_slot));
  a_end_slot_early : assert property (@(posedge clk) disable iff (!rst_n)
    !(cs_end && cs_valid && cs_first) || cs_end_slot == s1_slot);

  // ==========================================================================
  // Differential product and d history
  // ==========================================================================

  logic signed [7:0]       x0_i;
  logic signed [7:0]       x0_q;
  logic signed [7:0]       x4_i;
  logic signed [7:0]       x4_q;
  logic signed [15:0]      prod_ii;
  logic signed [15:0]      prod_qq;
  logic signed [15:0]      prod_qi;
  logic signed [15:0]      prod_iq;
  logic signed [16:0]      prod_re;
  logic signed [16:0]      prod_im;
  logic signed [D_W-1:0]   d_re_new;
  logic signed [DI_W-1:0]  d_im_new;

  logic                    s2_valid;
  logic                    s2_first;
  logic                    s2_end;
  logic [SLOT_W-1:0]       s2_slot;
  logic [N_W-1:0]          s2_n;
  logic signed [D_W-1:0]   d_re [SPAN];
  logic signed [DI_W-1:0]  d_im [SPAN];
  logic                    d_clk;

  // x[n-4] of the first four samples of a segment is zero. The imaginary
  // part of d lies within plus or minus 255 and takes one bit less.
  always_comb begin
    x0_i = x_line[0][15:8];
    x0_q = x_line[0][7:0];
    if (s1_n < N_W'(4)) begin
      x4_i = '0;
      x4_q = '0;
    end else begin
      x4_i = x_line[4][15:8];
      x4_q = x_line[4][7:0];
    end
    prod_ii  = x0_i * x4_i;
    prod_qq  = x0_q * x4_q;
    prod_qi  = x0_q * x4_i;
    prod_iq  = x0_i * x4_q;
    prod_re  = prod_ii + prod_qq;
    prod_im  = prod_qi - prod_iq;
    d_re_new = D_W'(prod_re >>> 7);
    d_im_new = DI_W'(prod_im >>> 7);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_end   <= 1'b0;
      s2_slot  <= '0;
      s2_n     <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_end   <= s1_end;
      s2_slot  <= s1_slot;
      s2_n     <= s1_n;
    end
  end

  clock_gate u_d_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SPAN; i++) begin
        d_re[i] <= '0;
        d_im[i] <= '0;
      end
    end else begin
      d_re[0] <= d_re_new;
      d_im[0] <= d_im_new;
      for (int i = 1; i < SPAN; i++) begin
        d_re[i] <= d_re[i-1];
        d_im[i] <= d_im[i-1];
      end
    end
  end

  // ==========================================================================
  // Correlation, group sums of eight taps
  // ==========================================================================

  // Tap j holds d[n - 4j] and carries the reference increment k = 31 - j.
  // Taps older than the segment start are masked rather than cleared, so the
  // history of the previous segment can stay in the line.
  logic signed [GROUP_W-1:0] term_re  [GROUPS][8];
  logic signed [GROUP_W-1:0] term_im  [GROUPS][8];
  logic signed [GROUP_W-1:0] pair_re  [GROUPS][4];
  logic signed [GROUP_W-1:0] pair_im  [GROUPS][4];
  logic signed [GROUP_W-1:0] quart_re [GROUPS][2];
  logic signed [GROUP_W-1:0] quart_im [GROUPS][2];
  logic signed [GROUP_W-1:0] group_re_new [GROUPS];
  logic signed [GROUP_W-1:0] group_im_new [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < 8; t++) begin
        int j;
        j = 8 * g + t;
        term_re[g][t] = '0;
        term_im[g][t] = '0;
        if (j < TAPS && s2_n >= N_W'(4 * j)) begin
          if (A_LEVELS[TAPS - j]) begin
            term_re[g][t] = GROUP_W'(d_im[4*j]);
            term_im[g][t] = -GROUP_W'(d_re[4*j]);
          end else begin
            term_re[g][t] = -GROUP_W'(d_im[4*j]);
            term_im[g][t] = GROUP_W'(d_re[4*j]);
          end
        end
      end
      for (int t = 0; t < 4; t++) begin
        pair_re[g][t] = term_re[g][2*t] + term_re[g][2*t+1];
        pair_im[g][t] = term_im[g][2*t] + term_im[g][2*t+1];
      end
      for (int t = 0; t < 2; t++) begin
        quart_re[g][t] = pair_re[g][2*t] + pair_re[g][2*t+1];
        quart_im[g][t] = pair_im[g][2*t] + pair_im[g][2*t+1];
      end
      group_re_new[g] = quart_re[g][0] + quart_re[g][1];
      group_im_new[g] = quart_im[g][0] + quart_im[g][1];
    end
  end

  logic                      s3_valid;
  logic                      s3_first;
  logic                      s3_end;
  logic [SLOT_W-1:0]         s3_slot;
  logic [N_W-1:0]            s3_n;
  logic signed [GROUP_W-1:0] group_re [GROUPS];
  logic signed [GROUP_W-1:0] group_im [GROUPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_end   <= 1'b0;
      s3_slot  <= '0;
      s3_n     <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_re[g] <= '0;
        group_im[g] <= '0;
      end
    end else begin
      s3_valid <= s2_valid;
      s3_first <= s2_first;
      s3_end   <= s2_end;
      s3_slot  <= s2_slot;
      s3_n     <= s2_n;
      for (int g = 0; g < GROUPS; g++) begin
        group_re[g] <= group_re_new[g];
        group_im[g] <= group_im_new[g];
      end
    end
  end

  // ==========================================================================
  // Correlation, full and start-flag sums
  // ==========================================================================

  // Group 0 holds taps 0 to 7, which are the start-flag symbols k = 24 to 31
  logic signed [M_W-1:0]     m_re_new;
  logic signed [M_W-1:0]     m_im_new;

  assign m_re_new = (M_W'(group_re[0]) + M_W'(group_re[1])) + (M_W'(group_re[2]) + M_W'(group_re[3]));
  assign m_im_new = (M_W'(group_im[0]) + M_W'(group_im[1])) + (M_W'(group_im[2]) + M_W'(group_im[3]));

  logic                      s4_valid;
  logic [SIDE_W-1:0]         s4_side;
  logic signed [M_W-1:0]     m_re;
  logic signed [M_W-1:0]     m_im;
  logic signed [GROUP_W-1:0] f_re;
  logic signed [GROUP_W-1:0] f_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_side  <= '0;
      m_re     <= '0;
      m_im     <= '0;
      f_re     <= '0;
      f_im     <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_side  <= {s3_first, s3_end, s3_slot, s3_n};
      m_re     <= m_re_new;
      m_im     <= m_im_new;
      f_re     <= group_re[0];
      f_im     <= group_im[0];
    end
  end

  // ==========================================================================
  // Projections and best hypothesis
  // ==========================================================================

  localparam int P_W  = M_W + 1;
  localparam int PJ_SIDE_W = SIDE_W + 2 * GROUP_W;

  logic                      s8_valid;
  logic [PJ_SIDE_W-1:0]      s8_side;
  logic [4:0]                s8_hyp;
  logic [P_W-1:0]            s8_metric;
  logic signed [P_W-1:0]     s8_quad;

  corr_projection #(
    .M_W    (M_W),
    .SIDE_W (PJ_SIDE_W)
  ) u_projection (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s4_valid),
    .m_re      (m_re),
    .m_im      (m_im),
    .side_in   ({s4_side, f_re, f_im}),
    .out_valid (s8_valid),
    .best_hyp  (s8_hyp),
    .metric    (s8_metric),
    .quad      (s8_quad),
    .side_out  (s8_side)
  );

  // ==========================================================================
  // Noise floor, start-flag projection and peak test
  // ==========================================================================

  logic                      s10_valid;
  logic                      s10_qualified;
  logic [SIDE_W-1:0]         s10_side;
  logic [4:0]                s10_hyp;
  logic [P_W-1:0]            s10_metric;
  logic signed [P_W-1:0]     s10_quad;
  logic [CAND_FLOOR_W-1:0]   s10_floor;

  corr_detect #(
    .METRIC_W (P_W),
    .F_W      (GROUP_W),
    .SIDE_W   (SIDE_W)
  ) u_detect (
    .clk           (clk),
    .rst_n         (rst_n),
    .thresh        (thresh),
    .flag_share    (flag_share),
    .floor_init    (floor_init),
    .in_valid      (s8_valid),
    .in_first      (s8_side[PJ_SIDE_W-1]),
    .in_hyp        (s8_hyp),
    .in_metric     (s8_metric),
    .in_quad       (s8_quad),
    .in_f_re       (s8_side[2*GROUP_W-1:GROUP_W]),
    .in_f_im       (s8_side[GROUP_W-1:0]),
    .side_in       (s8_side[PJ_SIDE_W-1:2*GROUP_W]),
    .out_valid     (s10_valid),
    .out_qualified (s10_qualified),
    .out_hyp       (s10_hyp),
    .out_metric    (s10_metric),
    .out_quad      (s10_quad),
    .out_floor     (s10_floor),
    .side_out      (s10_side)
  );

  // ==========================================================================
  // Thinning, emission and segment completion
  // ==========================================================================

  corr_thinning #(
    .METRIC_W (P_W)
  ) u_thinning (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (s10_valid),
    .in_first       (s10_side[SIDE_W-1]),
    .in_end         (s10_side[SIDE_W-2]),
    .in_slot        (s10_side[N_W +: SLOT_W]),
    .in_n           (s10_side[N_W-1:0]),
    .in_qualified   (s10_qualified),
    .in_hyp         (s10_hyp),
    .in_metric      (s10_metric),
    .in_quad        (s10_quad),
    .in_floor       (s10_floor),
    .cand_valid     (cand_valid),
    .cand_slot      (cand_slot),
    .cand_data      (cand_data),
    .seg_done       (seg_done),
    .seg_done_slot  (seg_done_slot),
    .ev_cand_queued (ev_cand_queued),
    .ev_cand_drop   (ev_cand_drop)
  );

endmodule
