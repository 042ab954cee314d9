// ==========================================================================
// result_packer.sv  Decision accumulators, record ring and result stream
// ==========================================================================

module result_packer
  import wbsd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [LANES-1:0]             dec_valid,
  input  logic [ENTRY_W*LANES-1:0]     dec_entry,
  input  logic [SYM_IDX_W*LANES-1:0]   dec_j,
  input  logic [LANES-1:0]             dec_bit,
  input  logic [2*LANES-1:0]           dec_rel,

  input  logic                         pk_open,
  input  logic [ENTRY_W-1:0]           pk_open_entry,
  input  logic                         pk_close,
  input  logic [ENTRY_W-1:0]           pk_close_entry,
  input  logic [1:0]                   pk_close_status,
  input  logic [HEADER_W-1:0]          pk_close_header,
  output logic                         rec_free,

  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [RES_W-1:0]             res_data,

  output logic                         ev_rec_sent,
  output logic                         ev_rec_flag,
  output logic                         ev_rec_lock
);

  localparam int NCTX  = nctx(LANES);
  localparam int DEPTH = 4;

  // Pending half-word writes of an entry
  localparam int PEND_REL  = 0;
  localparam int PEND_HARD = 1;

  // ==========================================================================
  // Decision accumulators
  // ==========================================================================

  logic [NCTX-1:0]       hit;
  logic [SYM_IDX_W-1:0]  hit_j    [NCTX];
  logic                  hit_bit  [NCTX];
  logic [1:0]            hit_rel  [NCTX];

  logic [15:0]           hard_hold [NCTX];
  logic [15:0]           rel_hold  [NCTX];
  logic [3:0]            hard_index[NCTX];
  logic [4:0]            rel_index [NCTX];

  // An entry is in at most one lane, so at most one lane hits an entry
  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      hit[e]     = 1'b0;
      hit_j[e]   = '0;
      hit_bit[e] = 1'b0;
      hit_rel[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (dec_valid[l] && dec_entry[l*ENTRY_W +: ENTRY_W] == ENTRY_W'(e)) begin
          hit[e]     = 1'b1;
          hit_j[e]   = hit_j[e] | dec_j[l*SYM_IDX_W +: SYM_IDX_W];
          hit_bit[e] = hit_bit[e] | dec_bit[l];
          hit_rel[e] = hit_rel[e] | dec_rel[l*2 +: 2];
        end
      end
    end
  end

  // Decisions of an entry arrive in order, so each half word is built in a
  // shift register and copied to a hold register when complete. The hold
  // register waits there for the ring for 8 (reliabilities) or 16 (hard
  // bits) further decisions of the entry.
  for (genvar e = 0; e < NCTX; e++) begin : g_acc
    logic        shift_clk;
    logic        hard_clk;
    logic        rel_clk;
    logic        hard_full;
    logic        rel_full;
    logic [14:0] hard_shift;
    logic [13:0] rel_shift;
    logic [15:0] hard_word;
    logic [15:0] rel_word;
    logic [3:0]  hard_at;
    logic [4:0]  rel_at;

    assign hard_full = hit[e] & (hit_j[e][3:0] == 4'd15);
    assign rel_full  = hit[e] & (hit_j[e][2:0] == 3'd7);

    clock_gate u_shift_gate (
      .clk     (clk),
      .en      (hit[e]),
      .test_en (scan_en),
      .gclk    (shift_clk)
    );

    clock_gate u_hard_gate (
      .clk     (clk),
      .en      (hard_full),
      .test_en (scan_en),
      .gclk    (hard_clk)
    );

    clock_gate u_rel_gate (
      .clk     (clk),
      .en      (rel_full),
      .test_en (scan_en),
      .gclk    (rel_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        hard_shift <= '0;
        rel_shift  <= '0;
      end else begin
        hard_shift <= {hit_bit[e], hard_shift[14:1]};
        rel_shift  <= {hit_rel[e], rel_shift[13:2]};
      end
    end

    always_ff @(posedge hard_clk or negedge rst_n) begin
      if (!rst_n) begin
        hard_word <= '0;
        hard_at   <= '0;
      end else begin
        hard_word <= {hit_bit[e], hard_shift};
        hard_at   <= hit_j[e][7:4];
      end
    end

    always_ff @(posedge rel_clk or negedge rst_n) begin
      if (!rst_n) begin
        rel_word <= '0;
        rel_at   <= '0;
      end else begin
        rel_word <= {hit_rel[e], rel_shift};
        rel_at   <= hit_j[e][7:3];
      end
    end

    assign hard_hold[e]  = hard_word;
    assign rel_hold[e]   = rel_word;
    assign hard_index[e] = hard_at;
    assign rel_index[e]  = rel_at;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [1:0]            pend_q    [NCTX];
  logic [REC_SLOT_W-1:0] slot_q    [NCTX];
  logic [REC_SLOT_W-1:0] old_slot_q[NCTX];
  logic [REC_SLOT_W-1:0] write_slot[NCTX];
  logic [NCTX-1:0]       closing_q;

  logic [1:0]            pend_set  [NCTX];
  logic [1:0]            pend_clear[NCTX];

  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      pend_set[e][PEND_REL]  = hit[e] & (hit_j[e][2:0] == 3'd7);
      pend_set[e][PEND_HARD] = hit[e] & (hit_j[e][3:0] == 4'd15);
    end
  end

  // Next write of each entry, reliabilities first because they wait less
  logic [15:0]           entry_half  [NCTX];
  logic [4:0]            entry_word  [NCTX];
  logic                  entry_upper [NCTX];
  logic                  entry_kind  [NCTX];

  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      entry_kind[e] = ~pend_q[e][PEND_REL];
      if (pend_q[e][PEND_REL]) begin
        entry_half[e]  = rel_hold[e];
        entry_word[e]  = 5'd8 + 5'(rel_index[e][4:1]);
        entry_upper[e] = rel_index[e][0];
      end else begin
        entry_half[e]  = hard_hold[e];
        entry_word[e]  = 5'd1 + 5'(hard_index[e][3:1]);
        entry_upper[e] = hard_index[e][0];
      end
    end
  end

  // ==========================================================================
  // Ring write arbitration, one write per SRAM and cycle
  // ==========================================================================

  logic                  close_keep;
  logic                  close_drop;
  logic [REC_SLOT_W-1:0] close_slot;

  assign close_keep = pk_close & (pk_close_status == STATUS_LAST);
  assign close_drop = pk_close & (pk_close_status != STATUS_LAST);
  assign close_slot = slot_q[pk_close_entry];

  logic [NCTX-1:0]       wr_req     [2];
  logic [NCTX-1:0]       wr_urgent  [2];
  logic [ENTRY_W-1:0]    rr_q       [2];
  logic                  header_go  [2];
  logic                  grant_go   [2];
  logic [ENTRY_W-1:0]    grant_entry[2];
  logic                  grant_kind [2];
  logic                  ring_busy  [2];

  // A closed entry can be opened again before its last half words are
  // written, so those writes use the slot kept at the close.
  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      write_slot[e] = closing_q[e] ? old_slot_q[e] : slot_q[e];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      header_go[s] = close_keep & (close_slot[0] == 1'(s));
      for (int e = 0; e < NCTX; e++) begin
        wr_req[s][e]    = (|pend_q[e]) & (write_slot[e][0] == 1'(s));
        wr_urgent[s][e] = wr_req[s][e] & closing_q[e];
      end
      ring_busy[s] = header_go[s] | (|wr_req[s]);
    end
  end

  // Entries of a closed record go first, so that their record completes
  // soon and its entry is clear before new decisions arrive. The rest take
  // turns.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic found_urgent;
      logic found_after;
      logic found_any;
      logic [ENTRY_W-1:0] first_urgent;
      logic [ENTRY_W-1:0] first_after;
      logic [ENTRY_W-1:0] first_any;

      found_urgent = 1'b0;
      found_after  = 1'b0;
      found_any    = 1'b0;
      first_urgent = '0;
      first_after  = '0;
      first_any    = '0;
      for (int e = NCTX - 1; e >= 0; e--) begin
        if (wr_urgent[s][e]) begin
          found_urgent = 1'b1;
          first_urgent = ENTRY_W'(e);
        end
        if (wr_req[s][e] && ENTRY_W'(e) > rr_q[s]) begin
          found_after = 1'b1;
          first_after = ENTRY_W'(e);
        end
        if (wr_req[s][e]) begin
          found_any = 1'b1;
          first_any = ENTRY_W'(e);
        end
      end

      grant_go[s] = found_any & ~header_go[s];
      if (found_urgent) begin
        grant_entry[s] = first_urgent;
      end else if (found_after) begin
        grant_entry[s] = first_after;
      end else begin
        grant_entry[s] = first_any;
      end

      grant_kind[s] = entry_kind[grant_entry[s]];
    end
  end

  always_comb begin
    for (int e = 0; e < NCTX; e++) begin
      pend_clear[e] = '0;
      for (int s = 0; s < 2; s++) begin
        if (grant_go[s] && grant_entry[s] == ENTRY_W'(e)) begin
          pend_clear[e][grant_kind[s] ? PEND_HARD : PEND_REL] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Ring slots
  // ==========================================================================

  logic [REC_SLOTS-1:0]  done_q;
  logic [REC_SLOTS-1:0]  keep_q;
  logic [REC_SLOT_W-1:0] tail_q;
  logic [REC_SLOT_W-1:0] head_q;
  logic [REC_SLOT_W:0]   used_q;

  // A closed record is complete once its entry has no write left. One such
  // entry is retired per cycle.
  logic                  finish_go;
  logic [ENTRY_W-1:0]    finish_entry;

  always_comb begin
    finish_go    = 1'b0;
    finish_entry = '0;
    for (int e = NCTX - 1; e >= 0; e--) begin
      if (closing_q[e] && pend_q[e] == 2'd0) begin
        finish_go    = 1'b1;
        finish_entry = ENTRY_W'(e);
      end
    end
  end

  logic                  drain_free;
  logic                  drain_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_q <= '0;
      for (int e = 0; e < NCTX; e++) begin
        pend_q[e]     <= '0;
        slot_q[e]     <= '0;
        old_slot_q[e] <= '0;
      end
      for (int s = 0; s < 2; s++) begin
        rr_q[s] <= '0;
      end
    end else begin
      for (int e = 0; e < NCTX; e++) begin
        if (close_drop && pk_close_entry == ENTRY_W'(e)) begin
          pend_q[e] <= '0;
        end else begin
          pend_q[e] <= (pend_q[e] & ~pend_clear[e]) | pend_set[e];
        end

        if (pk_open && pk_open_entry == ENTRY_W'(e)) begin
          slot_q[e] <= tail_q;
        end

        if (close_keep && pk_close_entry == ENTRY_W'(e)) begin
          closing_q[e]  <= 1'b1;
          old_slot_q[e] <= slot_q[e];
        end else if (finish_go && finish_entry == ENTRY_W'(e)) begin
          closing_q[e] <= 1'b0;
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (grant_go[s]) begin
          rr_q[s] <= grant_entry[s];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      keep_q <= '0;
      tail_q <= '0;
      head_q <= '0;
      used_q <= '0;
    end else begin
      if (pk_open) begin
        done_q[tail_q] <= 1'b0;
        tail_q         <= tail_q + 1'b1;
      end

      if (close_drop) begin
        done_q[close_slot] <= 1'b1;
        keep_q[close_slot] <= 1'b0;
      end

      if (finish_go) begin
        done_q[old_slot_q[finish_entry]] <= 1'b1;
        keep_q[old_slot_q[finish_entry]] <= 1'b1;
      end

      if (drain_free) begin
        head_q <= head_q + 1'b1;
      end

      used_q <= used_q + (REC_SLOT_W + 1)'(pk_open) - (REC_SLOT_W + 1)'(drain_free);
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic                  rd_active_q;
  logic [REC_WORD_W-1:0] rd_word_q;
  logic                  rd_go;
  logic [2:0]            inflight_q;
  logic [2:0]            fifo_count_q;
  logic                  head_ready;
  logic                  credit;
  logic                  skip_go;
  logic                  start_go;

  assign head_ready = (used_q != '0) & done_q[head_q];
  assign credit     = (fifo_count_q + inflight_q) < 3'(DEPTH);
  assign skip_go    = ~rd_active_q & head_ready & ~keep_q[head_q];
  assign start_go   = ~rd_active_q & head_ready & keep_q[head_q];
  assign rd_go      = rd_active_q & credit & ~ring_busy[head_q[0]];
  assign drain_last = rd_go & (rd_word_q == REC_WORD_W'(REC_WORDS - 1));
  assign drain_free = skip_go | drain_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_active_q <= 1'b0;
      rd_word_q   <= '0;
    end else if (start_go) begin
      rd_active_q <= 1'b1;
      rd_word_q   <= '0;
    end else if (drain_last) begin
      rd_active_q <= 1'b0;
    end else if (rd_go) begin
      rd_word_q <= rd_word_q + 1'b1;
    end
  end

  // ==========================================================================
  // SRAM requests
  // ==========================================================================

  logic                   men_q  [2];
  logic                   wen_q  [2];
  logic                   ren_q  [2];
  logic [RING_ADDR_W-1:0] addr_q [2];
  logic [31:0]            din_q  [2];
  logic [31:0]            bm_q   [2];
  logic [31:0]            dout   [2];
  logic [31:0]            cap_q  [2];

  logic                   req_men  [2];
  logic                   req_wen  [2];
  logic                   req_ren  [2];
  logic [RING_ADDR_W-1:0] req_addr [2];
  logic [31:0]            req_din  [2];
  logic [31:0]            req_bm   [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [ENTRY_W-1:0]    ge;
      logic [REC_SLOT_W-1:1] gslot;
      logic [15:0]           half;
      logic [4:0]            word;
      logic                  upper;

      ge    = grant_entry[s];
      gslot = write_slot[ge][REC_SLOT_W-1:1];
      half  = entry_half[ge];
      word  = entry_word[ge];
      upper = entry_upper[ge];

      req_ren[s] = rd_go & (head_q[0] == 1'(s));
      req_wen[s] = header_go[s] | grant_go[s];
      req_men[s] = req_wen[s] | req_ren[s];
      if (header_go[s]) begin
        req_addr[s] = {close_slot[4:1], 5'd0};
        req_din[s]  = pk_close_header;
        req_bm[s]   = '1;
      end else if (grant_go[s]) begin
        req_addr[s] = {gslot, word};
        req_din[s]  = {half, half};
        req_bm[s]   = upper ? 32'hFFFF_0000 : 32'h0000_FFFF;
      end else begin
        req_addr[s] = {head_q[4:1], rd_word_q};
        req_din[s]  = '0;
        req_bm[s]   = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        men_q[s]  <= 1'b0;
        wen_q[s]  <= 1'b0;
        ren_q[s]  <= 1'b0;
        addr_q[s] <= '0;
        din_q[s]  <= '0;
        bm_q[s]   <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        men_q[s]  <= req_men[s];
        wen_q[s]  <= req_wen[s];
        ren_q[s]  <= req_ren[s];
        addr_q[s] <= req_addr[s];
        din_q[s]  <= req_din[s];
        bm_q[s]   <= req_bm[s];
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ring

    sram_512x32 u_sram (
      .clk  (clk),
      .men  (men_q[s]),
      .wen  (wen_q[s]),
      .ren  (ren_q[s]),
      .addr (addr_q[s]),
      .din  (din_q[s]),
      .bm   (bm_q[s]),
      .dout (dout[s])
    );

    // Output capture with no logic in front of it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cap_q[s] <= '0;
      end else begin
        cap_q[s] <= dout[s];
      end
    end

  end

  // ==========================================================================
  // Read pipeline and output queue
  // ==========================================================================

  logic [2:0] rd_pipe_q;
  logic [2:0] rd_sram_q;
  logic [2:0] rd_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pipe_q <= '0;
      rd_sram_q <= '0;
      rd_last_q <= '0;
    end else begin
      rd_pipe_q <= {rd_pipe_q[1:0], rd_go};
      rd_sram_q <= {rd_sram_q[1:0], head_q[0]};
      rd_last_q <= {rd_last_q[1:0], drain_last};
    end
  end

  logic [32:0]  fifo_q [DEPTH];
  logic [1:0]   fifo_wr_q;
  logic [1:0]   fifo_rd_q;
  logic         push;
  logic         pop;
  logic         res_last_q;

  assign push = rd_pipe_q[2];
  assign pop  = (fifo_count_q != '0) & (~res_valid | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        fifo_q[k] <= '0;
      end
      fifo_wr_q    <= '0;
      fifo_rd_q    <= '0;
      fifo_count_q <= '0;
      inflight_q   <= '0;
    end else begin
      if (push) begin
        fifo_q[fifo_wr_q] <= {rd_last_q[2], cap_q[rd_sram_q[2]]};
        fifo_wr_q         <= fifo_wr_q + 1'b1;
      end
      if (pop) begin
        fifo_rd_q <= fifo_rd_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + 3'(push) - 3'(pop);
      inflight_q   <= inflight_q + 3'(rd_go) - 3'(push);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_data   <= '0;
      res_last_q <= 1'b0;
    end else if (pop) begin
      res_valid  <= 1'b1;
      res_data   <= fifo_q[fifo_rd_q][31:0];
      res_last_q <= fifo_q[fifo_rd_q][32];
    end else if (res_ready) begin
      res_valid  <= 1'b0;
    end
  end

  // ==========================================================================
  // Record availability and events
  // ==========================================================================

  logic [REC_SLOT_W:0] used_next;

  assign used_next = used_q + (REC_SLOT_W + 1)'(pk_open) - (REC_SLOT_W + 1)'(drain_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_free    <= 1'b0;
      ev_rec_sent <= 1'b0;
      ev_rec_flag <= 1'b0;
      ev_rec_lock <= 1'b0;
    end else begin
      rec_free    <= used_next != (REC_SLOT_W + 1)'(REC_SLOTS);
      ev_rec_sent <= res_valid & res_ready & res_last_q;
      ev_rec_flag <= pk_close & (pk_close_status == STATUS_FLAG);
      ev_rec_lock <= pk_close & (pk_close_status == STATUS_LOCK);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_open_free : assert property (@(posedge clk) disable iff (!rst_n)
    pk_open |-> used_q != (REC_SLOT_W + 1)'(REC_SLOTS));

  a_fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (fifo_count_q != 3'(DEPTH)) || pop);

  for (genvar e = 0; e < NCTX; e++) begin : g_check
    a_no_overrun : assert property (@(posedge clk) disable iff (!rst_n)
      (pend_set[e] & pend_q[e] & ~pend_clear[e]) == 2'd0);

    a_closed_quiet : assert property (@(posedge clk) disable iff (!rst_n)
      hit[e] |-> !closing_q[e]);
  end

endmodule
