// ==========================================================================
// lane_trellis.sv  Four-state trellis, add-compare-select and decision
// ==========================================================================

module lane_trellis
  import wbsd_tables_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [55:0]   pm,
  input  logic [15:0]   path,
  input  logic [9:0]    y_re,
  input  logic [9:0]    y_im,
  input  logic [3:0]    rel_shift,

  output logic [1:0]    best,
  output logic          best_dir,

  output logic [55:0]   pm_next,
  output logic [15:0]   path_next,
  output logic [1:0]    rel
);

  localparam logic [13:0] GAP_LIMIT = 14'(GAP_MAX);

  // Path metrics compare modulo 2^14: a > b when a - b wraps to 1..8191.
  function automatic logic above(input logic [13:0] a_minus_b);
    return !a_minus_b[13] && (a_minus_b != 14'd0);
  endfunction

  function automatic logic below(input logic [13:0] a_minus_b);
    return a_minus_b[13] && (a_minus_b[12:0] != 13'd0);
  endfunction

  logic [13:0]  pm_in [4];
  logic [3:0]   path_in [4];
  logic [13:0]  diff_13;
  logic [13:0]  diff_20;
  logic [3:0]   take_down;
  logic [3:0]   take_down_q;
  logic [55:0]  pm_q;

  // ==========================================================================
  // Predecessor selection
  // ==========================================================================

  // State q is reached from q + 1 (direction 0) when that metric is larger,
  // else from q - 1 (direction 1). States 0 and 2 share the pair 1 and 3,
  // states 1 and 3 the pair 2 and 0, so two differences decide all four.
  for (genvar q = 0; q < 4; q++) begin : g_unpack
    assign pm_in[q]   = pm_q[14*q +: 14];
    assign path_in[q] = path[4*q +: 4];
  end

  assign diff_13 = pm[27:14] - pm[55:42];
  assign diff_20 = pm[41:28] - pm[13:0];

  assign take_down[0] = above(diff_13);
  assign take_down[1] = above(diff_20);
  assign take_down[2] = below(diff_13);
  assign take_down[3] = below(diff_20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_down_q <= '0;
      pm_q        <= '0;
    end else begin
      take_down_q <= take_down;
      pm_q        <= pm;
    end
  end

  // ==========================================================================
  // Add and select
  // ==========================================================================

  logic [13:0] branch [4];
  logic [13:0] acs_pm [4];
  logic [3:0]  acs_path [4];

  assign branch[0] = 14'($signed(y_re));
  assign branch[1] = 14'($signed(y_im));
  assign branch[2] = -14'($signed(y_re));
  assign branch[3] = -14'($signed(y_im));

  for (genvar q = 0; q < 4; q++) begin : g_acs
    localparam int UP   = (q + 3) % 4;
    localparam int DOWN = (q + 1) % 4;

    assign acs_pm[q]   = (take_down_q[q] ? pm_in[DOWN] : pm_in[UP]) + branch[q];
    assign acs_path[q] = take_down_q[q] ? {path_in[DOWN][2:0], 1'b0} : {path_in[UP][2:0], 1'b1};
  end

  // ==========================================================================
  // Best state and parity gap
  // ==========================================================================

  logic [13:0] diff_even;
  logic [13:0] diff_odd;
  logic        even_high;
  logic        odd_high;
  logic [13:0] gap_01;
  logic [13:0] gap_03;
  logic [13:0] gap_21;
  logic [13:0] gap_23;
  logic [13:0] gap;
  logic [1:0]  best_state;
  logic [13:0] margin_02;
  logic [13:0] margin_20;
  logic [13:0] margin_13;
  logic [13:0] margin_31;
  logic [13:0] margin;

  assign diff_even = acs_pm[2] - acs_pm[0];
  assign diff_odd  = acs_pm[3] - acs_pm[1];
  assign even_high = above(diff_even);
  assign odd_high  = above(diff_odd);

  // Every pairing of the two classes is formed at once, to keep the
  // subtract off the path through the class compares.
  assign gap_01 = acs_pm[0] - acs_pm[1];
  assign gap_03 = acs_pm[0] - acs_pm[3];
  assign gap_21 = acs_pm[2] - acs_pm[1];
  assign gap_23 = acs_pm[2] - acs_pm[3];

  always_comb begin
    case ({even_high, odd_high})
      2'b00:   gap = gap_01;
      2'b01:   gap = gap_03;
      2'b10:   gap = gap_21;
      default: gap = gap_23;
    endcase
  end

  // The lift below never changes the order of the classes, so the best
  // state follows from the sign of the gap before the lift.
  assign best_state = gap[13] ? {odd_high, 1'b1} : {even_high, 1'b0};

  assign margin_02 = acs_pm[0] - acs_pm[2];
  assign margin_20 = diff_even;
  assign margin_13 = acs_pm[1] - acs_pm[3];
  assign margin_31 = diff_odd;

  always_comb begin
    case (best_state)
      2'd0:    margin = margin_02;
      2'd1:    margin = margin_13;
      2'd2:    margin = margin_20;
      default: margin = margin_31;
    endcase
  end

  logic [13:0] acs_pm_q [4];
  logic [3:0]  acs_path_q [4];
  logic [13:0] gap_q;
  logic [13:0] margin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        acs_pm_q[q]   <= '0;
        acs_path_q[q] <= '0;
      end
      gap_q    <= '0;
      margin_q <= '0;
      best     <= '0;
      best_dir <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        acs_pm_q[q]   <= acs_pm[q];
        acs_path_q[q] <= acs_path[q];
      end
      gap_q    <= gap;
      margin_q <= margin;
      best     <= best_state;
      best_dir <= acs_path[best_state][3];
    end
  end

  // ==========================================================================
  // Parity gap limit and reliability
  // ==========================================================================

  // Even and odd states never meet in the ACS, so the class that the
  // signal's parity leaves behind would drift without bound. It is pulled
  // up to GAP_MAX below the other class to keep the modulo compare valid.
  logic        lift_odd;
  logic        lift_even;
  logic [13:0] lifted_odd [2];
  logic [13:0] lifted_even [2];
  logic [13:0] shifted_margin;

  assign lift_odd  = !gap_q[13] && (gap_q > GAP_LIMIT);
  assign lift_even = gap_q[13] && (gap_q < -GAP_LIMIT);

  for (genvar k = 0; k < 2; k++) begin : g_lift
    assign lifted_even[k] = acs_pm_q[2*k] - gap_q - GAP_LIMIT;
    assign lifted_odd[k]  = acs_pm_q[2*k+1] + gap_q - GAP_LIMIT;
  end

  assign shifted_margin = margin_q >> rel_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pm_next   <= '0;
      path_next <= '0;
      rel       <= '0;
    end else begin
      pm_next[13:0]  <= lift_even ? lifted_even[0] : acs_pm_q[0];
      pm_next[27:14] <= lift_odd ? lifted_odd[0] : acs_pm_q[1];
      pm_next[41:28] <= lift_even ? lifted_even[1] : acs_pm_q[2];
      pm_next[55:42] <= lift_odd ? lifted_odd[1] : acs_pm_q[3];
      path_next      <= {acs_path_q[3], acs_path_q[2], acs_path_q[1], acs_path_q[0]};
      rel            <= (shifted_margin > 14'd3) ? 2'd3 : shifted_margin[1:0];
    end
  end

endmodule
