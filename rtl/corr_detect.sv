// ==========================================================================
// corr_detect.sv  Noise floor, start-flag projection and peak test
// ==========================================================================

module corr_detect
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
#(
  parameter int METRIC_W = 15,
  parameter int F_W      = 13,
  parameter int SIDE_W   = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [7:0]                 thresh,
  input  logic [5:0]                 flag_share,
  input  logic [15:0]                floor_init,

  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic [4:0]                 in_hyp,
  input  logic [METRIC_W-1:0]        in_metric,
  input  logic signed [METRIC_W-1:0] in_quad,
  input  logic signed [F_W-1:0]      in_f_re,
  input  logic signed [F_W-1:0]      in_f_im,
  input  logic [SIDE_W-1:0]          side_in,

  output logic                       out_valid,
  output logic                       out_qualified,
  output logic [4:0]                 out_hyp,
  output logic [METRIC_W-1:0]        out_metric,
  output logic signed [METRIC_W-1:0] out_quad,
  output logic [CAND_FLOOR_W-1:0]    out_floor,
  output logic [SIDE_W-1:0]          side_out
);

  localparam int ACC_W    = 22;
  localparam int FLOOR_W  = ACC_W - 6;
  localparam int FPROD_W  = F_W + 7;
  localparam int FLAG_W   = F_W + 8 - 7;
  localparam int LEVEL_W  = FLOOR_W + 8;
  localparam int SHARE_W  = METRIC_W + 6 + 1;

  function automatic logic signed [7:0] proj_c(input logic [3:0] m);
    return PROJ_C[8*m +: 8];
  endfunction

  function automatic logic signed [7:0] proj_s(input logic [3:0] m);
    return PROJ_S[8*m +: 8];
  endfunction

  // ==========================================================================
  // Floor update and products
  // ==========================================================================

  // The floor of a sample is the accumulator before that sample's update,
  // and the first sample of a segment sees floor_init * 64. The accumulator
  // settles near 64 times the mean metric, so 22 bits never overflow.
  logic [ACC_W-1:0]           acc;
  logic [ACC_W-1:0]           acc_now;
  logic [FLOOR_W-1:0]         floor_now;

  assign acc_now   = in_first ? {floor_init, 6'b0} : acc;
  assign floor_now = acc_now[ACC_W-1:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (in_valid) begin
      acc <= acc_now - ACC_W'(floor_now) + ACC_W'(in_metric);
    end
  end

  logic                       s9_valid;
  logic [SIDE_W-1:0]          s9_side;
  logic [4:0]                 s9_hyp;
  logic [METRIC_W-1:0]        s9_metric;
  logic signed [METRIC_W-1:0] s9_quad;
  logic [CAND_FLOOR_W-1:0]    s9_floor;
  logic [LEVEL_W-1:0]         s9_level;
  logic [SHARE_W-2:0]         s9_share;
  logic signed [FPROD_W-1:0]  s9_flag_c;
  logic signed [FPROD_W-1:0]  s9_flag_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid  <= 1'b0;
      s9_side   <= '0;
      s9_hyp    <= '0;
      s9_metric <= '0;
      s9_quad   <= '0;
      s9_floor  <= '0;
      s9_level  <= '0;
      s9_share  <= '0;
      s9_flag_c <= '0;
      s9_flag_s <= '0;
    end else begin
      s9_valid  <= in_valid;
      s9_side   <= side_in;
      s9_hyp    <= in_hyp;
      s9_metric <= in_metric;
      s9_quad   <= in_quad;
      s9_floor  <= (floor_now > FLOOR_W'((1 << CAND_FLOOR_W) - 1)) ? '1 : CAND_FLOOR_W'(floor_now);
      s9_level  <= floor_now * thresh;
      s9_share  <= in_metric * flag_share;
      s9_flag_c <= in_f_re * proj_c(in_hyp[3:0]);
      s9_flag_s <= in_f_im * proj_s(in_hyp[3:0]);
    end
  end

  // ==========================================================================
  // Peak test
  // ==========================================================================

  // The flag projection of hypothesis m >= 16 is negated after the shift,
  // like the metric. The metric is never negative, because each hypothesis
  // pair offers the larger of P and -P.
  logic signed [FPROD_W:0]    flag_sum;
  logic signed [FLAG_W-1:0]   flag_low;
  logic signed [FLAG_W-1:0]   flag;
  logic signed [FLAG_W+5:0]   flag_scaled;
  logic signed [SHARE_W-1:0]  share_signed;
  logic                       above_floor;
  logic                       flag_match;

  always_comb begin
    flag_sum     = s9_flag_c + s9_flag_s;
    flag_low     = FLAG_W'(flag_sum >>> 7);
    flag         = s9_hyp[4] ? -flag_low : flag_low;
    flag_scaled  = {flag, 6'b0};
    share_signed = {1'b0, s9_share};
    above_floor  = LEVEL_W'({s9_metric, 3'b0}) > s9_level;
    flag_match   = SHARE_W'(flag_scaled) >= share_signed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_qualified <= 1'b0;
      side_out      <= '0;
      out_hyp       <= '0;
      out_metric    <= '0;
      out_quad      <= '0;
      out_floor     <= '0;
    end else begin
      out_valid     <= s9_valid;
      out_qualified <= s9_valid && above_floor && flag_match;
      side_out      <= s9_side;
      out_hyp       <= s9_hyp;
      out_metric    <= s9_metric;
      out_quad      <= s9_quad;
      out_floor     <= s9_floor;
    end
  end

endmodule
