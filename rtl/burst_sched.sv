// ==========================================================================
// burst_sched.sv  Burst scheduler: context open, issue and close
// ==========================================================================

module burst_sched
  import wbsd_pkg::*;
  import wbsd_tables_pkg::*;
#(
  parameter  int LANES = 2,
  localparam int P     = LANES + 1,
  localparam int NCTX  = nctx(LANES)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          bw_valid,
  input  logic [BANK_W-1:0]             bw_bank,
  input  logic [ROW_W-1:0]              bw_row,
  input  logic [WORD_W-1:0]             bw_data,

  input  logic [SLOTS-1:0]              slot_busy,
  input  logic [SLOTS-1:0]              slot_ended,
  input  logic [SLOTS*WCOUNT_W-1:0]     slot_words,
  input  logic [SLOTS*TAG_W-1:0]        slot_tag,
  input  logic [SLOTS*SLOTS-1:0]        slot_older,
  output logic [SLOTS-1:0]              slot_release,

  input  logic                          seg_done,
  input  logic [SLOT_W-1:0]             seg_done_slot,

  output logic [SLOTS-1:0]              cq_clear,
  input  logic [SLOTS*CAND_COUNT_W-1:0] cq_count,
  output logic                          pop_req,
  output logic [SLOT_W-1:0]             pop_slot,
  input  logic                          pop_ack,
  input  logic                          pop_valid,
  input  logic [CAND_W-1:0]             pop_data,

  output logic [BANKS-1:0]              bank_req,
  output logic [BANKS-1:0]              bank_we,
  output logic [BANKS*ROW_W-1:0]        bank_row,
  output logic [BANKS*WORD_W-1:0]       bank_wdata,
  output logic [BANKS*BANK_TAG_W-1:0]   bank_tag,
  input  logic [BANKS-1:0]              bank_rvalid,
  input  logic [BANKS*WORD_W-1:0]       bank_rdata,
  input  logic [BANKS*BANK_TAG_W-1:0]   bank_tag_out,

  output logic [LANES-1:0]              iss_valid,
  output logic [ENTRY_W*LANES-1:0]      iss_entry,

  output logic                          open_we,
  output logic [ENTRY_W-1:0]            open_entry,
  output logic [CTX_W-1:0]              open_data,
  output logic                          close_re,
  output logic [ENTRY_W-1:0]            close_entry,
  input  logic [CTX_W-1:0]              close_rdata,

  output logic [P-1:0]                  win_we,
  output logic [ENTRY_W*P-1:0]          win_entry,
  output logic [WORD_W*P-1:0]           win_word,

  input  logic [LANES-1:0]              wb_valid,
  input  logic [ENTRY_W*LANES-1:0]      wb_entry,
  input  logic [LANES-1:0]              wb_done,
  input  logic [2*LANES-1:0]            wb_status,

  input  logic                          rec_free,
  output logic                          pk_open,
  output logic [ENTRY_W-1:0]            pk_open_entry,
  output logic                          pk_close,
  output logic [ENTRY_W-1:0]            pk_close_entry,
  output logic [1:0]                    pk_close_status,
  output logic [HEADER_W-1:0]           pk_close_header,

  output logic [BUBBLE_W-1:0]           ev_bubble
);

  localparam int FW = WORD_IDX_W + 2;

  typedef enum logic [2:0] {
    OPEN_IDLE,
    OPEN_POP,
    OPEN_WAIT,
    OPEN_FILL,
    OPEN_WRITE,
    OPEN_GAP
  } open_state_t;

  open_state_t                  state_q;
  logic [ENTRY_W-1:0]           new_entry_q;
  logic [SLOT_W-1:0]            new_slot_q;
  logic [CAND_HYP_W-1:0]        new_hyp_q;
  logic [CTX_R_W-1:0]           new_r_q;

  logic [NCTX-1:0]              busy_q;
  logic [NCTX-1:0]              open_q;
  logic [NCTX-1:0]              done_q;
  logic [NCTX-1:0]              close_q;
  logic [NCTX-1:0]              lane_q;
  logic [NCTX-1:0][SLOT_W-1:0]  slot_q;
  logic [NCTX-1:0][CAND_POS_W-1:0] pos_q;
  logic [NCTX-1:0][1:0]         status_q;

  logic [NCTX-1:0]              wb_hit;
  logic [NCTX-1:0]              wb_keep;
  logic [NCTX-1:0]              wb_finish;
  logic [NCTX-1:0][1:0]         wb_finish_status;

  logic [NCTX-1:0]              eligible;
  logic [NCTX-1:0]              waiting;
  logic [NCTX-1:0]              picked;
  logic [NCTX-1:0]              ready;
  logic [NCTX*NCTX-1:0]         older;

  logic [NCTX-1:0]              reserve;
  logic [NCTX-1:0]              fill;
  logic [NCTX-1:0]              opened;
  logic [NCTX-1:0]              freed;

  logic                         free_any;
  logic [ENTRY_W-1:0]           free_entry;

  logic [CAND_POS_W-1:0]        cand_pos;
  logic [CAND_POS_W:0]          cand_offset;
  logic [FW-1:0]                fill_word;

  logic [NCTX-1:0]              close_ready;
  logic                         close_any;
  logic [ENTRY_W-1:0]           close_pick;
  logic                         close_data_q;
  logic [ENTRY_W-1:0]           close_data_entry_q;

  logic [SLOTS-1:0]             finished_q;
  logic [SLOTS-1:0][4:0]        active_q;
  logic [SLOTS-1:0]             slot_live;
  logic [SLOTS-1:0]             slot_first;
  logic [SLOTS-1:0]             release_now;
  logic                         serve_valid_q;
  logic [SLOT_W-1:0]            serve_slot_q;
  logic [CAND_COUNT_W-1:0]      serve_queued;

  // ==========================================================================
  // Lane write-backs
  // ==========================================================================

  always_comb begin
    wb_hit           = '0;
    wb_keep          = '0;
    wb_finish        = '0;
    wb_finish_status = '0;
    for (int e = 0; e < NCTX; e++) begin
      for (int l = 0; l < LANES; l++) begin
        if (wb_valid[l] && wb_entry[l*ENTRY_W +: ENTRY_W] == ENTRY_W'(e)) begin
          wb_hit[e]           = 1'b1;
          wb_keep[e]          = !wb_done[l];
          wb_finish[e]        = wb_done[l];
          wb_finish_status[e] = wb_status[l*2 +: 2];
        end
      end
    end
  end

  // A context written back in this cycle may be read in the next one
  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      eligible[e] = open_q[e] && !done_q[e] && (!lane_q[e] || wb_keep[e]) && ready[e];
      waiting[e]  = open_q[e] && !done_q[e] && (!lane_q[e] || wb_keep[e]) && !ready[e];
    end
  end

  // ==========================================================================
  // Issue order and selection
  // ==========================================================================

  sched_age #(
    .LANES (LANES)
  ) u_age (
    .clk    (clk),
    .rst_n  (rst_n),
    .issue  (picked),
    .oldest (reserve),
    .older  (older)
  );

  sched_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk       (clk),
    .rst_n     (rst_n),
    .eligible  (eligible),
    .waiting   (waiting),
    .older     (older),
    .picked    (picked),
    .iss_valid (iss_valid),
    .iss_entry (iss_entry),
    .ev_bubble (ev_bubble)
  );

  // ==========================================================================
  // Window prefetch
  // ==========================================================================

  sched_prefetch #(
    .LANES (LANES)
  ) u_prefetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill         (fill),
    .fill_word    (fill_word),
    .cancel       (wb_finish),
    .issue        (picked),
    .entry_slot   (slot_q),
    .older        (older),
    .ready        (ready),
    .slot_ended   (slot_ended),
    .slot_words   (slot_words),
    .bw_valid     (bw_valid),
    .bw_bank      (bw_bank),
    .bw_row       (bw_row),
    .bw_data      (bw_data),
    .bank_req     (bank_req),
    .bank_we      (bank_we),
    .bank_row     (bank_row),
    .bank_wdata   (bank_wdata),
    .bank_tag     (bank_tag),
    .bank_rvalid  (bank_rvalid),
    .bank_rdata   (bank_rdata),
    .bank_tag_out (bank_tag_out),
    .win_we       (win_we),
    .win_entry    (win_entry),
    .win_word     (win_word)
  );

  // ==========================================================================
  // Segment slots, served in segment order
  // ==========================================================================

  for (genvar z = 0; z < SLOTS; z++) begin : g_slot
    logic [CAND_COUNT_W-1:0] queued;
    logic [SLOTS-1:0]        ahead;
    logic                    take;
    logic                    drop;

    assign queued = cq_count[z*CAND_COUNT_W +: CAND_COUNT_W];

    // A slot is left once its segment is finished and its queue is empty
    assign slot_live[z] = slot_busy[z] && !(finished_q[z] && queued == '0);

    // A live slot whose segment started earlier is ahead
    assign ahead = slot_live & slot_older[z*SLOTS +: SLOTS];

    assign slot_first[z] = slot_live[z] && ahead == '0;

    // Released when finished and no candidate of it is queued or open
    assign release_now[z] = slot_busy[z] && finished_q[z] && queued == '0 && active_q[z] == '0;

    assign take = pop_ack && new_slot_q == SLOT_W'(z);

    always_comb begin
      drop = 1'b0;
      for (int e = 0; e < NCTX; e++) begin
        drop = drop | (freed[e] && slot_q[e] == SLOT_W'(z));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        finished_q[z] <= 1'b0;
      end else if (release_now[z]) begin
        finished_q[z] <= 1'b0;
      end else if (seg_done && seg_done_slot == SLOT_W'(z)) begin
        finished_q[z] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q[z] <= '0;
      end else if (take && !drop) begin
        active_q[z] <= active_q[z] + 1'b1;
      end else if (drop && !take) begin
        active_q[z] <= active_q[z] - 1'b1;
      end
    end

    a_no_early_done : assert property (@(posedge clk) disable iff (!rst_n)
      seg_done && seg_done_slot == SLOT_W'(z) |-> slot_busy[z]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= '0;
    end else begin
      slot_release <= release_now;
    end
  end

  assign cq_clear = slot_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_valid_q <= 1'b0;
      serve_slot_q  <= '0;
    end else begin
      serve_valid_q <= slot_first != '0;
      serve_slot_q  <= '0;
      for (int z = 0; z < SLOTS; z++) begin
        if (slot_first[z]) begin
          serve_slot_q <= SLOT_W'(z);
        end
      end
    end
  end

  assign serve_queued = cq_count[serve_slot_q*CAND_COUNT_W +: CAND_COUNT_W];

  // ==========================================================================
  // Context open
  // ==========================================================================

  always_comb begin
    free_any   = 1'b0;
    free_entry = '0;
    for (int e = NCTX - 1; e >= 0; e--) begin
      if (!busy_q[e]) begin
        free_any   = 1'b1;
        free_entry = ENTRY_W'(e);
      end
    end
  end

  // First window word w0 - 1 = (s - 6) >> 2, and r = s - 4 w0
  assign cand_pos    = pop_data[CAND_POS_LSB +: CAND_POS_W];
  assign cand_offset = {1'b0, cand_pos} - (CAND_POS_W+1)'(6);
  assign fill_word   = FW'($signed(cand_offset[CAND_POS_W:2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= OPEN_IDLE;
      new_entry_q <= '0;
      new_slot_q  <= '0;
      new_hyp_q   <= '0;
      new_r_q     <= '0;
    end else begin
      case (state_q)
        OPEN_IDLE: begin
          if (serve_valid_q && serve_queued != '0 && free_any && rec_free) begin
            state_q     <= OPEN_POP;
            new_entry_q <= free_entry;
            new_slot_q  <= serve_slot_q;
          end
        end
        OPEN_POP: begin
          if (pop_ack) begin
            state_q <= OPEN_WAIT;
          end
        end
        OPEN_WAIT: begin
          if (pop_valid) begin
            state_q   <= OPEN_FILL;
            new_hyp_q <= pop_data[CAND_HYP_LSB +: CAND_HYP_W];
            new_r_q   <= {1'b0, cand_pos[1:0] - 2'd2} + 3'd2;
          end
        end
        OPEN_FILL: begin
          if (ready[new_entry_q]) begin
            state_q <= OPEN_WRITE;
          end
        end
        OPEN_WRITE: begin
          state_q <= OPEN_GAP;
        end
        default: begin
          state_q <= OPEN_IDLE;
        end
      endcase
    end
  end

  assign pop_req  = state_q == OPEN_POP;
  assign pop_slot = new_slot_q;

  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      reserve[e] = pop_ack && new_entry_q == ENTRY_W'(e);
      fill[e]    = state_q == OPEN_WAIT && pop_valid && new_entry_q == ENTRY_W'(e);
      opened[e]  = state_q == OPEN_FILL && ready[e] && new_entry_q == ENTRY_W'(e);
    end
  end

  // Initial context, every field not named here is zero
  always_comb begin
    open_data                                  = '0;
    open_data[CTX_OMEGA_LSB +: CTX_OMEGA_W]    = {new_hyp_q, 11'd0};
    open_data[CTX_DELTA_LSB +: CTX_DELTA_W]    = DELTA_INIT;
    open_data[CTX_R_LSB +: CTX_R_W]            = new_r_q;
  end

  assign open_we       = state_q == OPEN_WRITE;
  assign open_entry    = new_entry_q;
  assign pk_open       = open_we;
  assign pk_open_entry = new_entry_q;

  // ==========================================================================
  // Context close
  // ==========================================================================

  // The entry is read for its header only when no prefetch of it is left
  always_comb begin
    close_ready = close_q & ready;
    close_any   = 1'b0;
    close_pick  = '0;
    for (int e = NCTX - 1; e >= 0; e--) begin
      if (close_ready[e]) begin
        close_any  = 1'b1;
        close_pick = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_re           <= 1'b0;
      close_entry        <= '0;
      close_data_q       <= 1'b0;
      close_data_entry_q <= '0;
    end else begin
      close_re           <= close_any;
      close_entry        <= close_pick;
      close_data_q       <= close_re;
      close_data_entry_q <= close_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_close        <= 1'b0;
      pk_close_entry  <= '0;
      pk_close_status <= '0;
      pk_close_header <= '0;
    end else begin
      pk_close        <= close_data_q;
      pk_close_entry  <= close_data_entry_q;
      pk_close_status <= status_q[close_data_entry_q];
      pk_close_header <= {close_rdata[CTX_OMEGA_LSB + 8 +: HDR_DOPP_W],
                          slot_tag[slot_q[close_data_entry_q]*TAG_W +: TAG_W],
                          pos_q[close_data_entry_q]};
    end
  end

  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      freed[e] = close_data_q && close_data_entry_q == ENTRY_W'(e);
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  for (genvar e = 0; e < NCTX; e++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_q[e] <= 1'b0;
        open_q[e] <= 1'b0;
        done_q[e] <= 1'b0;
      end else if (freed[e]) begin
        busy_q[e] <= 1'b0;
        open_q[e] <= 1'b0;
        done_q[e] <= 1'b0;
      end else begin
        if (reserve[e]) begin
          busy_q[e] <= 1'b1;
        end
        if (opened[e]) begin
          open_q[e] <= 1'b1;
        end
        if (wb_finish[e]) begin
          done_q[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        close_q[e]  <= 1'b0;
        status_q[e] <= '0;
      end else if (wb_finish[e]) begin
        close_q[e]  <= 1'b1;
        status_q[e] <= wb_finish_status[e];
      end else if (close_any && close_pick == ENTRY_W'(e)) begin
        close_q[e]  <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q[e] <= 1'b0;
      end else begin
        lane_q[e] <= (lane_q[e] && !wb_hit[e]) || picked[e];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q[e] <= '0;
        pos_q[e]  <= '0;
      end else if (fill[e]) begin
        slot_q[e] <= new_slot_q;
        pos_q[e]  <= cand_pos;
      end
    end

    a_write_back_in_lane : assert property (@(posedge clk) disable iff (!rst_n)
      wb_hit[e] |-> lane_q[e]);
    a_issue_open : assert property (@(posedge clk) disable iff (!rst_n)
      picked[e] |-> open_q[e] && !done_q[e]);
    a_reserve_free : assert property (@(posedge clk) disable iff (!rst_n)
      reserve[e] |-> !busy_q[e]);
  end

  a_one_first : assert property (@(posedge clk) disable iff (!rst_n)
    slot_live != '0 |-> $onehot(slot_first));

  a_pop_when_asked : assert property (@(posedge clk) disable iff (!rst_n)
    pop_ack |-> pop_req);

endmodule
