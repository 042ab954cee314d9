// ==========================================================================
// lane_derotate.sv  Lane window align and tap derotation
// ==========================================================================

module lane_derotate
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [WIN_W-1:0]   win,
  input  logic [2:0]         r,
  input  logic [11:0]        delta,
  input  logic [15:0]        phi,
  input  logic [15:0]        omega,

  output logic [8*9-1:0]     xd_re,
  output logic [8*9-1:0]     xd_im
);

  localparam int TAPS      = 8;
  localparam int FIRST_TAP = -3;

  logic [2:0]         offset;
  logic [WIN_W-17:0]  shifted;
  logic [15:0]        phase_base;
  logic [15:0]        phase_step;
  logic [8*TAPS-1:0]  cos_value;
  logic [8*TAPS-1:0]  sin_value;
  logic [16*TAPS-1:0] tap_q;
  logic [8*TAPS-1:0]  cos_q;
  logic [8*TAPS-1:0]  sin_q;
  logic [9*TAPS-1:0]  xd_re_d;
  logic [9*TAPS-1:0]  xd_im_d;

  // ==========================================================================
  // Window align
  // ==========================================================================

  // Only the low three bits of r + (delta >>> 8) are kept. A context from
  // the scheduler has r in 2..5 and delta within DELTA_LIMIT (two samples),
  // so the sampling point always lies in 0..7.
  assign offset  = r + delta[10:8];
  assign shifted = win[WIN_W-1:16] >> (16 * offset);

  // ==========================================================================
  // Tap phases and table
  // ==========================================================================

  // Adding half a table step once rounds every tap's index.
  assign phase_base = phi + 16'd512;
  assign phase_step = {{2{omega[15]}}, omega[15:2]};

  for (genvar k = 0; k < TAPS; k++) begin : g_phase
    localparam int T = FIRST_TAP + k;
    logic [15:0] angle;
    logic [5:0]  index;

    assign angle = phase_base + 16'(T * $signed(phase_step));
    assign index = angle[15:10];
    assign cos_value[8*k +: 8] = COS64[8*index +: 8];
    assign sin_value[8*k +: 8] = SIN64[8*index +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
      cos_q <= '0;
      sin_q <= '0;
    end else begin
      tap_q <= shifted[16*TAPS-1:0];
      cos_q <= cos_value;
      sin_q <= sin_value;
    end
  end

  // ==========================================================================
  // Complex multiply by the conjugate phasor
  // ==========================================================================

  for (genvar k = 0; k < TAPS; k++) begin : g_rotate
    logic signed [7:0]  tap_i;
    logic signed [7:0]  tap_q_part;
    logic signed [7:0]  cos_k;
    logic signed [7:0]  sin_k;
    logic signed [16:0] real_sum;
    logic signed [16:0] imag_sum;

    assign tap_i      = tap_q[16*k+8 +: 8];
    assign tap_q_part = tap_q[16*k +: 8];
    assign cos_k      = cos_q[8*k +: 8];
    assign sin_k      = sin_q[8*k +: 8];

    assign real_sum = tap_i * cos_k + tap_q_part * sin_k + 17'sd64;
    assign imag_sum = tap_q_part * cos_k - tap_i * sin_k + 17'sd64;

    // A table entry pair never exceeds 180 in |cos| + |sin|, so the
    // rounded value fits 9 bits and the saturation step is left out.
    assign xd_re_d[9*k +: 9] = real_sum[15:7];
    assign xd_im_d[9*k +: 9] = imag_sum[15:7];

    rounded_fits_re : assert property (@(posedge clk) disable iff (!rst_n)
      $isunknown(real_sum) || (real_sum[16:15] == {2{real_sum[15]}}));
    rounded_fits_im : assert property (@(posedge clk) disable iff (!rst_n)
      $isunknown(imag_sum) || (imag_sum[16:15] == {2{imag_sum[15]}}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xd_re <= '0;
      xd_im <= '0;
    end else begin
      xd_re <= xd_re_d;
      xd_im <= xd_im_d;
    end
  end

endmodule
