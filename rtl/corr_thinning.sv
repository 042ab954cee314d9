// ==========================================================================
// corr_thinning.sv  Pending-peak thinning, candidate emission and flush
// ==========================================================================

module corr_thinning
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
#(
  parameter int METRIC_W = 15
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_end,
  input  logic [SLOT_W-1:0]          in_slot,
  input  logic [SAMPLE_IDX_W-1:0]    in_n,
  input  logic                       in_qualified,
  input  logic [4:0]                 in_hyp,
  input  logic [METRIC_W-1:0]        in_metric,
  input  logic signed [METRIC_W-1:0] in_quad,
  input  logic [CAND_FLOOR_W-1:0]    in_floor,

  output logic                       cand_valid,
  output logic [SLOT_W-1:0]          cand_slot,
  output logic [CAND_W-1:0]          cand_data,
  output logic                       seg_done,
  output logic [SLOT_W-1:0]          seg_done_slot,
  output logic                       ev_cand_queued,
  output logic                       ev_cand_drop
);

  localparam int N_W      = SAMPLE_IDX_W;
  localparam int CLASSES  = 16;
  localparam int PAIRS    = CLASSES / 2;
  localparam int SUPPRESS = 64;
  localparam int N_LOW    = POS_MIN + PEAK_OFFSET;
  localparam int N_HIGH   = POS_END + PEAK_OFFSET;

  // ==========================================================================
  // Pending peaks, one per class
  // ==========================================================================

  logic [CLASSES-1:0]        live;
  logic [CLASSES-1:0]        queueable;
  logic [CLASSES-1:0]        high_half;
  logic [N_W-1:0]            peak_n      [CLASSES];
  logic [METRIC_W-1:0]       peak_metric [CLASSES];
  logic signed [METRIC_W-1:0] peak_quad  [CLASSES];
  logic [CAND_FLOOR_W-1:0]   peak_floor  [CLASSES];

  logic                      step;
  logic                      restart;
  logic [3:0]                peak_class;
  logic [N_W-1:0]            n_emit;
  logic                      new_queueable;
  logic [CLASSES-1:0]        related;
  logic [CLASSES-1:0]        emit_hit;
  logic [CLASSES-1:0]        remaining;
  logic [CLASSES-1:0]        beaten;
  logic                      keep;
  logic [CLASSES-1:0]        insert;
  logic [CLASSES-1:0]        next_live;

  // A first sample never carries a peak, because its correlation is zero
  assign step          = in_valid && !in_first;
  assign restart       = in_end || (in_valid && in_first);
  assign peak_class    = in_hyp[3:0];
  assign n_emit        = in_n - N_W'(SUPPRESS);
  assign new_queueable = in_n >= N_W'(N_LOW) && in_n < N_W'(N_HIGH);

  // The peak that is 64 samples old leaves before the new one is compared,
  // so every peak that remains lies within the suppression span.
  always_comb begin
    for (int e = 0; e < CLASSES; e++) begin
      related[e]   = 4'(e) == peak_class || 4'(e) == peak_class + 4'd1 || 4'(e) == peak_class - 4'd1;
      emit_hit[e]  = step && live[e] && peak_n[e] == n_emit;
      remaining[e] = live[e] && !emit_hit[e];
      beaten[e]    = remaining[e] && related[e] && peak_metric[e] >= in_metric;
    end
    keep = step && in_qualified && beaten == '0;
    for (int e = 0; e < CLASSES; e++) begin
      insert[e]    = keep && 4'(e) == peak_class;
      next_live[e] = (keep && related[e]) ? insert[e] : remaining[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= restart ? '0 : next_live;
    end
  end

  for (genvar e = 0; e < CLASSES; e++) begin : g_class
    logic                     peak_clk;
    logic                     queueable_q;
    logic                     high_q;
    logic [N_W-1:0]           n_q;
    logic [METRIC_W-1:0]      metric_q;
    logic signed [METRIC_W-1:0] quad_q;
    logic [CAND_FLOOR_W-1:0]  floor_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (insert[e]),
      .test_en (scan_en),
      .gclk    (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        queueable_q <= 1'b0;
        high_q      <= 1'b0;
        n_q         <= '0;
        metric_q    <= '0;
        quad_q      <= '0;
        floor_q     <= '0;
      end else begin
        queueable_q <= new_queueable;
        high_q      <= in_hyp[4];
        n_q         <= in_n;
        metric_q    <= in_metric;
        quad_q      <= in_quad;
        floor_q     <= in_floor;
      end
    end

    assign queueable[e]   = queueable_q;
    assign high_half[e]   = high_q;
    assign peak_n[e]      = n_q;
    assign peak_metric[e] = metric_q;
    assign peak_quad[e]   = quad_q;
    assign peak_floor[e]  = floor_q;
  end

  a_first_no_peak : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && in_n < N_W'(4) && in_qualified));
  a_one_emission : assert property (@(posedge clk) disable iff (!rst_n)
    (emit_hit & (emit_hit - 1'b1)) == '0);

  // ==========================================================================
  // Natural emission
  // ==========================================================================

  logic                      emit_any;
  logic                      emit_queueable;
  logic [N_W-1:0]            emit_n;
  logic [4:0]                emit_hyp;
  logic [METRIC_W-1:0]       emit_metric;
  logic signed [METRIC_W-1:0] emit_quad;
  logic [CAND_FLOOR_W-1:0]   emit_floor;

  always_comb begin
    emit_any       = emit_hit != '0;
    emit_queueable = 1'b0;
    emit_n         = '0;
    emit_hyp       = '0;
    emit_metric    = '0;
    emit_quad      = '0;
    emit_floor     = '0;
    for (int e = 0; e < CLASSES; e++) begin
      if (emit_hit[e]) begin
        emit_queueable = queueable[e];
        emit_n         = peak_n[e];
        emit_hyp       = {high_half[e], 4'(e)};
        emit_metric    = peak_metric[e];
        emit_quad      = peak_quad[e];
        emit_floor     = peak_floor[e];
      end
    end
  end

  // ==========================================================================
  // Flush bank
  // ==========================================================================

  // At a segment end the pending peaks move to the bank, which sends them
  // oldest first while the next segment starts empty. Related classes are
  // never pending together, so classes 2p and 2p + 1 share bank entry p.
  //
  // Only queueable peaks are kept. They need a segment of at least 193
  // samples, so the bank has drained before it is loaded again. A peak found
  // in the cycle of the end is left out, because an end after a sample comes
  // only with sample 4095, whose peak is never queued.
  logic [PAIRS-1:0]          bank_live;
  logic [N_W-1:0]            bank_n      [PAIRS];
  logic [4:0]                bank_hyp    [PAIRS];
  logic [METRIC_W-1:0]       bank_metric [PAIRS];
  logic signed [METRIC_W-1:0] bank_quad  [PAIRS];
  logic [CAND_FLOOR_W-1:0]   bank_floor  [PAIRS];
  logic [SLOT_W-1:0]         bank_slot;
  logic [CAND_COUNT_W-1:0]   bank_count;

  logic [CLASSES-1:0]        flush_take;
  logic [PAIRS-1:0]          load_live;
  logic [PAIRS-1:0]          load_odd;
  logic                      load_any;
  logic                      bank_any;

  always_comb begin
    for (int e = 0; e < CLASSES; e++) begin
      flush_take[e] = in_end && next_live[e] && !insert[e] && queueable[e];
    end
    for (int p = 0; p < PAIRS; p++) begin
      load_live[p] = flush_take[2*p] || flush_take[2*p+1];
      load_odd[p]  = !flush_take[2*p];
    end
    load_any = load_live != '0;
    bank_any = bank_live != '0;
  end

  // Oldest live entry of the bank
  logic [N_W:0]              age_key  [PAIRS];
  logic [2:0]                age_pick [PAIRS];
  logic [2:0]                drain_sel;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      age_key[p]  = {!bank_live[p], bank_n[p]};
      age_pick[p] = 3'(p);
    end
    for (int width = 1; width < PAIRS; width = 2 * width) begin
      for (int p = 0; p < PAIRS; p += 2 * width) begin
        if (age_key[p + width] < age_key[p]) begin
          age_key[p]  = age_key[p + width];
          age_pick[p] = age_pick[p + width];
        end
      end
    end
    drain_sel = age_pick[0];
  end

  // ==========================================================================
  // Queue limit and candidate output
  // ==========================================================================

  logic [CAND_COUNT_W-1:0]   seg_count;
  logic                      emit_take;
  logic                      emit_send;
  logic                      drain_send;
  logic [SLOT_W-1:0]         cur_slot;
  logic [SLOT_W-1:0]         end_slot;
  logic [CAND_COUNT_W-1:0]   seg_count_next;

  assign emit_take      = emit_any && emit_queueable;
  assign emit_send      = emit_take && seg_count < CAND_COUNT_W'(CAND_PER_SLOT);
  assign drain_send     = bank_any && bank_count < CAND_COUNT_W'(CAND_PER_SLOT);
  assign seg_count_next = seg_count + CAND_COUNT_W'(emit_send);
  assign end_slot       = step ? in_slot : cur_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_slot  <= '0;
      seg_count <= '0;
    end else begin
      if (in_valid) begin
        cur_slot <= in_slot;
      end
      seg_count <= restart ? '0 : seg_count_next;
    end
  end

  logic                      bank_clk;

  clock_gate u_bank_gate (
    .clk     (clk),
    .en      (load_any),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAIRS; p++) begin
        bank_n[p]      <= '0;
        bank_hyp[p]    <= '0;
        bank_metric[p] <= '0;
        bank_quad[p]   <= '0;
        bank_floor[p]  <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        bank_n[p]      <= peak_n[2*p + int'(load_odd[p])];
        bank_hyp[p]    <= {high_half[2*p + int'(load_odd[p])], 3'(p), load_odd[p]};
        bank_metric[p] <= peak_metric[2*p + int'(load_odd[p])];
        bank_quad[p]   <= peak_quad[2*p + int'(load_odd[p])];
        bank_floor[p]  <= peak_floor[2*p + int'(load_odd[p])];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_live  <= '0;
      bank_slot  <= '0;
      bank_count <= '0;
    end else if (load_any) begin
      bank_live  <= load_live;
      bank_slot  <= end_slot;
      bank_count <= seg_count_next;
    end else if (bank_any) begin
      bank_live[drain_sel] <= 1'b0;
      if (drain_send) begin
        bank_count <= bank_count + 1'b1;
      end
    end
  end

  a_end_peak : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_end && keep && new_queueable));
  a_bank_free : assert property (@(posedge clk) disable iff (!rst_n)
    !(load_any && bank_any));
  a_no_overlap : assert property (@(posedge clk) disable iff (!rst_n)
    !(emit_take && bank_any));

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_check
    a_pair_single : assert property (@(posedge clk) disable iff (!rst_n)
      !(flush_take[2*p] && flush_take[2*p+1]));
  end

  logic [N_W-1:0]            out_n;
  logic [4:0]                out_hyp;
  logic [METRIC_W-1:0]       out_metric;
  logic signed [METRIC_W-1:0] out_quad;
  logic [CAND_FLOOR_W-1:0]   out_floor;
  logic [CAND_POS_W-1:0]     out_pos;

  always_comb begin
    if (bank_any) begin
      out_n      = bank_n[drain_sel];
      out_hyp    = bank_hyp[drain_sel];
      out_metric = bank_metric[drain_sel];
      out_quad   = bank_quad[drain_sel];
      out_floor  = bank_floor[drain_sel];
    end else begin
      out_n      = emit_n;
      out_hyp    = emit_hyp;
      out_metric = emit_metric;
      out_quad   = emit_quad;
      out_floor  = emit_floor;
    end
    out_pos = CAND_POS_W'(out_n - N_W'(PEAK_OFFSET));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid     <= 1'b0;
      cand_slot      <= '0;
      cand_data      <= '0;
      ev_cand_queued <= 1'b0;
      ev_cand_drop   <= 1'b0;
    end else begin
      cand_valid     <= emit_send || drain_send;
      cand_slot      <= bank_any ? bank_slot : in_slot;
      cand_data      <= {out_floor,
                         CAND_QUAD_W'(out_quad),
                         CAND_METRIC_W'(out_metric),
                         out_hyp,
                         out_pos};
      ev_cand_queued <= emit_send || drain_send;
      ev_cand_drop   <= (emit_take && !emit_send) || (bank_any && !drain_send);
    end
  end

  // ==========================================================================
  // Segment completion
  // ==========================================================================

  // A segment is reported done once its flushed peaks have left the bank,
  // one cycle after its last candidate at the earliest.
  logic [SLOTS-1:0]          done_pending;
  logic [SLOTS-1:0]          done_ready;
  logic                      done_any;
  logic [SLOT_W-1:0]         done_pick;

  always_comb begin
    for (int z = 0; z < SLOTS; z++) begin
      done_ready[z] = done_pending[z] && !(bank_any && bank_slot == SLOT_W'(z));
    end
    done_any  = done_ready != '0;
    done_pick = '0;
    for (int z = SLOTS - 1; z >= 0; z--) begin
      if (done_ready[z]) begin
        done_pick = SLOT_W'(z);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pending  <= '0;
      seg_done      <= 1'b0;
      seg_done_slot <= '0;
    end else begin
      if (done_any) begin
        done_pending[done_pick] <= 1'b0;
      end
      if (in_end) begin
        done_pending[end_slot] <= 1'b1;
      end
      seg_done      <= done_any;
      seg_done_slot <= done_pick;
    end
  end

  a_done_once : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_end && done_pending[end_slot]));

endmodule
