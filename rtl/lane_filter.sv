// ==========================================================================
// lane_filter.sv  Polyphase matched filter of the principal Laurent pulse
// ==========================================================================

module lane_filter
  import wbsd_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [8*9-1:0]     xd_re,
  input  logic [8*9-1:0]     xd_im,
  input  logic [2:0]         phase,

  output logic [9:0]         y_re,
  output logic [9:0]         y_im
);

  localparam int TAPS = 8;

  logic signed [17:0] low_re;
  logic signed [17:0] low_im;
  logic signed [17:0] high_re;
  logic signed [17:0] high_im;
  logic signed [17:0] low_re_q;
  logic signed [17:0] low_im_q;
  logic signed [17:0] high_re_q;
  logic signed [17:0] high_im_q;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;

  // ==========================================================================
  // Products and half sums
  // ==========================================================================

  logic signed [16:0] product_re [TAPS];
  logic signed [16:0] product_im [TAPS];

  // The phase comes one cycle ahead of the taps, and the coefficients are
  // registered, so the table lookup stays out of the multipliers' path.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [7:0] coef_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q <= '0;
      end else begin
        coef_q <= MF_COEF[8*(8*phase + k) +: 8];
      end
    end

    assign product_re[k] = $signed(xd_re[9*k +: 9]) * coef_q;
    assign product_im[k] = $signed(xd_im[9*k +: 9]) * coef_q;
  end

  assign low_re  = 18'(product_re[0]) + 18'(product_re[1]) + 18'(product_re[2]) + 18'(product_re[3]);
  assign low_im  = 18'(product_im[0]) + 18'(product_im[1]) + 18'(product_im[2]) + 18'(product_im[3]);
  assign high_re = 18'(product_re[4]) + 18'(product_re[5]) + 18'(product_re[6]) + 18'(product_re[7]);
  assign high_im = 18'(product_im[4]) + 18'(product_im[5]) + 18'(product_im[6]) + 18'(product_im[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_re_q  <= '0;
      low_im_q  <= '0;
      high_re_q <= '0;
      high_im_q <= '0;
    end else begin
      low_re_q  <= low_re;
      low_im_q  <= low_im;
      high_re_q <= high_re;
      high_im_q <= high_im;
    end
  end

  // ==========================================================================
  // Final sum and rounding
  // ==========================================================================

  assign sum_re = 19'(low_re_q) + 19'(high_re_q) + 19'sd128;
  assign sum_im = 19'(low_im_q) + 19'(high_im_q) + 19'sd128;

  // With |xd| <= 180 and no coefficient row above 702 the sum stays inside
  // 18 bits, so the 10-bit output needs no saturation.
  sum_fits_re : assert property (@(posedge clk) disable iff (!rst_n)
    $isunknown(sum_re) || (sum_re[18] == sum_re[17]));
  sum_fits_im : assert property (@(posedge clk) disable iff (!rst_n)
    $isunknown(sum_im) || (sum_im[18] == sum_im[17]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_re <= '0;
      y_im <= '0;
    end else begin
      y_re <= sum_re[17:8];
      y_im <= sum_im[17:8];
    end
  end

endmodule
