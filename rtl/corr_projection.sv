// ==========================================================================
// corr_projection.sv  Doppler hypothesis projections and best-hypothesis search
// ==========================================================================

module corr_projection
  import wbsd_tables_pkg::*;
#(
  parameter int M_W    = 14,
  parameter int SIDE_W = 1,
  parameter int P_W    = M_W + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic signed [M_W-1:0] m_re,
  input  logic signed [M_W-1:0] m_im,
  input  logic [SIDE_W-1:0]     side_in,

  output logic                  out_valid,
  output logic [4:0]            best_hyp,
  output logic [P_W-1:0]        metric,
  output logic signed [P_W-1:0] quad,
  output logic [SIDE_W-1:0]     side_out
);

  localparam int HYPS    = 16;
  localparam int PROD_W  = M_W + 7;
  localparam int X_W     = M_W + 8;
  localparam int NODE_W  = 2 * P_W + 6;
  localparam int ZERO    = 8;

  function automatic logic signed [7:0] proj_c(input int m);
    return PROJ_C[8*m +: 8];
  endfunction

  function automatic logic signed [7:0] proj_s(input int m);
    return PROJ_S[8*m +: 8];
  endfunction

  // The sixteen constants have eight magnitudes, those of C_0 to C_7 (C_8 is
  // zero). Hypothesis i takes |C_i| from index i or 16 - i, and |S_i| from
  // index 8 - i or i - 8.
  function automatic int cos_index(input int i);
    return (i <= 8) ? i : 16 - i;
  endfunction

  function automatic int sin_index(input int i);
    return (i <= 8) ? 8 - i : i - 8;
  endfunction

  // ==========================================================================
  // Constant products
  // ==========================================================================

  logic                     s5_valid;
  logic [SIDE_W-1:0]        s5_side;
  logic signed [PROD_W-1:0] prod_re [ZERO];
  logic signed [PROD_W-1:0] prod_im [ZERO];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_side  <= '0;
      for (int u = 0; u < ZERO; u++) begin
        prod_re[u] <= '0;
        prod_im[u] <= '0;
      end
    end else begin
      s5_valid <= in_valid;
      s5_side  <= side_in;
      for (int u = 0; u < ZERO; u++) begin
        prod_re[u] <= m_re * proj_c(u);
        prod_im[u] <= m_im * proj_c(u);
      end
    end
  end

  // ==========================================================================
  // Projections, P_i = (M_re C_i + M_im S_i) >>> 7
  // ==========================================================================

  logic signed [X_W-1:0]    term_c [HYPS];
  logic signed [X_W-1:0]    term_s [HYPS];
  logic signed [X_W-1:0]    x_sum  [HYPS];

  always_comb begin
    for (int i = 0; i < HYPS; i++) begin
      term_c[i] = '0;
      term_s[i] = '0;
      if (cos_index(i) != ZERO) begin
        term_c[i] = X_W'(prod_re[cos_index(i)]);
        if (proj_c(i) < 0) begin
          term_c[i] = -X_W'(prod_re[cos_index(i)]);
        end
      end
      if (sin_index(i) != ZERO) begin
        term_s[i] = X_W'(prod_im[sin_index(i)]);
        if (proj_s(i) < 0) begin
          term_s[i] = -X_W'(prod_im[sin_index(i)]);
        end
      end
      x_sum[i] = term_c[i] + term_s[i];
    end
  end

  logic                     s6_valid;
  logic [SIDE_W-1:0]        s6_side;
  logic signed [P_W-1:0]    proj   [HYPS];
  logic                     exact  [HYPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_side  <= '0;
      for (int i = 0; i < HYPS; i++) begin
        proj[i]  <= '0;
        exact[i] <= 1'b0;
      end
    end else begin
      s6_valid <= s5_valid;
      s6_side  <= s5_side;
      for (int i = 0; i < HYPS; i++) begin
        proj[i]  <= P_W'(x_sum[i] >>> 7);
        exact[i] <= x_sum[i][6:0] == '0;
      end
    end
  end

  // ==========================================================================
  // Best of 32, first two levels
  // ==========================================================================

  // A node is {value, hyp, quad source P, quad source exact}. Hypothesis
  // i + 16 is the negated projection of i, so each i offers the larger of
  // the two. The quadrature sum of hypothesis i is the projection sum of
  // i + 8, negated for i >= 8, so the node carries that source and the exact
  // flag that the shift of a negated sum needs.
  function automatic logic [NODE_W-1:0] pick(input logic [NODE_W-1:0] a,
                                             input logic [NODE_W-1:0] b);
    logic [P_W+4:0] key_a;
    logic [P_W+4:0] key_b;
    key_a = {a[NODE_W-1 -: P_W], ~a[NODE_W-P_W-1 -: 5]};
    key_b = {b[NODE_W-1 -: P_W], ~b[NODE_W-P_W-1 -: 5]};
    return (key_a > key_b) ? a : b;
  endfunction

  logic [NODE_W-1:0]        leaf   [HYPS];
  logic [NODE_W-1:0]        level1 [8];
  logic [NODE_W-1:0]        level2_new [4];

  always_comb begin
    for (int i = 0; i < HYPS; i++) begin
      logic           negative;
      logic [P_W-1:0] value;
      logic [3:0]     source;
      negative = proj[i][P_W-1];
      value    = negative ? P_W'(-proj[i]) : P_W'(proj[i]);
      source   = 4'(i + 8);
      leaf[i]  = {value, negative, 4'(i), proj[source], exact[source]};
    end
    for (int k = 0; k < 8; k++) begin
      level1[k] = pick(leaf[2*k], leaf[2*k+1]);
    end
    for (int k = 0; k < 4; k++) begin
      level2_new[k] = pick(level1[2*k], level1[2*k+1]);
    end
  end

  logic                     s7_valid;
  logic [SIDE_W-1:0]        s7_side;
  logic [NODE_W-1:0]        level2 [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_side  <= '0;
      for (int k = 0; k < 4; k++) begin
        level2[k] <= '0;
      end
    end else begin
      s7_valid <= s6_valid;
      s7_side  <= s6_side;
      for (int k = 0; k < 4; k++) begin
        level2[k] <= level2_new[k];
      end
    end
  end

  // ==========================================================================
  // Best of 32, last two levels and quadrature projection
  // ==========================================================================

  // With i = hyp mod 16, the quadrature projection is Q = asr(q_i, 7),
  // negated for hyp >= 16, where q_i = x_(i+8) for i < 8 and -x_(i-8) above.
  // Both negations and the rounding of asr(-x, 7) fold into one increment.
  logic [NODE_W-1:0]        best;
  logic [4:0]               best_index;
  logic signed [P_W-1:0]    quad_source;
  logic                     quad_exact;
  logic                     quad_flip;
  logic                     quad_carry;
  logic signed [P_W-1:0]    quad_new;

  always_comb begin
    best        = pick(pick(level2[0], level2[1]), pick(level2[2], level2[3]));
    best_index  = best[NODE_W-P_W-1 -: 5];
    quad_source = best[P_W : 1];
    quad_exact  = best[0];
    quad_flip   = best_index[4] ^ best_index[3];
    if (best_index[3]) begin
      quad_carry = best_index[4] ? !quad_exact : quad_exact;
    end else begin
      quad_carry = best_index[4];
    end
    quad_new = (quad_flip ? ~quad_source : quad_source) + P_W'(quad_carry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      side_out  <= '0;
      best_hyp  <= '0;
      metric    <= '0;
      quad      <= '0;
    end else begin
      out_valid <= s7_valid;
      side_out  <= s7_side;
      best_hyp  <= best_index;
      metric    <= best[NODE_W-1 -: P_W];
      quad      <= quad_new;
    end
  end

endmodule
