// ==========================================================================
// sched_issue.sv  Issue selection of the oldest eligible contexts
// ==========================================================================

module sched_issue
  import wbsd_pkg::*;
#(
  parameter  int LANES = 2,
  localparam int NCTX  = nctx(LANES)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [NCTX-1:0]          eligible,
  input  logic [NCTX-1:0]          waiting,
  input  logic [NCTX*NCTX-1:0]     older,
  output logic [NCTX-1:0]          picked,
  output logic [LANES-1:0]         iss_valid,
  output logic [ENTRY_W*LANES-1:0] iss_entry,
  output logic [BUBBLE_W-1:0]      ev_bubble
);

  // Population count of up to 32 bits, saturated at LANES, as a tree
  function automatic logic [1:0] count_sat(input logic [NCTX-1:0] bits);
    logic [31:0] padded;
    logic [2:0]  sum;
    logic [1:0]  level [32];
    padded = 32'(bits);
    for (int k = 0; k < 32; k++) begin
      level[k] = {1'b0, padded[k]};
    end
    for (int width = 16; width > 0; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        sum      = {1'b0, level[2*k]} + {1'b0, level[2*k+1]};
        level[k] = (sum > 3'(LANES)) ? 2'(LANES) : sum[1:0];
      end
    end
    return level[0];
  endfunction

  logic [NCTX-1:0][1:0]      rank;
  logic [LANES-1:0][NCTX-1:0] pick;
  logic [1:0]                turn_q;
  logic [1:0]                eligible_count;
  logic [1:0]                waiting_count;
  logic [2:0]                idle_lanes;
  logic [BUBBLE_W-1:0]       bubbles;

  // ==========================================================================
  // Rank among the eligible entries, by age
  // ==========================================================================

  for (genvar e = 0; e < NCTX; e++) begin : g_rank
    logic [NCTX-1:0] ahead;

    for (genvar j = 0; j < NCTX; j++) begin : g_ahead
      assign ahead[j] = eligible[j] && older[j*NCTX + e];
    end

    assign rank[e] = count_sat(ahead);
  end

  // The lane that takes the oldest entry turns every cycle, so that a
  // context written back by one lane is often read by another.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else if (turn_q == 2'(LANES - 1)) begin
      turn_q <= '0;
    end else begin
      turn_q <= turn_q + 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]         position;
    logic [1:0]         lane_rank;
    logic [ENTRY_W-1:0] entry;

    assign position  = 3'(l) + 3'(turn_q);
    assign lane_rank = (position >= 3'(LANES)) ? 2'(position - 3'(LANES)) : position[1:0];

    always_comb begin
      entry = '0;
      for (int e = 0; e < NCTX; e++) begin
        pick[l][e] = eligible[e] && rank[e] == lane_rank;
        entry      = entry | ({ENTRY_W{pick[l][e]}} & ENTRY_W'(e));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        iss_valid[l]                     <= 1'b0;
        iss_entry[l*ENTRY_W +: ENTRY_W]  <= '0;
      end else begin
        iss_valid[l]                     <= |pick[l];
        iss_entry[l*ENTRY_W +: ENTRY_W]  <= entry;
      end
    end

    a_one_pick : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(pick[l]));
  end

  always_comb begin
    picked = '0;
    for (int l = 0; l < LANES; l++) begin
      picked = picked | pick[l];
    end
  end

  // ==========================================================================
  // Bubbles: idle lanes while a context waits for its window
  // ==========================================================================

  assign eligible_count = count_sat(eligible);
  assign waiting_count  = count_sat(waiting);
  assign idle_lanes     = 3'(LANES) - 3'(eligible_count);
  assign bubbles        = (3'(waiting_count) < idle_lanes) ? BUBBLE_W'(waiting_count) : BUBBLE_W'(idle_lanes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_bubble <= '0;
    end else begin
      ev_bubble <= bubbles;
    end
  end

endmodule
