// ==========================================================================
// lane_loops.sv  Lane phase, Doppler, timing and lock loops
// ==========================================================================

module lane_loops
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Filter output and trellis decision, cycle R + 6
  input  logic [9:0]    y_re,
  input  logic [9:0]    y_im,
  input  logic [1:0]    best,
  input  logic          best_dir,
  input  logic [1:0]    qp,
  input  logic [6:0]    yp_re,
  input  logic [6:0]    yp_im,
  input  logic [10:0]   lock,
  input  logic [3:0]    ferr,
  input  logic          dirp,
  input  logic [7:0]    issue_error,

  // Loop state, cycle R + 7
  input  logic [15:0]   phi,
  input  logic [15:0]   omega,
  input  logic [11:0]   delta,
  input  logic [7:0]    issue_update,

  input  logic [3:0]    kp,
  input  logic [3:0]    ki,
  input  logic [3:0]    kt,
  input  logic [3:0]    kp_acq,
  input  logic [3:0]    ki_acq,
  input  logic [3:0]    flag_max_err,
  input  logic [10:0]   lock_min,
  input  logic [7:0]    lock_start,

  // Results, cycle R + 8
  output logic [15:0]   phi_next,
  output logic [15:0]   omega_next,
  output logic [11:0]   delta_next,
  output logic [10:0]   lock_next,
  output logic [3:0]    ferr_next,
  output logic          dirp_next,
  output logic          dec_bit,
  output logic          done,
  output logic [1:0]    status
);

  localparam int FLAG_FIRST_ISSUE = FLAG_CHECK_ISSUE - 7;

  // Real part of v e^(-j pi q / 2)
  function automatic logic signed [10:0] turn_real(input logic [9:0] re, input logic [9:0] im, input logic [1:0] q);
    case (q)
      2'd0:    return 11'($signed(re));
      2'd1:    return 11'($signed(im));
      2'd2:    return -11'($signed(re));
      default: return -11'($signed(im));
    endcase
  endfunction

  // Imaginary part of v e^(-j pi q / 2)
  function automatic logic signed [10:0] turn_imag(input logic [9:0] re, input logic [9:0] im, input logic [1:0] q);
    case (q)
      2'd0:    return 11'($signed(im));
      2'd1:    return -11'($signed(re));
      2'd2:    return -11'($signed(im));
      default: return 11'($signed(re));
    endcase
  endfunction

  // ==========================================================================
  // Errors and gains
  // ==========================================================================

  logic signed [10:0] phase_error;
  logic signed [10:0] inphase;
  logic signed [10:0] timing_now;
  logic signed [10:0] timing_prev;
  logic signed [11:0] timing_error;
  logic signed [11:0] timing_shifted;
  logic signed [7:0]  delta_step;
  logic signed [16:0] phase_scaled;
  logic [3:0]         gain_p;
  logic [3:0]         gain_i;
  logic signed [16:0] phase_prop;
  logic signed [16:0] phase_int;

  assign phase_error = turn_imag(y_re, y_im, best);
  assign inphase     = turn_real(y_re, y_im, best);

  // Mueller and Mueller, with the previous output kept at 1/8 scale
  assign timing_now     = turn_real(y_re, y_im, qp);
  assign timing_prev    = turn_real({{3{yp_re[6]}}, yp_re}, {{3{yp_im[6]}}, yp_im}, best);
  assign timing_error   = 12'(timing_now) - (12'(timing_prev) <<< 3);
  assign timing_shifted = timing_error >>> kt;

  always_comb begin
    if (timing_shifted > 12'sd127) begin
      delta_step = 8'sd127;
    end else if (timing_shifted < -12'sd128) begin
      delta_step = -8'sd128;
    end else begin
      delta_step = 8'(timing_shifted);
    end
  end

  assign gain_p       = (issue_error < 8'(ACQ_SYMBOLS)) ? kp_acq : kp;
  assign gain_i       = (issue_error < 8'(ACQ_SYMBOLS)) ? ki_acq : ki;
  assign phase_scaled = 17'(phase_error) <<< 6;
  assign phase_prop   = phase_scaled >>> gain_p;
  assign phase_int    = phase_scaled >>> gain_i;

  // ==========================================================================
  // Lock metric and start flag errors
  // ==========================================================================

  logic [11:0] lock_sum;
  logic [10:0] lock_value;
  logic        bit_value;
  logic        decided;
  logic        in_flag;
  logic [2:0]  flag_index;
  logic [4:0]  ferr_count;

  assign lock_sum   = 12'(lock) - 12'(lock >> 3) + (inphase[10] ? 12'd0 : 12'(inphase[9:1]));
  assign lock_value = lock_sum[10:0];

  // The filter output stays within 494, so the sum peaks at 2039 and the
  // 11-bit saturation is never reached.
  lock_fits : assert property (@(posedge clk) disable iff (!rst_n)
    $isunknown(lock_sum) || !lock_sum[11]);

  assign bit_value  = (best_dir == dirp);
  assign decided    = (issue_error >= 8'(DEC_DELAY));
  assign in_flag    = (issue_error >= 8'(FLAG_FIRST_ISSUE)) && (issue_error <= 8'(FLAG_CHECK_ISSUE));
  assign flag_index = 3'(issue_error - 8'(FLAG_FIRST_ISSUE));
  assign ferr_count = 5'(ferr) + 5'(in_flag && (bit_value != FLAG_BITS[flag_index]));

  logic [15:0]       phase_prop_q;
  logic [15:0]       phase_int_q;
  logic signed [7:0] delta_step_q;
  logic [10:0]       lock_q;
  logic [4:0]        ferr_q;
  logic              dirp_q;
  logic              bit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_prop_q <= '0;
      phase_int_q  <= '0;
      delta_step_q <= '0;
      lock_q       <= '0;
      ferr_q       <= '0;
      dirp_q       <= 1'b0;
      bit_q        <= 1'b0;
    end else begin
      phase_prop_q <= phase_prop[15:0];
      phase_int_q  <= phase_int[15:0];
      delta_step_q <= delta_step;
      lock_q       <= lock_value;
      ferr_q       <= ferr_count;
      dirp_q       <= decided ? best_dir : dirp;
      bit_q        <= bit_value;
    end
  end

  // ==========================================================================
  // NCO and timing offset update
  // ==========================================================================

  localparam logic signed [12:0] LIMIT = 13'(DELTA_LIMIT);

  logic [15:0]        omega_sum;
  logic [15:0]        omega_quarter;
  logic [15:0]        phase_base;
  logic signed [12:0] delta_sum;
  logic signed [11:0] delta_value;
  logic signed [3:0]  whole_old;
  logic signed [3:0]  whole_new;
  logic [15:0]        phase_up;
  logic [15:0]        phase_down;
  logic [15:0]        phase_value;

  assign omega_sum     = omega + phase_int_q;
  assign omega_quarter = {{2{omega_sum[15]}}, omega_sum[15:2]};
  assign phase_base    = phi + omega + phase_int_q + phase_prop_q;

  assign delta_sum = 13'($signed(delta)) + 13'(delta_step_q);

  always_comb begin
    if (delta_sum > LIMIT) begin
      delta_value = 12'(LIMIT);
    end else if (delta_sum < -LIMIT) begin
      delta_value = 12'(-LIMIT);
    end else begin
      delta_value = 12'(delta_sum);
    end
  end

  // A step of the whole-sample offset moves the sampling point by one
  // sample, so the phase moves by a quarter of the Doppler step with it.
  // The step is at most 128/256 sample, so the whole part moves by one.
  // All three phases are summed, and the offset compare only selects one,
  // to keep the compare out of the adders' path.
  assign whole_old = $signed(delta[11:8]);
  assign whole_new = delta_value[11:8];

  assign phase_up   = phi + omega + phase_int_q + phase_prop_q + omega_quarter;
  assign phase_down = phi + omega + phase_int_q + phase_prop_q - omega_quarter;

  always_comb begin
    if (whole_new > whole_old) begin
      phase_value = phase_up;
    end else if (whole_new < whole_old) begin
      phase_value = phase_down;
    end else begin
      phase_value = phase_base;
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic flag_fail;
  logic lock_fail;
  logic last;

  assign flag_fail = (issue_update == 8'(FLAG_CHECK_ISSUE)) && (ferr_q > 5'(flag_max_err));
  assign lock_fail = (issue_update >= lock_start) && (issue_update < 8'(LOCK_END_ISSUE)) && (lock_q < lock_min);
  assign last      = (issue_update == 8'(LAST_ISSUE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_next   <= '0;
      omega_next <= '0;
      delta_next <= '0;
      lock_next  <= '0;
      ferr_next  <= '0;
      dirp_next  <= 1'b0;
      dec_bit    <= 1'b0;
      done       <= 1'b0;
      status     <= '0;
    end else begin
      phi_next   <= phase_value;
      omega_next <= omega_sum;
      delta_next <= delta_value;
      lock_next  <= lock_q;
      ferr_next  <= ferr_q[4] ? 4'hf : ferr_q[3:0];
      dirp_next  <= dirp_q;
      dec_bit    <= bit_q;
      done       <= flag_fail || lock_fail || last;
      if (flag_fail) begin
        status <= STATUS_FLAG;
      end else if (lock_fail) begin
        status <= STATUS_LOCK;
      end else if (last) begin
        status <= STATUS_LAST;
      end else begin
        status <= 2'd0;
      end
    end
  end

endmodule
